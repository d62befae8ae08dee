# Placed layout: timing at the slow corner, cell counts, and the DEF for the early sign-off run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# timing
# Setup binds at the slow corner and hold at either, so the worst over both corners is given.
set lines {}
lappend lines "setup wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps"
lappend lines "hold wns [format %.1f [worst_slack -min]] ps, tns [format %.1f [total_negative_slack -min]] ps"

# cells by kind
set counts [dict create logic 0 slvt 0 tap 0 macro 0 scan 0 clock_gate 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr counts tap
  } else {
    dict incr counts logic
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gate
    }
  }
}
dict for {kind count} $counts {
  lappend lines "$kind cells $count"
}
lappend lines "slvt share [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]] %"
set report [open $::env(REPORTS_DIR)/3_report.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $::env(REPORTS_DIR)/3_report_ends.txt
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} > $::env(REPORTS_DIR)/3_report_worst.txt

# layout checks that stop the flow
# An illegal or overlapping instance, macros included, fails check_placement.
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
