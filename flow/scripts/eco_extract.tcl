# ============================================================================
# eco_extract.tcl
# Extraction of the routed database at each corner for the routed repair
# ============================================================================
#
# Input:  5_3_fillcell.odb
# Output: 5_4_eco_before_slow.spef, _typ.spef and _fast.spef in the results
#         folder, which eco.tcl reads in a session of its own. The database
#         is not written.
#
# OpenRCX once for each corner with the kit's rules for it (max, nom, min)
# and the cut resistances of the kit's technology LEF, as sign-off
# extracts. Until R20 one extraction with the platform's rules served every
# corner: on R20's final database sign-off's slow-corner SPEF held 5.65%
# more capacitance (1,766.3 against 1,671.8 pF over the 121,218 nets), and
# sign-off read 301 setup misses where the repair had left one.

source $::env(SCRIPTS_DIR)/load.tcl

set eco_in   $::env(RESULTS_DIR)/5_3_fillcell.odb
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set eco_corners {slow typ fast}

set ::env(CORNERS) $eco_corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $eco_in
source $::env(PLATFORM_DIR)/setRC.tcl

set eco_kit_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set eco_rules [dict create slow $eco_kit_rules.max.calibre typ $eco_kit_rules.nom.calibre \
  fast $eco_kit_rules.min.calibre]
set eco_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set eco_cuts [dict create]
set lef [open $eco_tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set eco_cuts $layer $ohms
  }
}
close $lef
if {[dict size $eco_cuts] < 5} { error "eco_extract: [dict size $eco_cuts] cut resistances in $eco_tech_lef" }
dict for {layer ohms} $eco_cuts {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} { error "eco_extract: no layer $layer" }
  $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach corner $eco_corners {
  set rules [dict get $eco_rules $corner]
  if {![file exists $rules]} { error "eco_extract: no extraction rules $rules" }
  set spef [file rootname $eco_spef]_$corner.spef
  log_cmd extract_parasitics -ext_model_file $rules
  log_cmd write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} { error "eco_extract: no SPEF written to $spef" }
}
