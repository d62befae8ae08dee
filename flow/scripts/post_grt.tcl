# Slew, port buffers and SLVT share after the repair on global routes

# slew after the hold repair
# The flow's hold repair runs after its design repair, so its delay cells can drive long nets
# past the slew limit: on the first routed layouts 16 to 25 of them reached 0.40 ns against
# 0.32 ns, a quarter above their estimate here. Each drove the four way copies of a write-data
# bit of a hash or window bank (about 22 fF). A design repair with that margin follows, then
# the hold repair for what larger cells gave up, twice. A limit of 0.24 ns for all repairs
# instead cost 970 buffers and 75 ps of setup.
global_route -start_incremental
estimate_parasitics -global_routing
foreach round {1 2} {
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# The last hold repair still leaves delay cells on such macro pins, so each delay cell that
# drives more than one macro input gets a buffer after it to carry that load.
set heavy {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set macro_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      incr macro_loads
    }
  }
  if {$macro_loads > 1} {
    lappend heavy [$net getName]
  }
}
foreach net_name $heavy {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net_name -buffer_name hold_load
}
puts "buffers after delay cells on macro inputs: [llength $heavy]"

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
