# Clocks and interfaces for every mode, in ps and fF; the mode file sets core_period, apb_period and scan_value

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test pins
# The layout flow leaves both free (scan_value empty), so that the shift paths between
# scan flops get hold repair there. They change only between modes, so there they start
# mid-cycle on both edges of the window: their trees are timed without hold buffers.
if {$scan_value ne ""} {
  # scan_mode is 0 in func and 1 in shift, as the mode table of the specification sets it.
  set_case_analysis $scan_value [get_ports scan_mode]
  # scan_en follows scan_mode in both modes.
  set_case_analysis $scan_value [get_ports scan_en]
} else {
  set_input_delay -clock core_clk [expr {0.4 * $core_period}] [get_ports {scan_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# compressed stream
set cmp_inputs [get_ports {cmp_tdata[*] cmp_tkeep[*] cmp_tlast cmp_tvalid}]
set_input_delay {*}$core_outside -max 480 $cmp_inputs
set_input_delay {*}$core_outside -min 0 $cmp_inputs
set_output_delay {*}$core_outside -max 480 [get_ports cmp_tready]
set_output_delay {*}$core_outside -min 0 [get_ports cmp_tready]

# new-data stream
set new_inputs [get_ports {new_tdata[*] new_tkeep[*] new_tlast new_tvalid}]
set_input_delay {*}$core_outside -max 400 $new_inputs
set_input_delay {*}$core_outside -min 0 $new_inputs
set_output_delay {*}$core_outside -max 400 [get_ports new_tready]
set_output_delay {*}$core_outside -min 0 [get_ports new_tready]

# candidate link
set_input_delay {*}$core_outside -max 320 [get_ports cand_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cand_ready]
set cand_outputs [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$core_outside -max 320 $cand_outputs
set_output_delay {*}$core_outside -min 0 $cand_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chains 0 to 6 hold core_clk flops and chain 7 the apb_clk flops. The tester gets 40% of
# the core period on either side of every chain.
set scan_budget [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# register crossing
# The request, address and write data are held while the request passes a two-flop
# synchronizer, so their paths into core_clk are bounded to one core period, not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and read data are held the same way on their way back to apb_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so the crossing has no hold relation in either direction.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The same holds from core_clk to apb_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# asynchronous resets
# The reset ports have no budget. A zero delay on each reset's own clock gives them a start.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
# Both reset inputs enter two-flop synchronizers (core_rst_n in both domains), so their
# wires are bounded to one core period instead of timed to a clock edge.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# A reset edge is asynchronous to both clocks and has no hold relation.
set_false_path -hold -from $reset_inputs

# derates
# The SRAM views are typical only, so they take 10% either way instead of 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
