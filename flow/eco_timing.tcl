# ==========================================================================
# eco_timing.tcl : timing repair on the routed database
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') on the routed
# database, which the Makefile keeps as 5_3_route_before_eco.odb. The last
# setup and hold misses are repaired on extracted parasitics, the touched
# nets are routed again, and the result replaces 5_route.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_3_route_before_eco.odb
read_sdc $results/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# A net named like a cell would not map back from the SPEF
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit has one extraction model, read for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_3_route_before_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_route_before_eco.spef
}

puts "eco_timing: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Cells are compared by place, width and connections before and after, so
# that only the nets of new, wider, moved or rewired cells lose their wires
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getWidth] $pins]
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}

# Setup is repaired by flavour swaps and sizing alone, which keep every
# connection. Buffering on this database stopped the tool with a
# segmentation fault (run 009). Incremental global routing is opened first,
# since without it the router's callback on a swapped cell crashes as well.
remove_fillers
global_route -start_incremental
repair_timing -setup -sequence {vt_swap sizeup} -skip_pin_swap -setup_margin 0 -repair_tns 100

puts "eco_timing: after the flavour swaps"
report_worst_slack -max

# Hold buffers are the only new cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

set touched_nets {}
set touched_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr touched_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] $net
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco_timing: $touched_cells cells new or moved, [dict size $touched_nets] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# --------------------------------------------------------------------------
# Routing and fill
# --------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "eco_timing: nets left unrouted"
}

orfs_write_db $results/5_4_eco.odb
file copy -force $results/5_4_eco.odb $results/5_route.odb

# --------------------------------------------------------------------------
# Figures after
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_4_eco.spef
}
puts "eco_timing: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
