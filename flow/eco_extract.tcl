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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_route_before_eco.spef
