# Stand-alone constraints of one mode at one corner for hand-off
source $::env(SCRIPTS_DIR)/load.tcl

# design and parasitics
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(VIEWS_SDC).written
write_sdc -digits 3 $written

# port budgets
# The mode's budgets count from a register near the mean clock arrival. The timer takes that
# register's late arrival for input -max and output -min, and its early arrival for input
# -min and output -max, so each budget becomes the number that gives the same arrival or
# required time from the clock port.
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals {}
set resolved {}
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp $pattern $line -> command value middle pin ports]} {
    lappend resolved $line
    continue
  }
  set late [expr {[string first " -max" " $middle"] >= 0}]
  set side [expr {($command eq "set_input_delay") == $late ? "max" : "min"}]
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  dict set arrivals "$pin $side" $arrival
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  lappend resolved [format "%s %.3f %s %s" $command [expr {$value + $sign * $arrival}] $middle $ports]
}

set channel [open $::env(VIEWS_SDC) w]
puts $channel "# $::env(DESIGN_NAME), mode $::env(VIEWS_MODE), corner $::env(VIEWS_CORNER): written by make views from [file tail $::env(VIEWS_MODE_SDC)]"
puts $channel "# Port budgets are counted from the clock ports, at these clock arrivals (ps) of the registers that the mode's budgets name:"
dict for {key arrival} $arrivals {
  puts $channel "#   [lindex $key 0] [lindex $key 1] [format %.3f $arrival]"
}
puts $channel [join $resolved "\n"]
close $channel
file delete $written
