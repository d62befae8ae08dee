# Parasitics and netlist of the routed block for hand-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# extraction
# A database that still has routing faults extracts only with VIEWS_EXTRACT_ARGS set to
# -allow_connection_faults, for trial views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(VIEWS_EXTRACT_ARGS)

# The kit's extraction rules hold one model, so the SPEF of every corner is the same.
foreach spef $::env(VIEWS_SPEF) {
  write_spef $spef
}

write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_NETLIST)
