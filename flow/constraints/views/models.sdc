# Timing views: functional clocks, test pins free as in the layout flow, no driving cells
set core_period 909
set apb_period 10000
set scan_value ""

# driving cells
# A port's driving cell can enter a timing model: on a clock port every arc of that clock, on
# a data input its setup and hold. The top times its own drivers, so set_driving_cell does
# nothing while the interface constraints are read.
rename set_driving_cell interface_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. interfaces.sdc]
rename set_driving_cell {}
rename interface_driving_cell set_driving_cell
