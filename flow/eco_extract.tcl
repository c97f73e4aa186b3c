# ==========================================================================
# eco_extract.tcl : parasitics of the routed database for its repair
# ==========================================================================

# extract_parasitics drops the router's patches from the database it runs
# on, so the repair reads parasitics from this session's SPEF and never
# extracts in its own.
source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_3_route_before_eco.odb
set block [ord::get_db_block]

# A net named like a cell would not map back from the SPEF
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
}

# The technology LEF gives the cuts no resistance. The platform's figures
# (setRC.tcl, in kOhm a cut) go to the cut layers, in Ohm, so that the
# extraction counts them.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "eco_extract: no cut layer $name in the technology" }
  $layer setResistance [expr {$kohm * 1000.0}]
  incr cuts
}
close $rc
if {$cuts == 0} { error "eco_extract: no cut resistance found in $::env(PLATFORM_DIR)/setRC.tcl" }
puts "eco_extract: resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_route_before_eco.spef
