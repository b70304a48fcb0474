# ============================================================================
# sukhona_zgw.toml
# Sign-off configuration of sukhona_zgw
# ============================================================================

include  = "signoff/sukhona_zgw.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/results/sky130hd/sukhona_zgw/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/sukhona_zgw/base/6_final.odb"
gds   = "build/flow/results/sky130hd/sukhona_zgw/base/6_final.gds"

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
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib  = { typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib  = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds"
lib  = { typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name   = ["*.u_sram/*"]
reason = "the kit's SRAM views limit every pin to 0.04 ns of slew, which no driver meets over a channel; the SDC's 1.0 ns holds them instead"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"
