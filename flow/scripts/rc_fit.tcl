# RC fit: placement estimates against the routed extraction, by net capacitance and path delay
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

proc wire_caps {nets scratch} {
  set caps {}
  foreach net $nets {
    report_net -digits 5 $net > $scratch
    set text [read [set channel [open $scratch]]]
    close $channel
    if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> cap]} {
      utl::error FLW 120 "no wire capacitance for $net"
    }
    lappend caps $cap
  }
  return $caps
}

proc setup_slacks {pins} {
  return [lmap pin $pins {get_property $pin slack_max}]
}

# sample
# Every 40th signal net with a driver and a load, and the endpoints of the 300 worst setup paths
# of each path group by the extraction.
set scratch $::env(REPORTS_DIR)/rc_fit_net.txt
set nets {}
set index 0
foreach net [get_nets -hierarchical *] {
  set name [get_full_name $net]
  if {[string match clknet* $name] || $name in {VDD VSS}} {
    continue
  }
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  if {[incr index] % 40 == 0} {
    lappend nets $name
  }
}

set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [get_property $path endpoint]
}
set extracted_caps [wire_caps $nets $scratch]
set extracted_slacks [setup_slacks $ends]

# placement estimates on the same layout
estimate_parasitics -placement
set estimated_caps [wire_caps $nets $scratch]
set estimated_slacks [setup_slacks $ends]
file delete $scratch

# figures
set sum_extracted 0.0
set sum_estimated 0.0
set sum_xy 0.0
set sum_xx 0.0
foreach x $estimated_caps y $extracted_caps {
  set sum_extracted [expr {$sum_extracted + $y}]
  set sum_estimated [expr {$sum_estimated + $x}]
  set sum_xy [expr {$sum_xy + $x * $y}]
  set sum_xx [expr {$sum_xx + $x * $x}]
}
set worst_gain 0.0
set worst_loss 0.0
set total_shift 0.0
foreach estimated $estimated_slacks extracted $extracted_slacks {
  set shift [expr {$extracted - $estimated}]
  set total_shift [expr {$total_shift + $shift}]
  set worst_gain [expr {max($worst_gain, $shift)}]
  set worst_loss [expr {min($worst_loss, $shift)}]
}
set lines [list \
  "nets sampled [llength $nets], wire capacitance extracted [format %.1f $sum_extracted] fF, estimated [format %.1f $sum_estimated] fF, ratio [format %.3f [expr {$sum_extracted / $sum_estimated}]]" \
  "least-squares slope of extracted on estimated capacitance through zero [format %.3f [expr {$sum_xy / $sum_xx}]]" \
  "setup endpoints [llength $ends], slack extracted minus estimated: mean [format %+.1f [expr {$total_shift / [llength $ends]}]] ps, range [format %+.1f $worst_loss] to [format %+.1f $worst_gain] ps"]
set report [open $::env(REPORTS_DIR)/rc_fit.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
