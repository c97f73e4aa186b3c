# ==========================================================================
# cts_leaf_split.tcl : clock leaf nets split at the banks
# ==========================================================================

# The builder clusters the registers by position and knows nothing of the
# banks, so a leaf net may drive registers on both sides of a bank. Its wire
# then runs round or over the bank, and the registers at its far end had up
# to 85.2 ps of clock slew at TT against the 60 ps limit (run 014: 15 pins,
# all on such nets of lane group 1's pair unit 3). Each leaf net whose
# driver and registers lie on both sides of a bank therefore gets a copy of
# its buffer, fed from the same net and placed among the registers on the
# side away from the driver, which it takes over. Detailed placement later
# makes the copy legal. Runs before the branch balancing, which then times
# the split leaves like any other.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(BANK_KEEPOUT) * $dbu)}]

# Each bank's extent in x and its lower edge, with its keep-out
set bank_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend bank_spans [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMin] - $halo}]]
}
if {![llength $bank_spans]} { error "cts_leaf_split: no banks in the block" }

# A leaf net is driven by a buffer and feeds register clock pins
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { lappend sinks $iterm }
  }
  return $sinks
}

# The first bank that lies between the pins of a net, with a pin beside it
# rather than below, or {}. A net whose pins all lie below the bank's lower
# edge passes under it without a detour.
proc spanned_bank {net bank_spans} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set top  [tcl::mathfunc::max {*}$ys]
  foreach span $bank_spans {
    lassign $span name bank_low bank_high bank_bottom
    if {$low < $bank_low && $high > $bank_high && $top > $bank_bottom} { return $span }
  }
  return {}
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![llength [leaf_sinks $net]]} continue
  lappend leaf_nets $net
}

set split 0
set moved 0
foreach net $leaf_nets {
  set span [spanned_bank $net $bank_spans]
  if {![llength $span]} continue
  lassign $span bank_name bank_low bank_high bank_bottom
  set middle [expr {($bank_low + $bank_high) / 2}]

  set leaf [[$net getFirstOutput] getInst]
  set driver_west [expr {[lindex [$leaf getLocation] 0] < $middle}]

  # Every load on the far side goes to the copy, registers or not
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set west [expr {[lindex [[$iterm getInst] getLocation] 0] < $middle}]
    if {$west != $driver_west} { lappend far $iterm }
  }
  # Where only the driver lies across the bank from its loads, it moves to
  # them
  if {[llength $far] == [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]} {
    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $leaf setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    incr moved
    continue
  }

  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_bank]
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_bank]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr split
}

# Leaf nets that still span a bank after the split
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![llength [leaf_sinks $net]]} continue
  if {[llength [spanned_bank $net $bank_spans]]} { incr left }
}
puts "cts_leaf_split: [llength $leaf_nets] leaf nets, $split split at a bank, $moved buffers moved across to their loads, $left still spanning a bank"
