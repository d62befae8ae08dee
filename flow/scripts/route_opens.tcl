# Nets left with a violation by the detailed route are routed again
# Where the violation count falls slowly (the inner corner) the router stops with a few
# nets broken or shorted. Their wires are removed and the router goes on from all the others.
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set open {}
  set kind ""
  set file [open $drc_report]
  while {[gets $file line] >= 0} {
    regexp {^violation type: (.*)$} $line -> kind
    if {[string match "*srcs:*" $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set open $name 1
      }
    }
  }
  close $file
  if {![dict size $open]} {
    break
  }
  puts "nets with violations, round $round: [join [dict keys $open] { }]"
  foreach name [dict keys $open] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
