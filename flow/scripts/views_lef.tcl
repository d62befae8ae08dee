# LEF abstract of the routed block, every layer in use blocked over the bounding box
read_db $::env(RESULTS_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
