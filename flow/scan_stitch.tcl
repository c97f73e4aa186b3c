# ==========================================================================
# scan_stitch.tcl : eight scan chains stitched by placement
# ==========================================================================

source [file dirname [info script]]/scan_twins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The hook also follows the global placement that skips the pins, where the
# positions are rough and the scan ports have no place yet. Chains are made
# only once the pins are placed, and a later run stitches them again from the
# positions it finds.
if {![all_pins_placed]} {
  puts "scan_stitch: pins not placed yet, chains left for the next global placement"
  return
}

set chain_count 8

# --------------------------------------------------------------------------
# Earlier stitching
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match scan_lockup_* $name]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  } elseif {[string match scan_out_buffer_* $name]} {
    odb::dbInst_destroy $inst
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend flops $inst
}

# --------------------------------------------------------------------------
# Chain ports
# --------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, which synthesis leaves as a tie cell, often
# behind port buffers. That tree is removed so the port net is free for the
# chain, and anything else on it stops the run.
proc free_port_net {port_net} {
  if {[llength [$port_net getITerms]] > 1} {
    error "scan_stitch: [$port_net getName] has loads besides the scan port"
  }
  set net $port_net
  while {[set driver [driver_of $net]] ne ""} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIEL|TIEH|BUF|HB)} $master]} {
      error "scan_stitch: [$net getName] is driven by [$inst getName] ($master)"
    }
    set input    [$inst findITerm A]
    set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne $port_net} { odb::dbNet_destroy $net }

    # A driver that serves other loads too is left in place
    if {$upstream eq "NULL" || [llength [$upstream getITerms]] > 1 || [llength [$upstream getBTerms]]} break
    set net $upstream
  }
}

set head_nets {}
set tail_nets {}
for {set k 0} {$k < $chain_count} {incr k} {
  set net [port_net "scan_in\[$k\]"]
  # A port buffer, if there is one, gives the chain its head
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend head_nets $net

  set net [port_net "scan_out\[$k\]"]
  free_port_net $net
  lappend tail_nets $net
}

# --------------------------------------------------------------------------
# Clock of each flop
# --------------------------------------------------------------------------

# Clock gates hang on both trees, so each clock pin is traced back through
# gates, buffers and inverters to its port.
unset -nocomplain ::clock_port_of

proc clock_port {net} {
  global clock_port_of
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_port_of($net)]} { return $clock_port_of($net) }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set clock_port_of($start) [[lindex $bterms 0] getName]
      return $clock_port_of($start)
    }
    set driver [driver_of $net]
    if {$driver eq ""} { error "scan_stitch: clock net [$net getName] has no driver" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  error "scan_stitch: clock net [$start getName] does not reach a port"
}

set domain_of [dict create]
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    error "scan_stitch: [$inst getName] is a $master, and only rising-edge scan flops are stitched"
  }
  if {[samples_reset_pin $inst]} {
    error "scan_stitch: synchronizer first stage [$inst getName] is a scan flop"
  }
  dict set domain_of $inst [clock_port [[$inst findITerm CLK] getNet]]
}

