# ============================================================================
# pdn.tcl
# Power grid with met1 rails, met4 and met5 straps
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}     -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# met5 straps are the block's supply pins and run to the die edge, where the
# SoC grid on met5 meets them. Pitches are whole numbers of tracks (met4
# 0.92 um, met5 3.40 um).
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.60 -offset 13.80
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 54.40 -offset 13.60 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------- SRAM grids
# Each SRAM has vccd1 and vssd1 rings with met4 sides. The core met5 straps
# cross them and drop vias onto those sides.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
