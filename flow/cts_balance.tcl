# ==========================================================================
# cts_balance.tcl : early clock branches delayed to a common arrival
# ==========================================================================

# The builder hangs the clock gates on a tree of their own and balances it
# against the ungated registers only coarsely, so the gated branches spread
# over about 110 ps at SS. A branch is a clock gate, or a leaf buffer of the
# ungated tree, with the registers below it. Each branch that arrives early
# at the slow corner gets delay buffers ahead of its clock input, until its
# mean is within half a buffer step of the latest branch. This raises the
# insertion delay by about 100 ps at SS.
source [file dirname [info script]]/clock_latency.tcl

set block [ord::get_db_block]

set delay_cell BUFx2_ASAP7_75t_L
set corner     [lindex $::env(CORNERS) 0]

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# Flops below a net, through buffers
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

# Flops straight on a net that also feeds buffers get a leaf buffer of their
# own, of the driver's cell, at their centroid. Delay buffers ahead of such a
# net's driver would delay every branch below it: in run 027 one flop on a
# level-4 buffer of the tree gave that buffer three, and the 105 registers
# of the 11 leaves below it came 80 ps after the bulk at SS.
set nets [list [[$block findBTerm clk] getNet]]
set direct_count 0
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set flop_pins {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
      incr buffers
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      lappend flop_pins $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {![llength $flop_pins] || !$buffers || $driver eq "NULL"} continue
  set x 0.0
  set y 0.0
  foreach iterm $flop_pins {
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    set x [expr {$x + $flop_x}]
    set y [expr {$y + $flop_y}]
  }
  # insert_buffer stops on the parasitics state here (EST-0104), so the
  # buffer and its net are made by odb
  set name   clkleaf_direct_$direct_count
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  set leaf   [odb::dbNet_create $block ${name}_out]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  foreach iterm $flop_pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {int($x / [llength $flop_pins])}] [expr {int($y / [llength $flop_pins])}]
  $buffer setPlacementStatus PLACED
  incr direct_count
}
puts "cts_balance: $direct_count leaf buffers for flops on nets that feed buffers"

# Each branch is {input iterm, flops}. Gates are found anywhere; leaf buffers
# only on the ungated tree, by a walk from the clock pin that stops at gates.
set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set flops [flops_below [[$inst findITerm GCLK] getNet]]
  if {[llength $flops]} { lappend branches [list [$inst findITerm CLK] $flops] }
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
  if {[llength $flops] && $driver ne "NULL"} { lappend branches [list [[$driver getInst] findITerm A] $flops] }
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc branch_latency {branch corner} {
  lassign $branch input flops
  set total 0.0
  set count 0
  foreach inst $flops {
    set latency [pin_latency [sta_pin [$inst findITerm CLK]] clk $corner]
    if {$latency eq ""} continue
    set total [expr {$total + $latency}]
    incr count
  }
  return [expr {$count ? $total / $count : ""}]
}

proc branch_latencies {branches corner} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  return [lmap branch $branches { branch_latency $branch $corner }]
}

proc add_delay {iterm cell index} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkskew_$index -net_name clkskew
}

# Takes out the delay buffer right ahead of the pin, if there is one.
# insert_buffer names a buffer within the module of its load and numbers it.
proc remove_delay {iterm} {
  set net    [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {(^|/)clkskew_\d+$} [[$driver getInst] getName]]} { return 0 }
  set buffer [$driver getInst]
  set feed   [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

# --------------------------------------------------------------------------
# Delay buffers
# --------------------------------------------------------------------------

set before [branch_latencies $branches $corner]
if {"" in $before} { error "cts_balance: clk reaches no flop of some branch" }
set target [tcl::mathfunc::max {*}$before]

# The step is measured on the earliest branch
set earliest [lsearch -exact -real $before [tcl::mathfunc::min {*}$before]]
set added 0
add_delay [lindex $branches $earliest 0] $delay_cell $added
incr added
set step [expr {[lindex [branch_latencies [list [lindex $branches $earliest]] $corner] 0] - [lindex $before $earliest]}]
if {$step < 2.0} { error "cts_balance: a $delay_cell adds only $step ps" }

# Legalizing moves the new buffers up to about 20 um, which adds wire, so
# each round is legalized and measured again. A branch that the move made
# late loses a buffer.
set latest $before
lset latest $earliest [expr {[lindex $before $earliest] + $step}]
set removed 0
foreach round {1 2 3} {
  set counts [lmap latency $latest { expr {int(round(($target - $latency) / $step))} }]
  foreach branch $branches count $counts {
    for {set k 0} {$k < -$count} {incr k} {
      incr removed [remove_delay [lindex $branch 0]]
    }
  }
  estimate_parasitics -placement
  foreach branch $branches count $counts {
    for {set k 0} {$k < $count} {incr k} {
      add_delay [lindex $branch 0] $delay_cell $added
      incr added
    }
  }
  detailed_placement
  set latest [branch_latencies $branches $corner]
}

puts [format "cts_balance: %d branches at %s, means %.1f to %.1f ps before, %.1f to %.1f ps after" \
  [llength $branches] $corner [tcl::mathfunc::min {*}$before] $target \
  [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]
puts [format "cts_balance: %d delay buffers of %s added and %d taken out again, %.1f ps each" \
  $added $delay_cell $removed $step]
