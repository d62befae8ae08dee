# Picture of a layout from its DEF: cells and macros, and the signal wires if ROUTES is 1
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply grid would hide everything else.
set routes [expr {[info exists ::env(ROUTES)] && $::env(ROUTES)}]
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {$routes ? "true" : "false"}]] \
  $::env(IMAGE)
