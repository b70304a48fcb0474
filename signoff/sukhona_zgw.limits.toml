# sukhona_zgw limits, from the specification

kind = "block"
kit  = "sky130hd"

# Ceiling: twice the planned 39,000 placed cells
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Functional clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["can_clk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["can_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name           = ["hclk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

# Virtual or other clocks
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.8]

# Switch-core ingress and Ethernet egress
[[timing.port]]
name      = ["sw_in_*", "eth_bb_*", "eth_loc_*"]
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]

# CAN-FD streams
[[timing.port]]
name      = ["can_in_*", "can_out_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# AHB-Lite
[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port in scan shift, 40% of the shift period
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drive and load at every port
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0

# Sustained throughput, from the workload run
[[goal]]
figure = "bench_sw_in_words_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_eth_bb_words_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_eth_loc_words_per_cycle"
min    = 1.0

# Verify decision, from the uncontended latency run
[[goal]]
figure = "bench_verify_latency_cycles"
max    = 16

# Outline: 3:2 at 46% utilization of the trial netlist's placed cells,
# taps and macros (3.086 mm2), with the 12.4 um core margin
[[goal]]
figure = "die_area_um2"
max    = 6841000
