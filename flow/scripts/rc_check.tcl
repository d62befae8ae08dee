# Estimates against sign-off's extraction on the final layout: net capacitance and the worst setup paths
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Sign-off's view: the functional constraints with the built tree, setup at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(RC_CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set scene [sta::find_scene slow]
set path_count 1000

# nets with a driver and a load, supply aside
set nets {}
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type in {POWER GROUND} || [$db_net getITermCount] + [$db_net getBTermCount] < 2} {
    continue
  }
  lappend nets $net
  set figures($net) [list [get_full_name $net] $type [expr {[$net pin_capacitance $scene max] * 1e15}]]
}

proc record_nets {} {
  foreach net $::nets {
    lappend ::figures($net) [format %.5f [expr {[$net wire_capacitance $::scene max] * 1e15}]]
  }
}

# clock arrival at the clock pin that launches or captures a pin, empty at a port
proc clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[get_property $from is_clock]} {
      return [format %.3f [get_property $from arrival_max_rise]]
    }
  }
  return ""
}

# Data path delay from the launching clock pin (or the input port) to the endpoint, the part of it
# spent on wires, and the load pins that the path enters cells by.
proc path_figures {path} {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set start [get_property [lindex $points 0] arrival]
  if {![get_property $first is_port]} {
    set start [clock_arrival $first]
    if {$start eq ""} {
      utl::error FLW 131 "no clock pin launches [get_full_name $first]"
    }
  }
  set wire 0.0
  set loads {}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [get_property $point arrival]
    if {[llength $previous] && $net eq [lindex $previous 0]} {
      set wire [expr {$wire + $arrival - [lindex $previous 1]}]
      lappend loads $pin
    }
    set previous [list $net $arrival]
  }
  set delay [expr {[get_property $path arrival] - $start}]
  set capture [clock_arrival [get_property [lindex $points end] pin]]
  return [list $first $loads [format %.3f $delay] [format %.3f $wire] $capture]
}

# The same path under other parasitics: through the same load pins, so that the cells and nets
# are the same, while the arcs inside a cell (a full adder's carry into its sum) may differ.
proc record_paths {} {
  foreach index [lsort -integer [array names ::path_pins]] {
    lassign $::path_pins($index) first loads
    set through {}
    foreach pin $loads {
      lappend through -through $pin
    }
    set end [get_full_name [lindex $loads end]]
    set again [find_timing_paths -path_delay max -scene slow -from $first {*}$through -to [lindex $loads end]]
    if {[llength $again] != 1} {
      utl::error FLW 132 "path $index to $end not found again"
    }
    lassign [path_figures $again] found_first found_loads delay wire capture
    if {$found_first ne $first || $found_loads ne $loads} {
      utl::error FLW 133 "path $index to $end takes other cells"
    }
    lappend ::path_rows($index) $delay $wire $capture
  }
}

# sign-off's extraction
# A net that the file lacks keeps no parasitics here and reads as 0 fF, which the figures reject.
if {![file exists $::env(RC_CHECK_SPEF)]} {
  utl::error FLW 130 "no extraction from sign-off at $::env(RC_CHECK_SPEF)"
}
read_spef -corner slow $::env(RC_CHECK_SPEF)
record_nets
set worst [find_timing_paths -path_delay max -scene slow -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack]
set worst [lrange [lsort -real -index 0 [lmap path $worst {list [get_property $path slack] $path}]] 0 $path_count-1]
set index 0
foreach entry $worst {
  lassign $entry slack path
  lassign [path_figures $path] first loads delay wire capture
  set path_pins($index) [list $first $loads]
  set path_rows($index) [list [get_full_name [lindex $loads end]] [format %.3f $slack] $delay $wire $capture]
  incr index
}

# global-route estimate, then placement estimate, on the same layout
estimate_parasitics -global_routing
record_nets
record_paths
estimate_parasitics -placement
record_nets
record_paths

# tables for rc_check.py
set folder $::env(RC_CHECK_DIR)
file mkdir $folder
set stream [open $folder/table.txt w]
puts $stream $::env(LAYER_PARASITICS_FILE)
close $stream
set stream [open $folder/nets.tsv w]
puts $stream [join {net type pin_ff extracted_ff global_route_ff placement_ff} \t]
foreach net $nets {
  puts $stream [join $figures($net) \t]
}
close $stream
set stream [open $folder/paths.tsv w]
puts $stream [join {endpoint slack_ps extracted_ps extracted_wire_ps extracted_clock_ps global_route_ps \
  global_route_wire_ps global_route_clock_ps placement_ps placement_wire_ps placement_clock_ps} \t]
foreach index [lsort -integer [array names path_rows]] {
  puts $stream [join $path_rows($index) \t]
}
close $stream
puts "rc check: [llength $nets] nets, [array size path_rows] paths written to $folder"
