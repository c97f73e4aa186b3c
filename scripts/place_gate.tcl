# ==========================================================================
# place_gate.tcl : constraint, macro and supply gate after global placement
# ==========================================================================

# Runs inside the flow's environment (its make target 'run'), which gives
# the corners, Liberty lists and result folder.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures 0

proc item {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} { incr ::failures }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Every query in the mode files must find something. The getters are wrapped
# while the file is read, and restored afterwards.
set empty_queries {}
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach getter $getters {
  rename $getter ::unwrapped_$getter
  proc $getter {args} [string map [list GETTER $getter] {
    set found [::unwrapped_GETTER {*}$args]
    if {[llength $found] == 0} { lappend ::empty_queries "GETTER $args" }
    return $found
  }]
}
# The shift mode file is read first with its constraint commands idle, only
# for its queries, and the functional one is then read in full for the
# checks below.
set setters {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
  set_input_delay set_output_delay set_max_delay set_false_path}
foreach setter $setters {
  rename $setter ::idle_$setter
  proc $setter {args} {}
}
source [file dirname $::env(BOWHEAD_SDC)]/shift.sdc
foreach setter $setters {
  rename $setter ""
  rename ::idle_$setter $setter
}

source $::env(BOWHEAD_SDC)
foreach getter $getters {
  rename $getter ""
  rename ::unwrapped_$getter $getter
}
item [expr {[llength $empty_queries] == 0}] \
  "[llength $empty_queries] queries in the constraints match nothing[expr {[llength $empty_queries] ? ": [join $empty_queries {; }]" : ""}]"

estimate_parasitics -placement

# OpenSTA lists an endpoint whose only bound is a set_max_delay (the reset
# synchronizers' first stages) as unconstrained, so each listed endpoint is
# asked for a bounded setup path before it counts.
set report $::env(REPORTS_DIR)/ci_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set unconstrained {}
set bounded       {}
set findings      {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoint} $line]} {
    set listing 1
  } elseif {[regexp {^Warning:} $line]} {
    set listing 0
    lappend findings $line
  } elseif {[info exists listing] && $listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set paths [find_timing_paths -path_delay max -to [get_pins $name]]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  }
}
close $file
item [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained endpoints[expr {[llength $unconstrained] ? ": [lrange $unconstrained 0 4]" : ""}]"
puts "      [llength $bounded] endpoints bounded by set_max_delay alone: [join $bounded {, }]"
item [expr {[llength $findings] == 0}] "[llength $findings] other check_setup findings[expr {[llength $findings] ? ": [join $findings {; }]" : ""}]"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# 4 + N track banks, with N from the RTL
set top_rtl [open [file dirname [info script]]/../rtl/bowhead_pcr.sv]
if {![regexp {parameter\s+int\s+NEG_LANES\s*=\s*(\d+)} [read $top_rtl] -> lanes]} {
  error "place_gate: NEG_LANES not found in rtl/bowhead_pcr.sv"
}
close $top_rtl
item [expr {[llength $macros] == 4 + $lanes}] \
  "[llength $macros] macros, [expr {4 + $lanes}] track banks expected at N = $lanes"

set rows {}
foreach row [$block getRows] { lappend rows [$row getBBox] }

foreach inst $macros {
  set box  [$inst getBBox]
  set name [$inst getName]
  set problems {}
  if {![$inst isFixed]} { lappend problems "not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend problems "outside the core" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] &&
        [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} { lappend problems "overlaps [$other getName]" }
  }
  foreach row $rows {
    if {[$row xMin] < [$box xMax] && [$row xMax] > [$box xMin] &&
        [$row yMin] < [$box yMax] && [$row yMax] > [$box yMin]} { lappend problems "lies on a row"; break }
  }
  item [expr {[llength $problems] == 0}] "macro $name legal[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
item [expr {[llength $open_supply] == 0}] \
  "[llength $open_supply] supply pins off their net[expr {[llength $open_supply] ? ": [lrange $open_supply 0 4]" : ""}]"

# Standard cells are not legalised yet, so the grid is checked against the
# fixed cells: the banks, taps and pins.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  item $ok "supply grid $net connected[expr {$ok ? "" : ": $message"}]"
}

if {$failures} {
  puts "place_gate: $failures items failed"
  exit 1
}
puts "place_gate: all items passed"
