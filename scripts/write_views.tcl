# ==========================================================================
# write_views.tcl : abstract, timing model and parasitics of one corner
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') with CORNERS set
# to the one corner whose views are written. With several corners loaded,
# the fast model took the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
  error "write_views: CORNERS must name one corner, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file  [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set views_dir $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
file mkdir $views_dir

read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The clock tree exists from the clock tree stage on
if {![regexp {^(\d)_} [file tail $odb_file] -> stage]} {
  error "write_views: [file tail $odb_file] is no stage database of the flow"
}
set ::clock_tree_built [expr {$stage >= 4}]

# write_timing_model counts a port's driving cell into every arc (25 ps on
# the clock port), which hides hold at the top. The mode file is read with
# set_driving_cell ignored, so that the top's own drivers apply.
rename ::set_driving_cell ::set_driving_cell_kept
proc ::set_driving_cell {args} {}
source $::env(BOWHEAD_SDC)
rename ::set_driving_cell {}
rename ::set_driving_cell_kept ::set_driving_cell

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit has one extraction model, so every corner's SPEF is the flow's
# extraction of the final database.
set spef_file [file rootname $odb_file].spef
if {[file exists $spef_file]} {
  read_spef -corner $view_corner $spef_file
  file copy -force $spef_file $views_dir/${design}_$view_corner.spef
} elseif {$stage >= 5} {
  error "write_views: no $spef_file beside the routed database"
} else {
  estimate_parasitics -placement
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# The model carries the tree's latency, and the top adds its own source
# latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner -library_name ${design}_$view_corner -cell_name $design \
  $views_dir/${design}_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

foreach view [list ${design}_$view_corner.lib $design.lef] {
  if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
    error "write_views: $view was not written"
  }
}
