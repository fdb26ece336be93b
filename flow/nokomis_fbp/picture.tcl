# Layout picture

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Show cells and macros, with the supply nets and the upper layers out of the way
save_image -resolution $::env(TOP_PICTURE_UM_PER_PIXEL) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal5 false} \
  $::env(TOP_PICTURE)
puts "picture: wrote $::env(TOP_PICTURE)"
