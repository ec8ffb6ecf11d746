# Layout picture

# Read the technology, the cells, the macros and any extra abstracts
foreach lef [concat $::env(PICTURE_TECH_LEF) $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply straps, which would cover everything else
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_PNG)
puts "layout_picture: wrote $::env(PICTURE_PNG)"
