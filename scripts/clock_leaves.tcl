# ==========================================================================
# clock_leaves.tcl : clock leaves and latencies on global routes (report)
# ==========================================================================

# A diagnosis report, no check. Reads a database with global routes (or
# routes it again where the routes are missing) at one corner and prints the
# slowest clock leaf nets by register clock-pin slew, the count of register
# clock pins over 60 ps, the clk latency range with a histogram, and the
# leaf nets at both ends of it.
#
#   FLOW_HOME=/opt/orfs/flow ODB=build/flow/results/asap7/bowhead_pcr/base/5_1_grt.odb \
#     LIBC=SS openroad -no_init -no_splash -exit scripts/clock_leaves.tcl
#
# LIBC is the Liberty corner tag: SS, TT or FF.
foreach name {FLOW_HOME ODB LIBC} {
  if {![info exists ::env($name)]} { puts "clock_leaves: $name is not set"; exit 1 }
}
set project_dir [file normalize [file dirname [info script]]/..]
set p $::env(FLOW_HOME)/platforms/asap7
foreach f [lsort [glob $p/lib/NLDM/asap7sc7p5t_*_LVT_$::env(LIBC)_nldm_2*.lib* $p/lib/NLDM/asap7sc7p5t_*_SLVT_$::env(LIBC)_nldm_2*.lib*]] { read_liberty $f }
read_liberty $p/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ODB)
set ::clock_tree_built 1
source $project_dir/constraints/func.sdc
source $p/setRC.tcl
set_propagated_clock [all_clocks]
if {[catch {estimate_parasitics -global_routing} msg]} {
  puts "no routes in the database ($msg), routing again"
  source $project_dir/flow/grt_layers.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set over 0
foreach pin [all_registers -clock_pins] {
  set s [get_property $pin slew_max]
  if {$s > 60.0} { incr over }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0; set n 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal] || ![regexp {^(DFF|SDF)} [[[$it getInst] getMaster] getName]]} continue
    incr n
    set s [get_property [sta::find_pin "[[$it getInst] getName]/[[$it getMTerm] getName]"] slew_max]
    if {$s > $worst} { set worst $s }
  }
  if {$n} { lappend rows [list $worst $n [$net getName]] }
}
foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 15] { puts [format "LG %6.1f sinks %3d %s" {*}$r] }
puts "LG leaves [llength $rows], register clock pins over 60 ps at $::env(LIBC): $over"
source $project_dir/flow/clock_latency.tcl
report_worst_slack -max
set lat {}
foreach pin [all_registers -clock_pins] {
  set a [pin_latency $pin clk]
  if {$a ne ""} { lappend lat [list $a [get_full_name $pin]] }
}
set lat [lsort -real -index 0 $lat]
puts "LG clk latency at $::env(LIBC) [lindex $lat 0] to [lindex $lat end], skew [expr {[lindex $lat end 0] - [lindex $lat 0 0]}]"
# histogram and the leaf nets of the extremes
set vals [lmap e $lat {lindex $e 0}]
set lo [lindex $vals 0]
foreach step {5 10 20 30 40 60 80 100} {
  set a 0; set b 0
  foreach v $vals { if {$v < $lo + $step} { incr a } ; if {$v > [lindex $vals end] - $step} { incr b } }
  puts "LH within $step ps of earliest: $a   of latest: $b"
}
proc leaf_of {pinname} {
  set it [sta::sta_to_db_pin [sta::find_pin $pinname]]
  set net [$it getNet]
  set drv [[$net getFirstOutput] getInst]
  return "[$net getName] drv [$drv getName] [[$drv getMaster] getName]"
}
set seen {}
foreach e [concat [lrange $lat 0 30] [lrange $lat end-60 end]] {
  set l [leaf_of [lindex $e 1]]
  if {[lsearch -exact $seen $l] >= 0} continue
  lappend seen $l
  puts [format "LX %.1f %s | %s" [lindex $e 0] [lindex $e 1] $l]
}
