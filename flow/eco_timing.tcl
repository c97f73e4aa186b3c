# ==========================================================================
# eco_timing.tcl : timing repair on the routed database
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') on the routed
# database, which the Makefile keeps as 5_3_route_before_eco.odb. The last
# setup misses are repaired on extracted parasitics, and the result replaces
# 5_route.odb.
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

# Parasitics come from flow/eco_extract.tcl, with the kit's one extraction
# model read for every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_route_before_eco.spef
}

puts "eco_timing: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Flavour swaps
# --------------------------------------------------------------------------

# Each LVT cell on a failing setup path at the slow corner takes its SLVT
# twin, which has the same footprint and pins, so no cell moves and no wire
# changes. Resizer moves here needed routing again: buffering stopped
# OpenROAD with a segmentation fault, and the detailed routing after sizing
# restarted from 785,000 markers (run 009).
set db [ord::get_db]
for {set round 1} {$round <= 6} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} continue
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
      if {[string match *DFF* $name] || [string match ICG* $name] || [string match SDF* $name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "eco_timing: round $round, $swapped cells swapped to SLVT"
  if {$swapped == 0} break
}

puts "eco_timing: after the flavour swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

# Fillers follow the flavour of their neighbours
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/5_4_eco.odb
file copy -force $results/5_4_eco.odb $results/5_route.odb
