# ============================================================================
# grt_antennas.tcl
# Placement and antenna check after global routing
# ============================================================================

# No antenna repair here. In run R11 the incremental route after the
# first round of repair_antennas stopped with GRT-0232 (3,974 diodes for
# 1,853 violations), with five rounds and with one, and also with the edge
# rows blocked during the diodes' legalisation. The rounds that follow
# detailed routing repair the antennas instead.
foreach blockage $::edge_blockages { odb::dbBlockage_destroy $blockage }
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
