# ==========================================================================
# eco_route.tcl : detailed routing, fill and supply connection after repair
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') on the database
# that flow/eco_timing.tcl wrote, 5_4_eco_placed.odb, or on the retry
# database that an earlier attempt of this script left, 5_4_eco_retry.odb
# (ECO_ATTEMPT above 1). The result replaces 5_route.odb.
#
# A pin left without an access point stops the router (DRT-1231), also on
# nets that the repair did not touch; flow/route_retry.tcl then writes the
# retry database for the next attempt.
source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/route_retry.tcl

set results $::env(RESULTS_DIR)
set attempt $::env(ECO_ATTEMPT)
set retry_db $results/5_4_eco_retry.odb

if {$attempt == 1} {
  file delete -force $retry_db
  read_db $results/5_4_eco_placed.odb
} else {
  if {![file exists $retry_db]} { error "eco_route: attempt $attempt has no retry database" }
  read_db $retry_db
  file delete -force $retry_db
}
set block [ord::get_db_block]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

set route_log $::env(LOG_DIR)/5_4_eco_route_detail_$attempt.log
route_or_retry eco_route [concat -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 $route_args] \
  $route_log $retry_db

# Markers go to sign-off's routing check; the count is given here
set markers 0
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $report
puts "eco_route: $markers markers left by the router"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/5_4_eco.odb
file copy -force $results/5_4_eco.odb $results/5_route.odb
