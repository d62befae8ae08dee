# Setup slack at the slow corner and hold slack at the fast one of every timed endpoint, at a
# saved stage or on the signed-off layout
set stage $::env(DRIFT_STAGE)

# layout and parasitics
# The signed-off layout is read as sign-off reads it, in the same timer and one corner a
# session: the final DEF, its own extraction and the functional mode's constraints. The SPEF
# is read again after the constraints, because their output loads are timed wrongly until it
# is. A stage is read with both corners, as the flow read it.
if {$stage eq "signoff"} {
  foreach lib $::env(DRIFT_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(DRIFT_LEFS) {
    read_lef $lef
  }
  read_def $::env(DRIFT_DEF)
  read_spef $::env(DRIFT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(DRIFT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(DRIFT_SPEF)
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb $stage.sdc
}

# stage estimates, as each stage's own repair saw them
switch $stage {
  3_place {
    estimate_parasitics -placement
  }
  4_cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  5_1_grt {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
}

# final clock arrivals at placement
# Each register, SRAM and clock gate clock pin gets the arrival that the routed tree gives it, so
# that skew which the tree builds on purpose is not read as drift. Each clock gets its registers'
# mean arrival, which port budgets count from once the tree is built.
proc clock_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

if {$stage eq "3_place"} {
  set arrivals [open $::env(DRIFT_ARRIVALS)]
  set applied 0
  while {[gets $arrivals line] >= 0} {
    lassign [split $line \t] kind name clock_name value
    if {$kind eq "clock"} {
      set_clock_latency $value [get_clocks $clock_name]
    } else {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set_clock_latency $value $pin
        incr applied
      }
    }
  }
  close $arrivals
  puts "clock arrivals applied to $applied pins"
}

if {$stage eq "signoff" && $::env(DRIFT_CORNER) eq "slow"} {
  set arrivals [open $::env(DRIFT_ARRIVALS) w]
  set sums {}
  set counts {}
  foreach pin [clock_sinks] {
    set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clock_names] != 1} {
      continue
    }
    set clock_name [lindex $clock_names 0]
    set value [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    puts $arrivals "pin\t[get_full_name $pin]\t$clock_name\t[format %.3f $value]"
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]
        || [get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    dict incr counts $clock_name
    if {![dict exists $sums $clock_name]} {
      dict set sums $clock_name 0.0
    }
    dict set sums $clock_name [expr {[dict get $sums $clock_name] + $value}]
  }
  dict for {clock_name sum} $sums {
    puts $arrivals "clock\t-\t$clock_name\t[format %.3f [expr {$sum / [dict get $counts $clock_name]}]]"
  }
  close $arrivals
}

# endpoint slacks
# Unconstrained endpoints (unread inputs, constant pins) have no slack and are left out.
proc write_slacks {path slacks} {
  set out [open $path w]
  dict for {name slack} $slacks {
    puts $out "$name\t[format %.3f $slack]"
  }
  close $out
}

if {$stage eq "signoff"} {
  set analysis_corner $::env(DRIFT_CORNER)
  set side [expr {$analysis_corner eq "slow" ? "max" : "min"}]
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  write_slacks $::env(DRIFT_OUT)/signoff_$analysis_corner.tsv $slacks
  puts "signoff $analysis_corner: [dict size $slacks] endpoints, worst [format %.2f [worst_slack -$side]] ps"
  set checks {}
} elseif {$stage eq "3_place"} {
  set checks {slow max}
} else {
  set checks {slow max fast min}
}

foreach {analysis_corner side} $checks {
  set slacks {}
  foreach path [find_timing_paths -scenes $analysis_corner -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  write_slacks $::env(DRIFT_OUT)/${stage}_$analysis_corner.tsv $slacks
  puts "$stage $analysis_corner: [dict size $slacks] endpoints,\
    worst [format %.2f [worst_slack -$side -scene $analysis_corner]] ps"
}
