# ============================================================================
# liberty.tcl
# Timing model of the block at one corner
# ============================================================================

# Only this corner is loaded. With several, write_timing_model gave the
# fast view the slow corner's clock-to-output delays.
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name sukhona_zgw_$corner -cell_name sukhona_zgw $::env(VIEWS_LIBERTY)
