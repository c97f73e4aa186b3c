# ==========================================================================
# eco_endpoints.tcl : timing of the paths an ECO changed
# ==========================================================================

# Runs in the flow's environment on the ECO's routed database before fill,
# with parasitics extracted from its wires, at the three corners of one
# mode (ECO_MODE). The worst paths through each net that the ECO changed
# are reported, and the session fails on hold or setup below 0.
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

# Paths through each changed data net, and for a clock leaf the paths into
# and out of the registers on it
set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle

proc worst {side scene args} {
  set result ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$result eq "" || $slack < $result} { set result $slack }
  }
  return $result
}

proc worse {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  return [expr {min($a, $b)}]
}

proc text {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

set report [open $::env(ECO_TIMING_REPORT) w]
puts $report [format "%-60s %-6s %-8s %9s %9s" "$mode mode net" kind corner "hold ps" "setup ps"]
set failures 0
set timed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet ${name}_out] }
  if {$net eq "NULL"} { error "eco_endpoints: no net $name" }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne "" &&
        [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  foreach scene $scenes {
    if {[llength $sinks]} {
      set kind clock
      set hold ""
      set setup ""
      foreach inst $sinks {
        set clock_pin [sta::find_pin "[$inst getName]/CLK"]
        foreach pin_name {D SI} {
          set pin [sta::find_pin "[$inst getName]/$pin_name"]
          if {$pin eq "NULL" || $pin eq ""} continue
          set hold  [worse $hold [worst min $scene -to $pin]]
          set setup [worse $setup [worst max $scene -to $pin]]
        }
        set hold  [worse $hold [worst min $scene -from $clock_pin]]
        set setup [worse $setup [worst max $scene -from $clock_pin]]
      }
    } else {
      set kind data
      set sta_net [sta::find_net [$net getName]]
      set hold  [worst min $scene -through $sta_net]
      set setup [worst max $scene -through $sta_net]
    }
    puts $report [format "%-60s %-6s %-8s %9s %9s" $name $kind $scene [text $hold] [text $setup]]
    if {($hold ne "" && $hold < 0) || ($setup ne "" && $setup < 0)} { incr failures }
    if {$hold ne "" || $setup ne ""} { incr timed }
  }
}
close $report
puts [exec cat $::env(ECO_TIMING_REPORT)]
if {$timed == 0} { error "eco_endpoints: no path through the changed nets is timed" }
if {$failures} { error "eco_endpoints: $failures net and corner pairs below 0 in $mode mode" }
puts "eco_endpoints: paths through [llength $names] changed nets meet hold and setup at the three corners in $mode mode"
