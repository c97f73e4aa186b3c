# ==========================================================================
# eco_endpoints.tcl : timing of the pins an ECO gave new paths
# ==========================================================================

# Runs in the flow's environment on the ECO's routed database before fill,
# with parasitics extracted from its wires, at the three corners of one
# mode (ECO_MODE). Every data and scan input whose net the ECO changed is
# reported, and the session fails on hold or setup below 0 at any of them.
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_ROUTED_ODB ECO_NETS ECO_MODE ECO_TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_endpoints: $name is not set" }
}
set mode $::env(ECO_MODE)

set scenes {slow typical fast}
define_corners {*}$scenes
foreach {scene files} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                            fast $::env(BC_NLDM_LIB_FILES)] {
  foreach lib [concat $files $::env(ADDITIONAL_LIBS)] { read_liberty -corner $scene $lib }
}
read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

# Extraction as in flow/eco_extract.tcl
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
}
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
  [[ord::get_db_tech] findLayer $name] setResistance [expr {$kohm * 1000.0}]
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_TIMING_REPORT)].spef
write_spef $spef
foreach scene $scenes { read_spef -corner $scene $spef }

set ::clock_tree_built 1
source [file join [file dirname $::env(BOWHEAD_SDC)] $mode.sdc]
set_propagated_clock [all_clocks]

# Loads on the changed nets, clock pins aside
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set pins {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet ${name}_out] }
  if {$net eq "NULL"} { error "eco_endpoints: no net $name" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} continue
    if {[[$iterm getMTerm] getName] in {CLK SE}} continue
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}

# Worst slack of the paths to one pin at one corner, in ps, or "" where no
# path is timed
proc scene_slack {pin side scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to $pin -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set report [open $::env(ECO_TIMING_REPORT) w]
puts $report [format "%-70s %-8s %9s %9s" "$mode mode pin" corner "hold ps" "setup ps"]
set failures 0
foreach pin $pins {
  foreach scene $scenes {
    set hold  [scene_slack $pin min $scene]
    set setup [scene_slack $pin max $scene]
    puts $report [format "%-70s %-8s %9s %9s" [get_full_name $pin] $scene \
      [expr {$hold eq "" ? "none" : [format %.1f $hold]}] [expr {$setup eq "" ? "none" : [format %.1f $setup]}]]
    if {($hold ne "" && $hold < 0) || ($setup ne "" && $setup < 0)} { incr failures }
  }
}
close $report
puts [exec cat $::env(ECO_TIMING_REPORT)]
if {[llength $pins] == 0} { error "eco_endpoints: no register input on the changed nets" }
if {$failures} { error "eco_endpoints: $failures pin and corner pairs below 0 in $mode mode" }
puts "eco_endpoints: [llength $pins] pins meet hold and setup at the three corners in $mode mode"
