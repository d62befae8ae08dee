# Picture of the placed layout, from its DEF
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and the notch; the supply grid would hide the cells
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(IMAGE)
