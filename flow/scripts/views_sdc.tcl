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
# Under the mode's own constraints the timer also credits the clock reconvergence pessimism of
# the tree that the port's register shares with the reference register (up to 24 ps at SS
# on this layout). A number at the clock port shares no clock path, so each port's budget
# takes the credit of its worst path under the mode's own constraints, for setup and for
# hold: the budget moves by the credit towards the looser side, and the port's worst path
# then has the same slack under both files.
proc reconvergence_credit {command side port} {
  set ports [get_ports $port]
  if {$command eq "set_input_delay"} {
    set ends [find_timing_paths -from $ports -path_delay $side]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side]
  }
  if {[llength $ends] == 0} {
    return 0.0
  }
  # seconds in the timer, ps in the SDC
  return [expr {abs([[lindex $ends 0] check_crpr]) * 1e12}]
}

set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals {}
set resolved {}
set credits {max {} min {}}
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
  # -max budgets are lowered by the credit and -min budgets raised by it, at inputs and outputs
  set check [expr {$late ? "max" : "min"}]
  if {![regexp {^\[get_ports \{(.+)\}\]$} $ports -> port_name]} {
    error "views_sdc: cannot read the ports of: $line"
  }
  set credit [reconvergence_credit $command $check $port_name]
  dict lappend credits $check $credit
  set budget [expr {$value + $sign * $arrival + ($late ? -$credit : $credit)}]
  lappend resolved [format "%s %.3f %s %s" $command $budget $middle $ports]
}

set channel [open $::env(VIEWS_SDC) w]
puts $channel "# $::env(DESIGN_NAME), mode $::env(VIEWS_MODE), corner $::env(VIEWS_CORNER): written by make views from [file tail $::env(VIEWS_MODE_SDC)]"
puts $channel "# Port budgets are counted from the clock ports, at these clock arrivals (ps) of the registers that the mode's budgets name:"
dict for {key arrival} $arrivals {
  puts $channel "#   [lindex $key 0] [lindex $key 1] [format %.3f $arrival]"
}
puts $channel "# and each port's budget carries the clock reconvergence credit of its worst path under [file tail $::env(VIEWS_MODE_SDC)] (ps):"
foreach check {max min} {
  set values [lsort -real [dict get $credits $check]]
  if {[llength $values] > 0} {
    puts $channel [format "#   %s budgets: %d ports, credit %.3f to %.3f" $check [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
puts $channel [join $resolved "\n"]
close $channel
file delete $written
