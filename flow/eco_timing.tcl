# ==========================================================================
# eco_timing.tcl : timing and slew repair on the routed database
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') on the routed
# database, which the Makefile keeps as 5_3_route_before_eco.odb. It writes
# the repaired and globally routed database 5_4_eco_placed.odb, which
# flow/eco_route.tcl routes in detail.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
read_db $results/5_3_route_before_eco.odb
read_sdc $results/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

# A net named like a cell would not map back from the SPEF
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/5_3_route_before_eco.spef
}

puts "eco_timing: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators -format end

# --------------------------------------------------------------------------
# Routing changes
# --------------------------------------------------------------------------

# Cells and connections before the repair, to find what it moved. A cell's
# flavours share one footprint, so a flavour swap changes no wire.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
}

proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc connection_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    dict set state [$net getName] [list [llength [$net getBTerms]] $pins]
  }
  return $state
}

remove_fillers
set cells_before [placement_state $block]
set nets_before  [connection_state $block]

global_route -start_incremental

# --------------------------------------------------------------------------
# Clock branch trim
# --------------------------------------------------------------------------

# The tree's delay buffers were set on placement parasitics. A branch whose
# registers now arrive later than the median by more than half a buffer's
# delay loses the delay buffers right ahead of its input.
source [file dirname [info script]]/clock_latency.tcl

proc registers_below {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set inst  [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell   [$load getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend insts $cell
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend found [sta::find_pin "[$cell getName]/CLK"]
      }
    }
  }
  return $found
}

proc mean_latency {pins} {
  set values {}
  foreach pin $pins {
    set latency [pin_latency $pin clk slow]
    if {$latency ne ""} { lappend values $latency }
  }
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc is_delay_buffer {inst} {
  return [regexp {(^|/)clkskew_\d+$} [$inst getName]]
}

set branch_inputs {}
foreach inst [$block getInsts] {
  if {![is_delay_buffer $inst]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![is_delay_buffer [$load getInst]]} { lappend branch_inputs $load }
  }
}

set register_latencies {}
foreach pin [all_registers -clock_pins] {
  set latency [pin_latency $pin clk slow]
  if {$latency ne ""} { lappend register_latencies $latency }
}
set register_latencies [lsort -real $register_latencies]
set median [lindex $register_latencies [expr {[llength $register_latencies] / 2}]]
puts [format "eco_timing: clk registers %.1f to %.1f ps at SS, median %.1f ps" \
  [lindex $register_latencies 0] [lindex $register_latencies end] $median]

set trimmed 0
foreach input $branch_inputs {
  set mean [mean_latency [registers_below [$input getInst]]]
  if {$mean eq ""} continue
  set excess [expr {$mean - $median}]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_delay_buffer [$driver getInst]]} break
    set buffer [$driver getInst]
    set gain [expr {[pin_latency [sta::find_pin "[$buffer getName]/Y"] clk slow] -
                    [pin_latency [sta::find_pin "[$buffer getName]/A"] clk slow]}]
    if {$excess < $gain / 2.0} break
    set net  [$input getNet]
    set feed [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set excess [expr {$excess - $gain}]
    incr trimmed
  }
}
puts "eco_timing: $trimmed clock delay buffers taken out"

# Arrivals are found again only once timing is updated
report_worst_slack -max
set register_latencies {}
foreach pin [all_registers -clock_pins] {
  set latency [pin_latency $pin clk slow]
  if {$latency ne ""} { lappend register_latencies $latency }
}
set register_latencies [lsort -real $register_latencies]
puts [format "eco_timing: clk registers %.1f to %.1f ps at SS after the trim" \
  [lindex $register_latencies 0] [lindex $register_latencies end]]

# --------------------------------------------------------------------------
# Clock leaf split
# --------------------------------------------------------------------------

# A leaf net whose routed wire gives a register clock pin more than 60 ps of
# slew at SS gets a copy of its driver, fed from the same net and placed
# among the half of the registers that lies away from the driver
set split 0
set split_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  dict set split_nets [[$clock_iterm getNet] getName] [$clock_iterm getNet]
}
dict for {name net} $split_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
  }
  if {[llength $sinks] < 2} continue

  # Halves along the longer side of the sinks' box
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set keyed  [lmap iterm $sinks { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set driver_at [lindex [$leaf getLocation] $axis]
  set near_low [expr {abs($driver_at - [lindex $keyed 0 0]) < abs($driver_at - [lindex $keyed end 0])}]
  set far [expr {$near_low ? [lrange $keyed $half end] : [lrange $keyed 0 [expr {$half - 1}]]}]

  set x 0
  set y 0
  foreach entry $far {
    lassign [[[lindex $entry 1] getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr split
}
global_connect
puts "eco_timing: $split clock leaf nets split"

# --------------------------------------------------------------------------
# Flavour swaps
# --------------------------------------------------------------------------

# Each LVT cell on a failing setup path at the slow corner takes its SLVT
# twin first, which keeps footprint, pins and wires
for {set round 1} {$round <= 6} {incr round} {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set slash [string last / $pin_name]
      if {$slash < 0} continue
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
      if {[string match *DFF* $name] || [string match ICG* $name] || [string match SDF* $name]} continue
      set twin [$db findMaster $twin_name]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "eco_timing: round $round, $swapped cells swapped to SLVT"
  if {$swapped == 0} break
}

puts "eco_timing: after the flavour swaps"
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Resizer repair
# --------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 8 -verbose
repair_timing -hold -hold_margin 8 -verbose

puts "eco_timing: after the resizer"
report_worst_slack -max
report_worst_slack -min
report_tns

# The reset pins need a port buffer, and the resizer takes out buffers
foreach name {rst_n axi_rst_n} {
  set net [[$block findBTerm $name] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
    puts "eco_timing: port buffer added on $name"
  }
}

# Only new and resized cells move in legalisation
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [footprint $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend unchanged $inst
}
detailed_placement
foreach inst $unchanged { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed, moved or were resized
proc touch_nets {inst} {
  upvar touched touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  lappend changed $inst
  touch_nets $inst
}

# A routed pin beside a new cell can lose its access point, which stops the
# router (DRT-1231), so the nets of the cells beside each changed cell are
# routed again too
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round(0.5 * $dbu)}]
set rows   [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach y [list [$box yMin] [expr {2 * [$box yMin] - [$box yMax]}] [$box yMax]] {
    if {![dict exists $rows $y]} continue
    foreach entry [dict get $rows $y] {
      lassign $entry x0 x1 other
      if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
      touch_nets $other
      incr neighbours
    }
  }
}
puts "eco_timing: [llength $changed] cells changed, $neighbours cells beside them"
dict for {name state} [connection_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
    dict set touched $name [$block findNet $name]
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_timing: [dict size $touched] nets changed, wires of $destroyed destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $results/5_4_eco_placed.odb

# flow/eco_route.tcl routes the result in a session of its own
