# ============================================================================
# sukhona_zgw.toml
# Sign-off configuration of sukhona_zgw
# ============================================================================

include  = "signoff/sukhona_zgw.limits.toml"
design   = "design.json"
patience = 3

# A run on an earlier database: -D stage=3_place
[vars]
stage = "6_final"

# Synthesis and placement write build/flow, the clock tree and routing
# build/pnr.
[files]
synth = "build/flow/results/sky130hd/sukhona_zgw/base/1_2_yosys.v"
odb   = "build/pnr/results/sky130hd/sukhona_zgw/base/$stage.odb"
gds   = "build/pnr/results/sky130hd/sukhona_zgw/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/sukhona_zgw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/sukhona_zgw_shift.sdc"]

# ---------------------------------------------------------------- SRAM macros
# Run-time copies made by flow/flow.mk: antenna gate areas in the LEF, the
# 0.04 ns pin slew limit out of the Liberty.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds"
lib   = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name   = ["*.u_sram/*"]
reason = "the kit's SRAM views limit every pin to 0.04 ns of slew, which no driver meets over a channel, so the SDC's 1.0 ns holds them instead"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# ---------------------------------------------------------------- crossings
# CAN-FD FIFOs: Gray pointers and the reset handshake through two-flop
# synchronisers, words held in storage written in the writer's domain.
# The reader's reset request also leaves the FIFO as rd_resetting (commit
# 82bff47), and synthesis keeps the one flop under that name; from
# can_out_fifo it also reaches the core clock's wake synchroniser.
[[crossing]]
scheme = "synchroniser"
from   = ["u_can_in_fifo.wr_gray", "u_can_in_fifo.rd_gray",
          "u_can_in_fifo.wr_request", "u_can_in_fifo.rd_resetting",
          "u_can_in_fifo.wr_acknowledge", "u_can_in_fifo.rd_acknowledge",
          "u_can_out_fifo.wr_gray", "u_can_out_fifo.rd_gray",
          "u_can_out_fifo.wr_request", "u_can_out_fifo.rd_resetting",
          "u_can_out_fifo.wr_acknowledge", "u_can_out_fifo.rd_acknowledge"]
reason = "Gray pointers change one bit at a time, and request and acknowledge are levels held until seen"

[[crossing]]
scheme = "qualified"
from   = ["u_can_in_fifo.storage", "u_can_out_fifo.storage"]
reason = "a word is read only after the Gray write pointer that covers it has passed the reader's synchroniser"

# A core reset clears the CAN-FD side's port-facing flops at once: the
# ingress FIFO's write ready and its early request synchroniser, the egress
# FIFO's read valid and its early request synchroniser, and the can_out port
# register. A CAN-FD reset clears no core-domain flop; the core side sees it
# through the handshake synchronisers alone.
[[crossing]]
scheme = "other"
from   = ["u_core_reset.u_sync.q"]
to     = ["u_can_in_fifo.wr_ready", "u_can_out_fifo.rd_valid",
          "u_can_in_fifo.g_wr_peer_clear.u_rd_request_early_at_wr.first_stage",
          "u_can_in_fifo.g_wr_peer_clear.u_rd_request_early_at_wr.q",
          "u_can_out_fifo.g_rd_peer_clear.u_wr_request_early_at_rd.first_stage",
          "u_can_out_fifo.g_rd_peer_clear.u_wr_request_early_at_rd.q",
          "u_can_out_port.out_valid", "u_can_out_port.out_data"]
reason = "assertion is asynchronous on purpose, so can_in_ready and can_out_valid are 0 from the first moment of a core reset; the CAN-FD side's pointers and storage that the cleared ready or valid may upset are cleared by the reset handshake before the core side reads them again, and at the release each cleared flop takes 0 while the early copy of the request still reads 1 for two cycles"

# The initialisation sweep holds the CAN-FD writer not ready.
[[crossing]]
scheme = "synchroniser"
from   = ["u_init_sweep.init_active"]
reason = "a level that lasts 1,024 core cycles"

# AHB bridge: one request at a time by toggles, fields held while it crosses.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_toggle", "u_regfile.resp_toggle", "u_core_reset.u_sync.q"]
reason = "request and response toggles, and the core reset state seen from hclk, are levels"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_tag", "u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata",
          "u_regfile.resp_rdata", "u_regfile.resp_error"]
reason = "held from the toggle that announces them until the next request"

# Reset synchronisers. In shift mode test_mode selects the pins, which the
# tester holds high, so each pin then drives its domain directly.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "can_rst_n"]
modes  = ["func"]
reason = "each pin is released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "can_rst_n"]
modes  = ["shift"]
reason = "the synchroniser is bypassed while test_mode is 1 and the tester holds the reset inactive"

# ---------------------------------------------------------------- registers
# The CAN-FD end queue's stream bit is written 1 in every entry, so
# synthesis ties it to 1 and no flop holds it.
[[retimed]]
registers = ["u_context.queue_body[50]", "u_context.queue_body[120]",
             "u_context.queue_body[190]", "u_context.queue_body[260]"]
reason    = "the stream bit of every CAN-FD end-queue entry is only ever written 1, so synthesis replaces its flops by a constant"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ (10) and SEQ (11) are both transfers and IDLE (00) and BUSY (01) are not, so the slave reads htrans[1] only"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ---------------------------------------------------------------- faults
# The testbench fault cases of tests/cases/bench_faults, each of which
# makes bench runs fail (tests/cases/bench_faults/README.rst). Each one
# copies the project and runs the whole bench, about five minutes at -j 2,
# so they run with --release only.
[[fault]]
patch   = "tests/cases/bench_faults/aged_counted_twice.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/ahb_id_no_wait.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/bus_limit_modulo.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/counter_wrap.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/crc16_byte_order.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/egress_start_late.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/ethernet_two_pdus.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/ring_drop_kept.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/ring_hold_index.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/slot_lookup_open.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/slot_other_stream_prior.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/slot_own_fresh_open.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/slot_release_map_kept.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/slot_reuse_stale_map.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/statistics_saturate.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/timeout_early.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/verify_busy_drop.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/word_map_bit.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/ahb_toggle_with_fields.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/can_queue_kept_in_reset.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/cdc_ready_cleared_by_peer.patch"
fails   = "bench"
release = true

[[fault]]
patch   = "tests/cases/bench_faults/route_write_over_read.patch"
fails   = "bench"
release = true
