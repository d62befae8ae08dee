# Layout flow: functional clocks, test pins free
set core_period 909
set apb_period 10000
set scan_value ""
source [file join [file dirname [info script]] interfaces.sdc]
