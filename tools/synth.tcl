# Synthesis of lz4_append_engine with gatesyn
# Words: cell lists (tech.tcl), constraints, output folder, threads, then the RTL files.
lassign $argv tech_file sdc_file out_dir threads
set rtl_files [lrange $argv 4 end]
source $tech_file
set_thread_count $threads

# slow corner, LVT first, macros last
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_tie_cells -high $tie_high -low $tie_low -per_port

# design
read_rtl -top lz4_append_engine {*}$rtl_files

# registers as written
# Registers keep the names and polarity of the RTL, and constant or equal ones stay, so that
# the sign-off checks on the RTL and the equivalence check can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode, at 909 ps from the start
read_sdc -read_dir /opt/signoff $sdc_file

# Paths between registers are built 5% shorter than the clock asks. Without that room the
# source store's netlist left a parser path through a ripple of full adders 306 ps late at
# placement, which the placement repair could not recover.
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out_dir/stages

# results
report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/lz4_append_engine.v
