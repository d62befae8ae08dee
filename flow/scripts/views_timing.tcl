# Port timing of the routed block at one corner, for the views check
source $::env(SCRIPTS_DIR)/load.tcl

# design and parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]

# A timing model carries no clock uncertainty, because the top sets its own. Where the
# dump is held against a model, the flat timing leaves it out too.
if {[env_var_equals VIEWS_WITHOUT_UNCERTAINTY 1]} {
  unset_clock_uncertainty [all_clocks]
}

# one line for each clock and each port
set dump [open $::env(VIEWS_DUMP) w]
puts $dump "# constraints $::env(VIEWS_CONSTRAINTS), corner $::env(CORNERS), parasitics $::env(VIEWS_SPEF)"
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  puts $dump [join [list clock [get_name $clock] [get_property $clock period] [get_full_name $source] \
    [get_property $source slew_max]] "\t"]
}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set load [expr {$direction eq "output" ? [sta::port_ext_pin_cap $port max] : 0}]
  set figures [lmap property {arrival_max arrival_min slack_max slack_min slew_max} {get_property $port $property}]
  puts $dump [join [list port [get_full_name $port] $direction {*}$figures $load] "\t"]
}
close $dump
