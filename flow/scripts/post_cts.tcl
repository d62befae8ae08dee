# SRAM clock pins on the register tree by arrival, constraints again, then the repair that the stock step skips
source [file join [file dirname [info script]] slvt_share.tcl]
source [file join [file dirname [info script]] sram_inputs.tcl]

# SRAM clock aim
# An SRAM clock that arrives after its input registers costs hold buffers on every address and
# write-data pin (the macros ask for 50 ps of hold), and takes the same time from the read
# paths. Each pin must therefore arrive 0 to 30 ps ahead of the mean arrival of the registers
# that drive its inputs. It aims 10 ps ahead here, because the routed layout read the SRAM
# clocks 5 ps further ahead than this estimate on average. The hook runs inside a proc, hence
# the ::names.
set ::sram_lead 10.0
set ::sram_window 30.0
set ::sram_branch_cell BUFx12f_ASAP7_75t_L
set ::sram_tap_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::sram_near 20.0
set ::sram_repeater 200.0
set ::sram_longest 500.0

# Nets of the tree below a clock net that a clock buffer drives, through buffers and an even
# number of inverters, with their drivers.
proc tree_taps {root_name} {
  set block [ord::get_db_block]
  set taps {}
  set queue [list [list [$block findNet $root_name] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
        continue
      }
      set parity [expr {$kind eq "INV" ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $parity]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$inverted || $driver eq "NULL"} {
      continue
    }
    if {[[[$driver getInst] getMaster] getName] in $::env(CTS_BUF_LIST)} {
      lappend taps [list $net $driver]
    }
  }
  return $taps
}

# A place 4 um outside the macro edge that holds the pin
proc beside_pin {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu 4.0]
  set best ""
  set best_gap 1e30
  foreach {gap place} [list \
    [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - $step}] $y] \
    [expr {abs($x - [$box xMax])}] [list [expr {[$box xMax] + $step}] $y] \
    [expr {abs($y - [$box yMin])}] [list $x [expr {[$box yMin] - $step}]] \
    [expr {abs($y - [$box yMax])}] [list $x [expr {[$box yMax] + $step}]]] {
    if {$gap < $best_gap} {
      set best $place
      set best_gap $gap
    }
  }
  return $best
}

# A repeater that falls on a macro moves to the nearest point 4 um outside it.
proc clear_of_macros {x y} {
  set step [ord::microns_to_dbu 4.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set exits [list \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $step}] $y] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $step}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $step}]]]
    set shortest 1e30
    foreach {way place} $exits {
      if {$way < $shortest} {
        lassign $place x y
        set shortest $way
      }
    }
  }
  return [list $x $y]
}

# Branch from a tap net to a macro clock pin: a buffer beside the pin, one beside the tap's
# driver where that stands farther than ::sram_near, and a repeater halfway on a way longer
# than ::sram_repeater. Returns the new instances and their output nets.
proc build_branch {iterm tap driver first_cell name} {
  set block [ord::get_db_block]
  lassign [beside_pin $iterm] pin_x pin_y
  lassign [[$driver getInst] getLocation] tap_x tap_y
  set distance [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]
  set places {}
  if {$distance > $::sram_near} {
    lappend places [list $tap_x $tap_y $first_cell]
  }
  if {$distance > $::sram_repeater} {
    set halfway [clear_of_macros [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]]
    lappend places [list {*}$halfway $::sram_branch_cell]
  }
  lappend places [list $pin_x $pin_y $::sram_branch_cell]

  set input_net $tap
  set made {}
  set index 0
  foreach place $places {
    lassign $place x y cell
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # The net takes a name of its own: an instance and a net of one name stop the reader of
    # the flat netlist ("a signal with the same name").
    set output_net [odb::dbNet_create $block ${name}_net_$index]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    lappend made $inst $output_net
    set input_net $output_net
    incr index
  }
  $iterm connect $input_net
  return $made
}

proc tap_uses {net} {
  set uses 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sram_clock_* [[$iterm getInst] getName]]} {
      incr uses
    }
  }
  return $uses
}

