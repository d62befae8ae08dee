# Scan shift mode, both clocks at 100 MHz
set core_period 10000
set apb_period 10000
set scan_value 1
source [file join [file dirname [info script]] interfaces.sdc]
