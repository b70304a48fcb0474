# ============================================================================
# sukhona_zgw_func.sdc
# Functional mode constraints of sukhona_zgw
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 12.8 [get_ports core_clk]
create_clock -name can_clk  -period 25.0 [get_ports can_clk]
create_clock -name hclk     -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.80 [get_clocks can_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk can_clk hclk}]

# ---------------------------------------------------------------- mode
# Functional mode: the scan muxes pass D, every clock gate obeys its enable
# and every reset synchroniser drives its domain.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl

# core_clk: switch-core ingress and Ethernet egress, 5.8 ns outside
set core_edge  [at_mean_arrival core_clk]
set core_in    [get_ports {sw_in_valid sw_in_data[*] sw_in_sop sw_in_eop sw_in_bytes[*]
                           sw_in_pdu[*] sw_in_offset[*] sw_in_last eth_bb_ready eth_loc_ready}]
set core_out   [get_ports {sw_in_ready
                           eth_bb_valid eth_bb_data[*] eth_bb_sop eth_bb_eop eth_bb_bytes[*] eth_bb_pdu[*]
                           eth_loc_valid eth_loc_data[*] eth_loc_sop eth_loc_eop eth_loc_bytes[*] eth_loc_pdu[*]}]
set_input_delay  {*}$core_edge -max 5.8 $core_in
set_input_delay  {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max 5.8 $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

# can_clk: CAN-FD segment streams, 10 ns outside
set can_edge   [at_mean_arrival can_clk]
set can_in     [get_ports {can_in_valid can_in_data[*] can_in_sop can_in_eop can_in_bytes[*]
                           can_in_pdu[*] can_in_offset[*] can_in_last can_out_ready}]
set can_out    [get_ports {can_in_ready
                           can_out_valid can_out_data[*] can_out_sop can_out_eop can_out_bytes[*] can_out_pdu[*]}]
set_input_delay  {*}$can_edge -max 10.0 $can_in
set_input_delay  {*}$can_edge -min  0.0 $can_in
set_output_delay {*}$can_edge -max 10.0 $can_out
set_output_delay {*}$can_edge -min  0.0 $can_out

# hclk: AHB-Lite slave, 9 ns outside. The fabric releases hresetn
# synchronously to hclk, as AHB-Lite requires, so it is timed as an input.
set ahb_edge   [at_mean_arrival hclk]
set ahb_in     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn}]
set ahb_out    [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$ahb_edge -max 9.0 $ahb_in
set_input_delay  {*}$ahb_edge -min 0.0 $ahb_in
set_output_delay {*}$ahb_edge -max 9.0 $ahb_out
set_output_delay {*}$ahb_edge -min 0.0 $ahb_out

# ---------------------------------------------------------------- scan ports
# The scan ports carry no data in this mode and have no port budget, but
# the scan flops' SCD arcs stay live under case analysis. Their paths keep
# the 30 ns that shift mode leaves inside the port (50 ns less 20 ns
# outside). Hold is checked in shift mode, where it matters.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 30.0 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to   [get_ports scan_out*]

# ---------------------------------------------------------------- resets
# core_rst_n and can_rst_n reach only the two flops of their own
# synchronisers, which resolve the release. The bound is one period of that
# clock, so every first stage that takes the pin sees the release in the
# same cycle.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports can_rst_n]
# The release is asynchronous to every clock, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n can_rst_n}]

# ---------------------------------------------------------------- crossings
# core_clk with can_clk (CAN-FD FIFOs) and with hclk (AHB bridge). Every
# crossing is bounded by 10 ns. A Gray pointer must settle within the
# shorter period of its pair (12.8 ns), so that a synchroniser samples at
# most one changing bit, and the held words behind a toggle or a pointer
# must arrive before that toggle has passed two synchroniser stages (25.6 ns
# at least). 10 ns meets the tighter of these and leaves 2.8 ns for the
# tree skew between the two clocks, which -ignore_clock_latency leaves out.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks can_clk]  -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks can_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks can_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks can_clk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
