# ============================================================================
# spef.tcl
# Extracted parasitics of the final database, one corner
# ============================================================================

set odb       $::env(VIEWS_ODB)
set rules     $::env(VIEWS_RULES)
set spef      $::env(VIEWS_SPEF)
set tech_lef  $::env(VIEWS_TECH_LEF)

read_db $odb

# Cut resistances are taken from the kit's technology LEF, in place of the
# database's, so that each corner matches sign-off's own extraction.
set lef [open $tech_lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut $layer $ohms ohm"
  }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
