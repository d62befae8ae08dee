# Slew, port buffers and SLVT share after the repair on global routes

# slew after the hold repair
# The flow's hold repair runs after its design repair, so its delay cells can drive long nets
# past the slew limit: on the first routed layout 25 of them, at the hash banks' write data,
# reached 0.40 ns against 0.32 ns, a quarter above their estimate here. Each of them drives
# the four way copies of a write-data bit (about 22 fF). A design repair with that margin
# follows, then the hold repair for what the larger cells gave up. That round's new delay cells
# drive the same pins, so design and hold repair run once more; the last hold repair puts its
# cells ahead of the larger ones, on light loads.
global_route -start_incremental
estimate_parasitics -global_routing
foreach round {1 2} {
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# port buffers
# The repair may fold a port's buffer into the logic behind it (new_tvalid on the first routed
# layout), so each port that meets anything but one buffer gets one again.
set port_buffer BUFx2_ASAP7_75t_L
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {core_clk apb_clk}} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set load_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$load_master getName]]} {
    continue
  }
  puts "port buffer on input $name"
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name port_buffer
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set net [[ord::get_db_block] findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[string match BUF* [$driver_master getName]]} {
    continue
  }
  puts "port buffer on output $name"
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name port_buffer
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt

# SLVT share
# The repair may swap thresholds again. Its SLVT cells with the most slack go back to LVT
# if the share has passed 24%; a swap keeps the footprint and pins, so the routes stand.
source [file join [file dirname [info script]] slvt_share.tcl]
limit_slvt_share 0.24 50.0
estimate_parasitics -global_routing
lassign [slvt_count] slvt cells
puts "slvt after global route: [format %.1f [expr {100.0 * $slvt / $cells}]] % of $cells cells"
