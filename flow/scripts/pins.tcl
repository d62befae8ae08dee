# Pins by edge, after the macros are placed
source [file join [file dirname [info script]] outline.tcl]

set die [die_outline]
dict with die {}

# Port names of the patterns, bus bits in order.
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lmap port [get_ports $pattern] {get_full_name $port}]
  }
  return [lsort -dictionary -unique $names]
}

# Pins in a line from a start point in steps of pitch; the tool puts each on its nearest free
# track. On the outer edges it also pushes them onto the edge. That push goes to the bounding
# box, so pins on the notch's edges are placed by their centre and size instead.
proc line_pins {names layer x y dx dy {size {}}} {
  foreach name $names {
    if {$size eq ""} {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

set horizontal M4
set vertical M5
set pin_depth 0.084
set pin_width 0.024
set pitch 0.192
set stream_pitch 0.144

# macro groups, from the placed macros
set window [instances_of fakeram7_256x256]
set even_south [tcl::mathfunc::min {*}[lmap index {0 2 4 6} {
  ord::dbu_to_microns [[[lindex $window $index] getBBox] yMin]}]]
set odd_west [tcl::mathfunc::min {*}[lmap index {1 3 5 7} {
  ord::dbu_to_microns [[[lindex $window $index] getBBox] xMin]}]]

# streams
# West edge below the even banks, the compressed stream lowest. Both inputs land beside
# the parser and the new-data buffer in the south-west.
set streams [concat [ports_named {cmp_t*}] [ports_named {new_t*}]]
set stream_top [expr {$y0 + 5.0 + [llength $streams] * $stream_pitch}]
if {$stream_top > $even_south - 5.0} {
  utl::error FLW 104 "the stream pins reach [format %.1f $stream_top] um, above the even banks at $even_south um"
}
line_pins $streams $horizontal $x0 [expr {$y0 + 5.0}] 0 $stream_pitch

# APB, scan, clocks and resets
# South edge west of the odd banks. The clocks and resets come last, nearest the middle
# of the block, with core_clk at the east end.
set south [concat [ports_named {apb_p*}] [ports_named {scan_*}] \
  [ports_named {apb_clk apb_rst_n core_rst_n}] [ports_named {core_clk}]]
set south_start [expr {$odd_west - 10.0 - [llength $south] * $pitch}]
if {$south_start < $x0 + 10.0} {
  utl::error FLW 105 "the south pins need [format %.1f [expr {[llength $south] * $pitch}]] um west of the odd banks"
}
line_pins $south $vertical $south_start $y0 $pitch 0

# candidate link
# Split over the notch's two inner edges, both halves starting at its inner corner: the low
# word, valid and ready on the west edge, the high word on the south edge.
set west_cand {}
set south_cand {}
foreach name [ports_named {cand_*}] {
  if {[regexp {^cand_data\[([0-9]+)\]$} $name -> bit] && $bit >= 32} {
    lappend south_cand $name
  } else {
    lappend west_cand $name
  }
}
# The router counts the notch as an obstruction of wide metal, which needs 0.072 um of space, so
# these pins stand 0.1 um inside the notch's edges. Their centres lie on the M4 and M5 tracks.
set notch_setback 0.1
proc on_track {value} {
  set offset 0.012
  set track_pitch 0.048
  return [expr {$offset + ceil(($value - $offset) / $track_pitch - 1e-6) * $track_pitch}]
}
line_pins $west_cand $horizontal [expr {$notch_x - $notch_setback - $pin_depth / 2}] [on_track [expr {$notch_y + 3.0}]] \
  0 $pitch [list $pin_depth $pin_width]
line_pins $south_cand $vertical [on_track [expr {$notch_x + 3.0}]] [expr {$notch_y - $notch_setback - $pin_depth / 2}] \
  $pitch 0 [list $pin_width $pin_depth]

# every port placed
foreach port [get_ports *] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 106 "port [get_full_name $port] has no pin"
  }
}