# --------------------------------------------------------------------------
# Order along the strip
# --------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stripes about as wide as the mean step between neighbours keep the snake
# shortest, which for n flops in a band of w x h is sqrt(3 w h / n).
proc snake {insts} {
  if {[llength $insts] < 2} { return $insts }
  set points {}
  foreach inst $insts { lappend points [concat [centre $inst] [list $inst]] }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set x_low  [lindex $xs 0]
  set width  [expr {max(1, [lindex $xs end] - $x_low)}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set stripes [expr {max(1, round(sqrt(double([llength $insts]) * $width / (3.0 * $height))))}]

  set order {}
  for {set s 0} {$s < $stripes} {incr s} { set stripe($s) {} }
  foreach point $points {
    set s [expr {min($stripes - 1, int(double([lindex $point 0] - $x_low) * $stripes / $width))}]
    lappend stripe($s) $point
  }
  for {set s 0} {$s < $stripes} {incr s} {
    set direction [expr {$s % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 $stripe($s)] { lappend order [lindex $point 2] }
  }
  return $order
}

# The second stage of a reset synchronizer may be in a chain but not at its
# end, so that no scan port hangs on a synchronizer.
proc follows_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[is_flop $master]} { return [samples_reset_pin $source] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Each chain takes the next band of flops from west to east. Inside a band
# the flops of each clock form one run, west run first, so that a band that
# holds both clocks changes clock once.
set by_x {}
foreach inst $flops { lappend by_x [list [lindex [centre $inst] 0] $inst] }
set by_x [lmap pair [lsort -integer -index 0 $by_x] {lindex $pair 1}]

set total [llength $by_x]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$base + ($k < $extra ? 1 : 0)}]
  set band   [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  set runs [dict create]
  foreach inst $band { dict lappend runs [dict get $domain_of $inst] $inst }
  set run_order {}
  dict for {domain members} $runs {
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    lappend run_order [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] $domain]
  }
  set chain {}
  foreach pair [lsort -real -index 0 $run_order] {
    lappend chain {*}[snake [dict get $runs [lindex $pair 1]]]
  }
  if {[follows_first_stage [lindex $chain end]]} { set chain [lreverse $chain] }
  lappend chains $chain
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

set vt_suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[[lindex $flops 0] getMaster] getName]] 0]
set lockup_master [$db findMaster DLLx1$vt_suffix]
set buffer_master [$db findMaster BUFx2$vt_suffix]
if {$lockup_master eq "NULL" || $buffer_master eq "NULL"} {
  error "scan_stitch: no DLLx1$vt_suffix or BUFx2$vt_suffix in the libraries"
}

proc place_at {inst anchor} {
  lassign [centre $anchor] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [[$anchor getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# An output buffer goes beside its pin, inside the core. Beside the chain's
# last flop it drove up to 300 um of wire to the west pins, which no slew
# limit bounded (1,333 ps at SS in run 022). From the flop to the pin the
# wire then ends on a cell, and the resize step repeats it.
proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setPlacementStatus PLACED
}

set summary {}
set lockup_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain    [lindex $chains $k]
  set net      [lindex $head_nets $k]
  set previous ""
  set lockups  0
  set wire     0.0
  set domains  {}

  foreach inst $chain {
    set domain [dict get $domain_of $inst]
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set wire [expr {$wire + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]

      # A negative-level latch on the launching clock holds the bit through
      # the high phase, so skew between the two trees cannot race it.
      if {$domain ne [dict get $domain_of $previous]} {
        set name   "scan_lockup_${k}_$lockups"
        set lockup [odb::dbInst_create $block $lockup_master $name]
        [$lockup findITerm D] connect $net
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block ${name}_out]
        [$lockup findITerm Q] connect $net
        place_at $lockup $previous
        incr lockups
      }
    }
    if {$domain ni $domains} { lappend domains $domain }
    [$inst findITerm SI] connect $net
    set net      [[$inst findITerm QN] getNet]
    set previous $inst
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [lindex $tail_nets $k]
  place_at_pin $buffer [$block findBTerm "scan_out\[$k\]"]

  lassign [centre [lindex $chain 0]] x_first
  lassign [centre $previous] x_last
  lappend summary [format "scan_stitch: scan_in\[%d\] to scan_out\[%d\]  flops %d  lockups %d  wire %4.0f um  x %5.1f to %5.1f um  %s" \
    $k $k [llength $chain] $lockups $wire [expr {double($x_first) / $dbu}] [expr {double($x_last) / $dbu}] \
    [join $domains " then "]]
  incr lockup_count $lockups
}

# Supplies of the lockup latches and port buffers
global_connect

puts [join $summary "\n"]
set lengths [lmap chain $chains {llength $chain}]
puts "scan_stitch: $total scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths], $lockup_count lockup latches"
