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
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $view_corner]} {
  error "write_views: no corner tag for '$view_corner'"
}
set tag [dict get $corner_tags $view_corner]
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file  $::env(RESULTS_DIR)/6_final.odb
set spef_file $::env(RESULTS_DIR)/6_final.spef
set views_dir $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
set sdc_file  $views_dir/sdc/func.sdc

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file isfile $file]} { error "write_views: no $file" }
}

read_db $odb_file

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

# The kit has one extraction model, so every corner's SPEF is the flow's
# extraction of the final database
read_spef -corner $view_corner $spef_file
file copy -force $spef_file $views_dir/${design}_$tag.spef

# The hand-off SDC has no driving cells. write_timing_model counts a port's
# driving cell into every arc (25 ps on the clock port), which hides hold
# at the top level.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The model carries the tree's latency, and the top adds its own source
# latency
set_clock_latency -source 0 [all_clocks]

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

# The model is written before any timing report. Where the session had
# already timed the block, the model's clock-to-output took the derates and
# its input arcs did not (run 021), and after the model the block's own
# slack reads wrong (52 ps at TT).
write_timing_model -scene $view_corner -library_name ${design}_$tag -cell_name $design \
  $views_dir/${design}_$tag.lib

# --------------------------------------------------------------------------
# Abstract and netlists
# --------------------------------------------------------------------------

# These do not depend on the corner and are written in the first session
set written [list ${design}_$tag.lib ${design}_$tag.spef]
if {![file exists $views_dir/$design.lef]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # The bloated obstructions also cover M8 and M9, where the supply pins
  # lie, and would keep the top level's grid from them. Only M1 to M7 and
  # the implant layers stay obstructed.
  set channel [open $views_dir/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set in_obstruction 0
  set dropping 0
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer in {M8 M9}}]
      incr dropped $dropping
    }
    if {$in_obstruction && $dropping} continue
    lappend kept $line
  }
  if {$dropped != 2} { error "write_views: expected M8 and M9 obstructions in $design.lef, found $dropped" }
  set channel [open $views_dir/$design.lef w]
  puts -nonewline $channel [join $kept \n]
  close $channel

  write_verilog -remove_cells [find_physical_only_masters] $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
  lappend written $design.lef $design.v ${design}_physical.v
}

foreach view $written {
  if {![file exists $views_dir/$view] || [file size $views_dir/$view] == 0} {
    error "write_views: $view was not written"
  }
}
