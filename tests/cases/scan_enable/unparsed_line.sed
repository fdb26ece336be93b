0,/^scan enable: load /s/^\(scan enable: load [^ ]* cell [^ ]*\) pin [^ ]*/\1/
