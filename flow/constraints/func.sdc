# Functional mode
set core_period 909
set apb_period 10000
set scan_value 0
source [file join [file dirname [info script]] interfaces.sdc]
