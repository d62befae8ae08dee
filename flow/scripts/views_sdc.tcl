# Constraints of the routed block for hand-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
write_sdc $::env(VIEWS_SDC)
