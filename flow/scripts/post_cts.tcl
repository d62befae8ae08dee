# SRAM clock pins on the register tree, constraints again, then the repair that the stock step skips
source [file join [file dirname [info script]] slvt_share.tcl]

# Nets of the tree below a clock net that drive register clock pins, with their drivers,
# through buffers and an even number of inverters.
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [list [$block findNet $root_name] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master kind]} {
        set parity [expr {$kind eq "INV" ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $parity]
          }
        }
      } else {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks && !$inverted && $driver ne "NULL"} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# SRAM clock pins
# Each pin joins the leaf net whose driver stands nearest, so that the SRAM is clocked with
# the registers around it.
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_nets $root_name] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 110 "no leaf of the $root_name tree for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "sram clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName],\
    [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver"

  # An SRAM clock pin loads 25 fF, as much as the leaf's registers together, and a whole sign-off
  # run found 103 register clock pins over the 60 ps slew limit on the leaves that carried one.
  # A buffer of its own keeps that load off the leaf.
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -buffer_name sram_clock -net_name sram_clock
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
