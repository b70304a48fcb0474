# ============================================================================
# sukhona_zgw_shift.sdc
# Scan shift mode constraints of sukhona_zgw
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name can_clk  -period 50.0 [get_ports can_clk]
create_clock -name hclk     -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.80 [get_clocks can_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk can_clk hclk}]

# ---------------------------------------------------------------- mode
# Shift: every flop takes SCD, every clock gate passes its clock and every
# reset pin drives its domain directly, bypassing its synchroniser.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM pins are held to this limit in place of their own 0.04 ns.
set_max_transition 1.0 [current_design]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------- port budgets
# Every port has 20 ns outside (40% of the shift period) on the clock of its
# interface or chain.
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set core_in   [get_ports {sw_in_valid sw_in_data[*] sw_in_sop sw_in_eop sw_in_bytes[*]
                          sw_in_pdu[*] sw_in_offset[*] sw_in_last eth_bb_ready eth_loc_ready
                          test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                          scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out  [get_ports {sw_in_ready
                          eth_bb_valid eth_bb_data[*] eth_bb_sop eth_bb_eop eth_bb_bytes[*] eth_bb_pdu[*]
                          eth_loc_valid eth_loc_data[*] eth_loc_sop eth_loc_eop eth_loc_bytes[*] eth_loc_pdu[*]
                          scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                          scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 20.0 $core_in
set_input_delay  {*}$core_edge -min  0.0 $core_in
set_output_delay {*}$core_edge -max 20.0 $core_out
set_output_delay {*}$core_edge -min  0.0 $core_out

set can_edge  [at_mean_arrival can_clk]
set can_in    [get_ports {can_in_valid can_in_data[*] can_in_sop can_in_eop can_in_bytes[*]
                          can_in_pdu[*] can_in_offset[*] can_in_last can_out_ready scan_in[8]}]
set can_out   [get_ports {can_in_ready
                          can_out_valid can_out_data[*] can_out_sop can_out_eop can_out_bytes[*] can_out_pdu[*]
                          scan_out[8]}]
set_input_delay  {*}$can_edge -max 20.0 $can_in
set_input_delay  {*}$can_edge -min  0.0 $can_in
set_output_delay {*}$can_edge -max 20.0 $can_out
set_output_delay {*}$can_edge -min  0.0 $can_out

set ahb_edge  [at_mean_arrival hclk]
set ahb_in    [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn scan_in[9]}]
set ahb_out   [get_ports {hrdata[*] hreadyout hresp scan_out[9]}]
set_input_delay  {*}$ahb_edge -max 20.0 $ahb_in
set_input_delay  {*}$ahb_edge -min  0.0 $ahb_in
set_output_delay {*}$ahb_edge -max 20.0 $ahb_out
set_output_delay {*}$ahb_edge -min  0.0 $ahb_out

# ---------------------------------------------------------------- resets
# With the synchronisers bypassed, core_rst_n and can_rst_n reach every flop
# of their domains. The tester holds them high through the shift, so they
# are bounded as asynchronous inputs by the 30 ns left inside the period
# after the 20 ns outside. hresetn is timed with the AHB inputs above.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {core_rst_n can_rst_n}]
# The release is asynchronous to every clock, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n can_rst_n}]

# ---------------------------------------------------------------- crossings
# A chain never crosses, but the scan flops' D arcs stay live under case
# analysis, so the functional crossings are timed here too and keep their
# func bound (10 ns).
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks can_clk]  -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks can_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks can_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks can_clk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
