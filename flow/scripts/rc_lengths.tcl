# Per-layer length of each net as the global-route estimate lays it out, for rc_fit.py
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set scene [sta::find_scene slow]
set layers {M1 M2 M3 M4 M5 M6 M7}

set nets {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type in {POWER GROUND} || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
    continue
  }
  lappend nets $net
  set figures($net) [list [get_full_name $net] $type [format %.5f [expr {[$net pin_capacitance $scene max] * 1e15}]]]
}

# With 1 fF/um on one layer and none on the others, a net's estimated wire capacitance is its
# length on that layer in um. The estimate prices no via capacitance.
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 0.02 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing
  foreach net $nets {
    lappend figures($net) [format %.4f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
}

set stream [open $::env(RC_LENGTHS) w]
puts $stream [join [concat net type pin_ff $layers] \t]
foreach net $nets {
  puts $stream [join $figures($net) \t]
}
close $stream
puts "rc lengths: [llength $nets] nets written to $::env(RC_LENGTHS)"
