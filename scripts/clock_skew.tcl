# ==========================================================================
# clock_skew.tcl : core clock skew on the routed database
# ==========================================================================

# One corner a session, named by CORNER (slow or fast). With several corners
# loaded, the fast view was seen to take slow delays, so the make target runs
# this once for each.
set project_dir [file normalize [file dirname [info script]]/..]
set limit_ps    80.0

proc fail {text} {
  puts "clock_skew: FAIL, $text"
  exit 1
}

set corner_tags {slow SS fast FF typical TT}
if {![info exists ::env(CORNER)] || ![dict exists $corner_tags $::env(CORNER)]} {
  fail "CORNER must be one of [dict keys $corner_tags]"
}
set corner     $::env(CORNER)
set corner_tag [dict get $corner_tags $corner]

if {[info exists ::env(ROUTED_ODB)]} {
  set database $::env(ROUTED_ODB)
} else {
  set database $::env(RESULTS_DIR)/6_final.odb
}
if {![file isfile $database]} { fail "no database at $database" }

# --------------------------------------------------------------------------
# Libraries, database and parasitics
# --------------------------------------------------------------------------

# Liberty for each flavour that the database holds, so that the figure still
# holds once the flow admits SLVT or RVT cells
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $database
set flavours {}
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} { dict set flavours ${tag}VT 1 }
}
odb::dbDatabase_destroy $scan_db

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach flavour [dict keys $flavours] {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

read_db $database
set block [ord::get_db_block]

set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { fail "the banks hang on the clock pin's own net, no tree is built" }
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} { fail "no SPEF at $::env(SPEF)" }
  set parasitics "SPEF $::env(SPEF)"
  read_spef $::env(SPEF)
} else {
  # Extraction needs detailed wires on every net
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} { fail "$unrouted nets have no detailed wires, give a routed database or a SPEF" }
  set parasitics "extraction rules rcx_patterns.rules"
  set spef_file [file join $::env(TMPDIR) clock_skew_[pid].spef]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
}

set ::clock_tree_built 1
source $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Trunk and root
# --------------------------------------------------------------------------

# The trunk runs from the clock pin through buffers of one load each, and the
# root is its last buffer, whose net fans out. The root must sit at the
# middle of the strip, within 5% of the core's width.
set trunk {}
set net   $clock_net
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
  lappend trunk [lindex $loads 0]
  set net [[[lindex $loads 0] findITerm Y] getNet]
}
if {![llength $trunk]} { fail "the clock pin drives no trunk buffer" }

set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set middle   [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root     [lindex $trunk end]
set root_x   [expr {([lindex [$root getLocation] 0] + [[$root getMaster] getWidth] / 2.0) / $dbu}]
set trunk_xs [lmap inst $trunk { format %.1f [expr {double([lindex [$inst getLocation] 0]) / $dbu}] }]
set root_off [expr {abs($root_x - $middle)}]

# --------------------------------------------------------------------------
# Latency of each register clock pin
# --------------------------------------------------------------------------

source $project_dir/flow/clock_latency.tcl

# Registers are keyed by instance, bank pins by pin
proc latencies {pins clock_name {key_of instance}} {
  set found {}
  foreach pin $pins {
    set latency [pin_latency $pin $clock_name]
    if {$latency eq ""} continue
    if {$key_of eq "instance"} {
      dict set found [get_full_name [get_cells -of_objects $pin]] $latency
    } else {
      dict set found [get_full_name $pin] $latency
    }
  }
  return $found
}

proc spread {found} {
  set values [dict values $found]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc report_set {label found} {
  lassign [spread $found] count low mean high skew
  puts [format "clock_skew: %-16s %5d pins  latency %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
    $label $count $low $high $mean $skew]
  return $skew
}

set register_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  lappend register_pins $pin
}

set bank_pins {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} { lappend bank_pins $pin }
  }
}

# Arrivals exist only once timing has been updated
report_worst_slack -max -digits 1

set registers [latencies $register_pins clk]
set banks     [latencies $bank_pins clk pin]
set axi       [latencies $register_pins axi_clk]

if {[dict size $registers] < 1000} { fail "only [dict size $registers] register clock pins reached by clk" }
if {[dict size $banks] != [llength $bank_pins] || ![llength $bank_pins]} {
  fail "clk reaches [dict size $banks] of [llength $bank_pins] bank clock pins"
}
if {![dict size $axi]} { fail "axi_clk reaches no register" }

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

puts "clock_skew: database $database"
puts "clock_skew: corner $corner ($corner_tag), parasitics from $parasitics"
puts [format "clock_skew: trunk buffers at x %s um, root %s at x %.1f um, %.1f um from the middle" \
  [join $trunk_xs {, }] [$root getName] $root_x $root_off]

set register_skew [report_set "clk registers" $registers]
set all_skew      [report_set "clk with banks" [dict merge $registers $banks]]
report_set "clk banks" $banks
report_set "axi_clk registers" $axi

set slew 0.0
foreach pin [concat $register_pins $bank_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "clock_skew: clock pin slew at most %.1f ps" $slew]

# Registers at the ports, against the mean of their clock
set clock_mean [lindex [spread $registers] 2]
set axi_mean   [lindex [spread $axi] 2]
puts [format "clock_skew: axi_clk mean minus clk mean %+.1f ps" [expr {$axi_mean - $clock_mean}]]

proc port_registers {label ports direction found mean} {
  if {$direction eq "input"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set offsets {}
  # Ports among the ends of the cone carry no register
  foreach pin $pins {
    foreach cell_object [get_cells -quiet -of_objects $pin] {
      set cell [get_full_name $cell_object]
      if {[dict exists $found $cell]} { dict set offsets $cell [expr {[dict get $found $cell] - $mean}] }
    }
  }
  if {![dict size $offsets]} {
    puts [format "clock_skew: port %-12s no registers" $label]
    return
  }
  lassign [spread $offsets] count low average high
  puts [format "clock_skew: port %-12s %5d registers, %+6.1f to %+6.1f ps from the mean, average %+6.1f ps" \
    $label $count $low $high $average]
}

port_registers track   track_*   input  $registers $clock_mean
port_registers cluster cluster_* input  $registers $clock_mean
port_registers photon  photon_*  output $registers $clock_mean
port_registers axi     s_axi_*   input  $axi       $axi_mean

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set failures {}
if {$root_off > 0.05 * [$core dx] / $dbu} {
  lappend failures [format "the root is %.1f um from the middle of the strip" $root_off]
}
if {max($register_skew, $all_skew) > $limit_ps} {
  lappend failures [format "skew above %.0f ps" $limit_ps]
}

set figures [format "%s skew %.1f ps with banks, %.1f ps without, limit %.0f ps" \
  $corner $all_skew $register_skew $limit_ps]
if {[llength $failures]} {
  puts "clock_skew: FAIL, $figures, [join $failures {, }]"
  exit 1
}
puts "clock_skew: PASS, $figures"
