/^scan enable: tree test_mode from/,/^scan enable: tree test_mode has/{
  /^scan enable: load /d
  s/, [0-9]* loads and/, 0 loads and/
}
