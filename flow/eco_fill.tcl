# ==========================================================================
# eco_fill.tcl : frozen design's fill around an ECO's new cells
# ==========================================================================

# Runs in the flow's environment in place of its fill step. Every fill cell
# of the frozen design's final database comes back with its name and place
# unless a new cell of the ECO overlaps it, so that the fill changes only
# beside the new cells. The filler placement then fills what is left, with
# cell names of the ECO's own prefix.
if {![info exists ::env(ECO_FILL_FROM)] || ![file exists $::env(ECO_FILL_FROM)]} {
  error "eco_fill: ECO_FILL_FROM names no database"
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::eco_block [ord::get_db_block]
set ::eco_from [odb::dbDatabase_create]
odb::read_db $::eco_from $::env(ECO_FILL_FROM)
set ::eco_from_block [[$::eco_from getChip] getBlock]

# New cells: those that the frozen database does not have
set ::eco_new_boxes {}
foreach inst [$::eco_block getInsts] {
  if {[$::eco_from_block findInst [$inst getName]] eq "NULL"} {
    lappend ::eco_new_boxes [$inst getBBox]
  }
}
puts "eco_fill: [llength $::eco_new_boxes] cells are not in the frozen database"

set ::eco_fill_kept 0
set ::eco_fill_left 0
foreach fill [$::eco_from_block getInsts] {
  set master_name [[$fill getMaster] getName]
  if {![string match FILLER* $master_name] && ![string match DECAP* $master_name]} continue
  set box [$fill getBBox]
  set free 1
  foreach new $::eco_new_boxes {
    if {[$box xMin] < [$new xMax] && [$new xMin] < [$box xMax] && [$box yMin] < [$new yMax] && [$new yMin] < [$box yMax]} {
      set free 0
      break
    }
  }
  if {!$free} {
    incr ::eco_fill_left
    continue
  }
  set copy [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master_name] [$fill getName]]
  if {$copy eq "NULL"} { error "eco_fill: could not make [$fill getName]" }
  $copy setOrient [$fill getOrient]
  $copy setLocation {*}[$fill getLocation]
  $copy setPlacementStatus [$fill getPlacementStatus]
  incr ::eco_fill_kept
}
puts "eco_fill: $::eco_fill_kept fill cells kept, $::eco_fill_left under new cells left out"
odb::dbDatabase_destroy $::eco_from

filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
