# Transition ECO on the routed database, timed on its extraction
# The flow repairs slew on its wire estimate. The extraction of the routed nets reads some of
# them slower, so the routed database is extracted with the rules that sign-off uses and
# repaired in two rounds: slew first, then the setup and hold that the first round cost. Each
# round routes only the nets on changed cells again and extracts the whole block once more.
# A first round moves output buffers that stand far from their pins to them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_summary {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines "$label $corner: setup [format %.1f [worst_slack -max -scene $corner]] ps,\
      hold [format %.1f [worst_slack -min -scene $corner]] ps"
  }
  lappend lines "$label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
  foreach line $lines {
    puts $line
  }
  report_check_types -max_slew -max_capacitance -violators
  return $lines
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc worst_hold {} {
  return [tcl::mathfunc::min [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
}

# Legalizes the new and resized cells, routes every net on a changed cell again, then the nets
# that any violation names, up to three times. Cells that kept their master and place are
# locked meanwhile, so that the rest of the routing stands.
proc eco_route {before label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr changed
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $label: $changed cells changed, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt

  set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    set broken {}
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
      if {[string match "*srcs:*" $line]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
          dict set broken $name 1
        }
      }
    }
    close $file
    if {![dict size $broken]} {
      break
    }
    puts "eco $label: nets with violations, round $round: [join [dict keys $broken] { }]"
    foreach name [dict keys $broken] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  return [list $changed [dict size $touched]]
}

# Moves each output port's buffer that stands more than reach um from its pin onto the row
# site nearest the pin, and returns the number moved.
proc buffers_to_pins {reach skip} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [string match $skip $name]} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$distance <= [ord::microns_to_dbu $reach]} {
      continue
    }
    # the row nearest the pin, and the site in it nearest the pin
    set width [$master getWidth]
    set best {}
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set dx [expr {max([$rbox xMin] - $px, 0, $px - [$rbox xMax])}]
      set dy [expr {max([$rbox yMin] - $py, 0, $py - [$rbox yMax])}]
      if {$best eq "" || $dx + $dy < [lindex $best 0]} {
        set best [list [expr {$dx + $dy}] $row]
      }
    }
    set row [lindex $best 1]
    set rbox [$row getBBox]
    set x [expr {min(max($px - $width / 2, [$rbox xMin]), [$rbox xMax] - $width)}]
    set x [expr {[$rbox xMin] + (($x - [$rbox xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$rbox yMin]
    puts "port buffer [$inst getName] of $name moved [format %.1f [ord::dbu_to_microns $distance]] um to its pin"
    incr moved
  }
  return $moved
}

eco_extract
set summary [eco_summary "before eco"]
remove_fillers

# round 0: output buffers at their pins
# A timing model tables an output's delay against the load outside, counted from the block's
# own net behind the pin. The output buffers of the candidate link's high word stood 30 to
# 50 um of wire from their pins round the notch's inner corner, about 24 fF, so the model's
# first two load points lay 24 and 46 fF apart and it read up to 0.58 ps below the flat block
# between them (views check, against its 0.5 ps). With each buffer moved to its pin, its
# output net is short and the wire lies ahead of it, inside the block. The scan outputs are
# timed in shift mode only, with nanoseconds to spare, and keep their buffers where they are.
set before [cell_places]
global_route -start_incremental
set moved [buffers_to_pins 10.0 scan_*]
lassign [eco_route $before ports] cells nets
eco_extract
lappend summary "port round: $moved buffers moved to their pins, $cells cells changed, $nets nets routed again" \
  {*}[eco_summary "after port round"]

# round 1: slew
# The margin of 5% covers the difference between this timer and sign-off's on the same
# extraction (the worst pin read 345 ps here against 323 ps there). A wider margin of 20%
# touched 62 nets, among them the long wires of SRAM read paths, and its buffers cost 41 ps
# of setup there.
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 10
lassign [eco_route $before slew] cells nets
eco_extract
lappend summary "slew round: $cells cells changed, $nets nets routed again" {*}[eco_summary "after slew round"]

# round 2: setup and hold, on the extraction of round 1
# The setup repair keeps to steps that change a few cells each and moves no cell. The hold
# repair runs only where hold has fallen below the margin, because the router's hold repair
# also pads ends that meet it, which put 720 delay cells into a first trial of this ECO.
# Routing the changed nets again moves their slack once more: on the layout of commit f39b7c2
# one round read +0.3 ps before its routing and -5.7 ps after it, on one endpoint. So the
# round repeats on the new extraction, up to three times in all, while setup or hold is still
# missed, and a round after the first keeps 5 ps of setup in hand for that move.
set round 1
set setup_margin 0
while {$round <= 3} {
  set setup_miss [expr {[worst_slack -max -scene slow] < 0}]
  set hold_miss [expr {[worst_hold] < $::env(ECO_HOLD_MARGIN)}]
  if {!$setup_miss && !$hold_miss} {
    break
  }
  set before [cell_places]
  global_route -start_incremental
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
  }
  lassign [eco_route $before timing_$round] cells nets
  eco_extract
  lappend summary "timing round $round: $cells cells changed, $nets nets routed again" \
    {*}[eco_summary "after timing round $round"]
  incr round
  set setup_margin 5
}
if {$round == 1} {
  lappend summary "timing round: not needed"
}

# filler cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set file [open $::env(REPORTS_DIR)/eco_summary.txt w]
puts $file [join $summary \n]
close $file
