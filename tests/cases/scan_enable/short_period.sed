s/^\( *set period \)40\.0$/\10.5/
