# Timing model of the routed block at the one corner that CORNERS names
source $::env(SCRIPTS_DIR)/load.tcl

# design and parasitics
# load_design reads its constraints from the results folder, so its steps are spelled out.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_SPEF)

# constraints
# Port budgets count from the registers' clock arrival, which exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_timing_model -scene $::env(CORNERS) -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)
