# ==========================================================================
# cts_banks.tcl : track bank clock pins onto the register tree
# ==========================================================================

# cts_prepare.tcl took the bank clock pins off clk and listed them in
# ::bank_clock_pins. Each bank now gets a buffer of its own beside its pins,
# fed from the net that feeds the nearest leaf buffer of the ungated tree, so
# the bank is clocked at the same level as the flops around it.
global bank_clock_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![info exists bank_clock_pins] || ![llength $bank_clock_pins]} {
  error "cts_banks: no bank clock pins were taken off the tree before it was built"
}

# --------------------------------------------------------------------------
# Leaf buffers of the ungated tree
# --------------------------------------------------------------------------

# The walk starts at the clock pin and passes buffers and inverters only, so
# nets behind a clock gate are never reached. A leaf is a buffer whose net
# drives flops.
set leaves {}
set nets   [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst        [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    } elseif {[regexp {^(DFF|SDF)} $master_name]} {
      set drives_flops 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_flops && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} { error "cts_banks: the ungated clk tree has no leaf buffers" }

# --------------------------------------------------------------------------
# One buffer for each bank
# --------------------------------------------------------------------------

set banks [dict create]
foreach entry $bank_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend banks $inst_name $pin_name
}

dict for {inst_name pin_names} $banks {
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm [lindex $pin_names 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} { error "cts_banks: $inst_name/[lindex $pin_names 0] has no pin shape" }

  set nearest  ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$here < $distance} {
      set distance $here
      set nearest  $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]

  if {![regexp {g_(pos|neg)_bank\\?\[(\d+)} $inst_name -> kind index]} {
    error "cts_banks: $inst_name is no track bank"
  }

  # insert_buffer stops on the estimated parasitics here (EST-0104), so the
  # buffer and its net are made by odb
  set name   clkbank_${kind}_$index
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $net }

  # The buffer goes into the channel in front of the pins, away from the bank
  if {[$inst getOrient] eq "MY"} {
    set x [expr {$pin_x + 2 * $dbu}]
  } else {
    set x [expr {$pin_x - 2 * $dbu - [[$nearest getMaster] getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  puts [format "cts_banks: %-28s fed beside %s, %.1f um from its pins" $inst_name [$nearest getName] \
    [expr {double($distance) / $dbu}]]
}

set bank_clock_pins {}
