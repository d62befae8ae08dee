# The L-shaped outline in microns, read back from the database

# Corners of an L given as x y pairs in microns: the bounding box and the inner corner of
# the notch (upper right).
proc l_corners {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set notch {}
  foreach x $xs y $ys {
    if {$x != $x0 && $x != $x1 && $y != $y0 && $y != $y1} {
      set notch [list $x $y]
    }
  }
  if {[llength $xs] != 6 || $notch eq ""} {
    utl::error FLW 103 "the outline is not an L with its notch at the upper right"
  }
  lassign $notch notch_x notch_y
  foreach name {x0 y0 x1 y1 notch_x notch_y} {
    dict set corners $name [set $name]
  }
  return $corners
}

proc die_outline {} {
  set points [lmap point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lmap value $point {ord::dbu_to_microns $value}
  }]
  return [l_corners $points]
}

# The database keeps only the core's bounding box, so the L comes from the flow's setting.
proc core_outline {} {
  set points {}
  foreach {x y} $::env(CORE_AREA) {
    lappend points [list $x $y]
  }
  return [l_corners $points]
}

# Instances of a master, in the order of their hierarchical names (g_bank[2] before g_bank[10]).
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value pitch {offset 0}} {
  return [expr {$offset + floor(($value - $offset) / $pitch + 1e-6) * $pitch}]
}
