# Timing, clock tree, cells and wiring of a saved stage (STAGE: 4_cts, 5_route or 6_final)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] slvt_share.tcl]
source [file join [file dirname [info script]] sram_inputs.tcl]
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics
# Placement estimates after the tree, the final extraction once routed. The extraction has
# one model, so both corners read the same file.
if {$stage eq "4_cts"} {
  estimate_parasitics -placement
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {$stage ne "6_final" || ![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# timing at each corner
set lines {}
foreach corner {slow fast} {
  foreach {check side} {setup -max hold -min} {
    lappend lines "$check $corner wns [format %.1f [worst_slack $side -scene $corner]] ps,\
      tns [format %.1f [total_negative_slack $side -scene $corner]] ps"
  }
}

# cells
lassign [slvt_count] slvt cells
lappend lines "cells $cells, slvt $slvt, slvt share [format %.1f [expr {100.0 * $slvt / $cells}]] %"
set hold_cells 0
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
}
lappend lines "hold buffers $hold_cells, delay cells (HB*) $delay_cells"

# SRAM clocks against their input registers
# Arrivals are late ones at the slow corner. The read path starts at the clock pin (slow
# corner), hold is the worst at the inputs checked against it (fast corner), and the hold
# buffers are those in the inputs' fan-in.
proc worst_path_slack {side scene args} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![get_property [sta_pin $iterm] is_clock]} {
      continue
    }
    set pin [sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    lassign [input_register_arrival $iterm] mean registers
    set inputs [clocked_inputs $iterm]
    set fanin_holds 0
    foreach cell [get_fanin -to $inputs -only_cells -flat] {
      if {[string match hold* [get_full_name $cell]]} {
        incr fanin_holds
      }
    }
    lappend lines [format "sram clock %s arrival %.1f ps, %+.1f ps to its %d input registers (mean %.1f ps),\
      read setup %s ps, input hold %s ps, hold buffers %d, on %s" [get_full_name $pin] $arrival \
      [expr {$arrival - $mean}] $registers $mean [worst_path_slack max slow -from $pin] \
      [worst_path_slack min fast -to $inputs] $fanin_holds [[$iterm getNet] getName]]
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set base $::env(REPORTS_DIR)/${stage}_report
report_clock_latency > ${base}_latency.txt
report_clock_skew -setup > ${base}_skew.txt
report_clock_skew -hold >> ${base}_skew.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > ${base}_ends.txt
report_checks -path_delay min -group_path_count 20 -format end >> ${base}_ends.txt
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} > ${base}_worst.txt
report_checks -path_delay min -fields {capacitance slew fanout} >> ${base}_worst.txt
if {$stage ne "4_cts"} {
  report_wire_length -summary > ${base}_wires.txt
}
