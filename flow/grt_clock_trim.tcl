# ==========================================================================
# grt_clock_trim.tcl : clock branches balanced again on global routes
# ==========================================================================

# cts_balance.tcl sets the delay buffers of each clock branch on placement
# parasitics, which know nothing of the detours round the banks. On global
# routes the branches moved apart: run 014 read core clock latencies of 496.6
# to 602.1 ps at SS after global routing (sign-off: 470.1 to 584.6 ps on the
# routed database), with lane group 1's select registers about 40 ps later
# than the bulk and its pair unit 2 branches the earliest. At the end of the
# tree, before the stage's repair, the block is therefore routed globally
# once, the branch means are measured on those routes at the slow corner,
# and each branch far from the median is moved towards it: a late branch
# loses the delay buffers that cts_balance.tcl put ahead of it, an early one
# gets more, and a late bank's buffer is fed a stage further up. The routes
# are then dropped; the global routing stage routes afresh.
source [file dirname [info script]]/clock_latency.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set delay_cell   BUFx2_ASAP7_75t_L
set delay_master [[ord::get_db] findMaster $delay_cell]
set corner     [lindex $::env(CORNERS) 0]

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# As in cts_balance.tcl: a branch is a clock gate, or a leaf buffer of the
# ungated tree, with the flops below it
proc flops_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[regexp {^(DFF|SDF)} $master_name]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set flops [flops_below [[$inst findITerm GCLK] getNet]]
  if {[llength $flops]} {
    lappend branches [list [$inst findITerm CLK] [lmap flop $flops { $flop findITerm CLK }] flops]
  }
}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      lappend flops $inst
    }
  }
  set driver [$net getFirstOutput]
  if {[llength $flops] && $driver ne "NULL"} {
    lappend branches [list [[$driver getInst] findITerm A] [lmap flop $flops { $flop findITerm CLK }] flops]
  }
}
if {![llength $branches]} { error "grt_clock_trim: no clock branches found" }

# Each bank's clock buffer from cts_banks.tcl is a branch as well, measured
# at the bank's clock pins
foreach inst [$block getInsts] {
  if {![regexp {^clkbank_(pos|neg)_\d+$} [$inst getName]]} continue
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
  }
  if {![llength $pins]} { error "grt_clock_trim: [$inst getName] drives no bank clock pin" }
  lappend branches [list [$inst findITerm A] $pins bank]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc branch_latency {branch corner} {
  lassign $branch input sinks
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set latency [pin_latency [sta_pin $iterm] clk $corner]
    if {$latency eq ""} continue
    set total [expr {$total + $latency}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

proc measure {branches corner} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  set means [lmap branch $branches { branch_latency $branch $corner }]
  if {"" in $means} { error "grt_clock_trim: clk reaches no clock pin of some branch" }
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set latency [pin_latency $pin clk $corner]
    if {$latency ne ""} { lappend latencies $latency }
  }
  set latencies [lsort -real $latencies]
  return [list $means [lindex $latencies 0] [lindex $latencies end] \
    [lindex $latencies [expr {[llength $latencies] / 2}]]]
}

proc is_delay_buffer {inst} {
  return [regexp {(^|/)clkskew_\d+$} [$inst getName]]
}

# --------------------------------------------------------------------------
# Trim and fill
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
source [file dirname [info script]]/grt_layers.tcl
global_route -allow_congestion
lassign [measure $branches $corner] before low_before high_before median
puts [format "grt_clock_trim: clk registers %.1f to %.1f ps at %s on global routes, median %.1f ps" \
  $low_before $high_before $corner $median]

# The step of one delay buffer, from the delay buffers that are there
# (measured before any change, while timing is up to date)
set gain_of [dict create]
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} continue
  dict set gain_of [$inst getName] [expr {[pin_latency [sta::find_pin "[$inst getName]/Y"] clk $corner] -
                                          [pin_latency [sta::find_pin "[$inst getName]/A"] clk $corner]}]
}
set gains [dict values $gain_of]
if {![llength $gains]} { error "grt_clock_trim: the tree has no delay buffers from cts_balance.tcl" }
set gains [lsort -real $gains]
set step [lindex $gains [expr {[llength $gains] / 2}]]

# A late bank has no delay buffer ahead of it. Its buffer is fed one stage
# further up the tree instead, and gets delay buffers if that makes it early.
# The new feed is taken above any delay buffers there, since a BUFx2 of
# another branch's delay chain cannot drive the bank's wire: in run 027 the
# bank buffer of negative bank 0 hung 67 um away on such a chain, whose
# slew of 90 ps made the 105 registers behind it 80 ps late at SS.
set lift_of [dict create]
foreach branch $branches mean $before {
  lassign $branch input sinks kind
  if {$kind ne "bank" || $mean - $median <= $step / 2.0} continue
  set up [[$input getNet] getFirstOutput]
  if {$up eq "NULL" || ![string match BUF* [[[$up getInst] getMaster] getName]]} continue
  set start [pin_latency [sta::find_pin "[[$up getInst] getName]/Y"] clk $corner]
  set feed  [[[$up getInst] findITerm A] getNet]
  set up    [$feed getFirstOutput]
  while {$up ne "NULL" && [is_delay_buffer [$up getInst]]} {
    set feed [[[$up getInst] findITerm A] getNet]
    set up   [$feed getFirstOutput]
  }
  if {$up eq "NULL"} continue
  set gain [expr {$start - [pin_latency [sta::find_pin "[[$up getInst] getName]/Y"] clk $corner]}]
  dict set lift_of [[$input getInst] getName] [list $feed $gain]
}

global_route -start_incremental
set removed 0
set added   0
set lifted  0
foreach branch $branches mean $before {
  lassign $branch input sinks kind
  set excess [expr {$mean - $median}]
  if {[dict exists $lift_of [[$input getInst] getName]]} {
    lassign [dict get $lift_of [[$input getInst] getName]] feed gain
    $input disconnect
    $input connect $feed
    set excess [expr {$excess - $gain}]
    incr lifted
  }
  # A late branch loses the delay buffers right ahead of it. A bank has none
  # of its own, and those ahead of it belong to another branch.
  while {$kind ne "bank" && $excess > $step / 2.0} {
    set net    [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_delay_buffer [$driver getInst]]} break
    set buffer [$driver getInst]
    set gain [dict get $gain_of [$buffer getName]]
    set feed [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $feed
    set excess [expr {$excess - $gain}]
    # The buffer stays where it still drives another branch, a bank's
    # buffer for one
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  # An early branch gets delay buffers beside its input
  # (made by odb, since insert_buffer stops on global-route parasitics with
  # EST-0104)
  set count [expr {int(round(-$excess / $step))}]
  lassign [[$input getInst] getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set name   clkskew_[expr {900000 + $added}]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
# A delay buffer that drives nothing any more goes
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  }
  if {$loads} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr removed
}
detailed_placement
global_route -end_incremental

lassign [measure $branches $corner] after low_after high_after
puts [format "grt_clock_trim: %d delay buffers taken out and %d added, %.1f ps each; %d bank buffers fed a stage further up" \
  $removed $added $step $lifted]
puts [format "grt_clock_trim: branch means %.1f to %.1f ps before, %.1f to %.1f ps after" \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
puts [format "grt_clock_trim: clk registers %.1f to %.1f ps before, %.1f to %.1f ps after" \
  $low_before $high_before $low_after $high_after]

# The delay buffers join the grid. The routes are left behind: the global
# routing stage routes afresh in a session of its own.
global_connect
foreach net [$block getNets] { $net clearGuides }
