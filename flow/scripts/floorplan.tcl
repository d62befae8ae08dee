# The L outline: the die is a polygon, the rows follow it, and the notch is closed to every layer
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die [die_outline]
set core [core_outline]
puts "die: bounding box [dict get $die x1] x [dict get $die y1] um, notch from ([dict get $die notch_x], [dict get $die notch_y])"

# rows
# The floorplan step cuts the rows to the die polygon; stop if one reaches into the notch.
set notch_x [ord::microns_to_dbu [dict get $core notch_x]]
set notch_y [ord::microns_to_dbu [dict get $core notch_y]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    utl::error FLW 101 "row [$row getName] reaches into the notch"
  }
}

# notch blockages
# The sequence encoder owns the notch. A hard placement blockage and an obstruction on each
# layer keep cells, power straps and signal wires of this block out of it. The obstructions
# stand 0.1 um off the notch's edges, so that the candidate pins there keep their spacing.
set notch_box [list [dict get $die notch_x] [dict get $die notch_y] [dict get $die x1] [dict get $die y1]]
create_blockage -region $notch_box
set gap 0.1
set obstruction [list [expr {[dict get $die notch_x] + $gap}] [expr {[dict get $die notch_y] + $gap}] \
  [dict get $die x1] [dict get $die y1]]
set box_dbu [lmap value $obstruction {ord::microns_to_dbu $value}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box_dbu
  }
}
