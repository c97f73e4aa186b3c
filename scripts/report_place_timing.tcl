# ==========================================================================
# report_place_timing.tcl : placed setup timing at SS, by unit and stage
# ==========================================================================

# Runs inside the flow's environment (its make target 'run')
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BOWHEAD_SDC)
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# --------------------------------------------------------------------------
# Totals
# --------------------------------------------------------------------------

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Worst paths in full
# --------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 \
  > $reports/place_worst_paths.rpt

# --------------------------------------------------------------------------
# Failing endpoints by register stage
# --------------------------------------------------------------------------

# A stage is a register name with its bit, lane and entry indices folded, so
# that the sixteen pair units and sixteen compare units each read as one.
proc stage_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[string first / $name] < 0} { return "port [regsub {\[\d+\]$} $name {}]" }
  set name [file dirname $name]
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]

set pairs [dict create]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set from  [stage_of [get_property $path_end startpoint]]
  set to    [stage_of [get_property $path_end endpoint]]
  set key   [list $from $to]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list $slack 0]
  }
  lassign [dict get $pairs $key] worst count
  dict set pairs $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}

set summary [open $reports/place_failing_stages.rpt w]
puts $summary [format "%-10s %-6s  %s" "worst_ps" "ends" "from -> to"]
foreach entry [lsort -real -index 1 [lmap {key value} $pairs { list $key [lindex $value 0] [lindex $value 1] }]] {
  lassign $entry key worst count
  puts $summary [format "%-10.1f %-6d  %s -> %s" $worst $count {*}$key]
}
close $summary
puts "report_place_timing: [llength $paths] failing endpoints, [dict size $pairs] stage pairs"
