# Global routing capacity
# The east pair of odd banks sends about 2,300 nets west across bank 3, where M6 is the only
# horizontal layer. The platform's reserve of 25% of the tracks on every layer left that cut
# and the channels around banks 1 and 3 short of tracks, so the global route counts every
# track and leaves the hot spots to the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# inner corner
# About 24 nets of the candidate link's high word run from drivers beside the notch's west
# edge to their pins on its south edge, and the global route takes them all through the few
# gcells just below the corner, where the detailed router then stalled with 20 to 30 shorts.
# Half the capacity is taken away in a box 3 um west, 3 um east and 13 um below the corner,
# so that the global route spreads these crossings further down.
source [file join [file dirname [info script]] outline.tcl]
set die [die_outline]
set corner_box [list [expr {[dict get $die notch_x] - 3.0}] [expr {[dict get $die notch_y] - 13.0}] \
  [expr {[dict get $die notch_x] + 3.0}] [dict get $die notch_y]]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment $corner_box -layer $layer -adjustment 0.5
}

# setup margin
# The stock repair on global routes reads its setup margin from the environment, so it is set
# here for this stage alone. Setup is repaired to 4 ps, because one near-critical endpoint in
# ten loses that much or more between this stage and sign-off.
set ::env(SETUP_SLACK_MARGIN) 4
