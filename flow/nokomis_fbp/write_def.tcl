# Placed DEF for sign-off and the floorplan check

read_db $::env(TOP_ODB)
write_def $::env(TOP_DEF)
puts "def: wrote $::env(TOP_DEF)"