proc remove_branch {iterm made} {
  $iterm disconnect
  foreach {inst net} $made {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Tries the taps whose rough arrival (the driver's, 45 ps a buffer and 0.3 ps/um of wire) lies
# nearest the aim: each try builds the branch, times it and takes it away. Of the tries within
# 5 ps of the aim the one with the least delay of its own wins, else the closest, because the
# routed layout reads a branch up to a tenth faster than the placement estimate. Each branch
# that a tap already feeds counts as 30 ps more, since it delays the registers below that tap
# by 1 to 2 ps. Builds the winner and returns it.
proc attach_by_arrival {iterm taps aim name} {
  set pin [sta_pin $iterm]
  lassign [beside_pin $iterm] pin_x pin_y
  set shortlist {}
  foreach tap $taps {
    lassign $tap net driver
    lassign [[$driver getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $::sram_longest} {
      continue
    }
    set buffers [expr {1 + ($distance > $::sram_near) + ($distance > $::sram_repeater)}]
    set rough [expr {[get_property [sta_pin $driver] arrival_max_rise] + 45.0 * $buffers + 0.3 * $distance}]
    lappend shortlist [list [expr {abs($rough - $aim)}] $net $driver $distance $buffers]
  }

  set best ""
  foreach try [lrange [lsort -real -index 0 $shortlist] 0 24] {
    lassign $try rough_error net driver distance buffers
    foreach first_cell [expr {$buffers > 1 ? $::sram_tap_cells : [list $::sram_branch_cell]}] {
      set made [build_branch $iterm $net $driver $first_cell $name]
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      remove_branch $iterm $made
      set error [expr {abs($arrival - $aim)}]
      set own [expr {$arrival - [get_property [sta_pin $driver] arrival_max_rise]}]
      set rank [expr {$error <= 5.0 ? $own + 30.0 * [tap_uses $net] : 1e6 + $error}]
      if {$best eq "" || $rank < [lindex $best 0]} {
        set best [list $rank $net $driver $first_cell $distance $own]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 110 "no tap of the clock tree within $::sram_longest um of [get_full_name $pin]"
  }
  lassign $best rank net driver first_cell distance own
  set made [build_branch $iterm $net $driver $first_cell $name]
  puts [format "sram clock %s: branch of %d buffers from %s, %.0f um, %.1f ps" \
    [get_full_name $pin] [expr {[llength $made] / 2}] [$net getName] $distance $own]
  return $made
}

# SRAM clock branches
estimate_parasitics -placement
set taps {}
set branches {}
set number 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $taps $root_name]} {
    dict set taps $root_name [tree_taps $root_name]
  }
  lassign [input_register_arrival $iterm] mean registers
  set made [attach_by_arrival $iterm [dict get $taps $root_name] [expr {$mean - $::sram_lead}] sram_clock_$number]
  dict set branches $number [list $iterm $root_name $made]
  incr number
}

# Later branches load the taps of earlier ones, so a pin that has moved more than 5 ps off its
# aim is searched once more.
estimate_parasitics -placement
dict for {number branch} $branches {
  lassign $branch iterm root_name made
  lassign [input_register_arrival $iterm] mean registers
  set aim [expr {$mean - $::sram_lead}]
  if {abs([get_property [sta_pin $iterm] arrival_max_rise] - $aim) > 5.0} {
    remove_branch $iterm $made
    set made [attach_by_arrival $iterm [dict get $taps $root_name] $aim sram_clock_$number]
    dict set branches $number [list $iterm $root_name $made]
    estimate_parasitics -placement
  }
}

# check against the window
dict for {number branch} $branches {
  lassign $branch iterm root_name made
  set pin [sta_pin $iterm]
  lassign [input_register_arrival $iterm] mean registers
  set arrival [get_property $pin arrival_max_rise]
  puts [format "sram clock %s at %.1f ps, %.1f ps ahead of its %d input registers (mean %.1f ps)" \
    [get_full_name $pin] $arrival [expr {$mean - $arrival}] $registers $mean]
  if {$arrival > $mean || $arrival < $mean - $::sram_window} {
    utl::error FLW 111 "[get_full_name $pin] is clocked outside 0 to $::sram_window ps ahead of its input registers"
  }
  # The repairs below would size or remove buffers put in by hand, and with them the arrival.
  foreach {inst net} $made {
    set_dont_touch [$inst getName]
  }
}

# constraints again
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FOR_TREE)
estimate_parasitics -placement

# setup, SLVT share, hold
# The first setup repair may swap thresholds; the share then goes back under 22% as at
# placement, and the later repairs keep to the cells' own threshold.
# Setup is repaired to 21 ps, because one near-critical endpoint in ten loses that much or more
# between this stage and sign-off.
set setup_margin 21
repair_timing_helper -setup -setup_margin $setup_margin
estimate_parasitics -placement
limit_slvt_share 0.22 50.0
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $setup_margin -skip_vt_swap
repair_timing_helper -hold -skip_vt_swap
detailed_placement
estimate_parasitics -placement
lassign [slvt_count] slvt cells
puts "slvt after the tree: [format %.1f [expr {100.0 * $slvt / $cells}]] % of $cells cells"
