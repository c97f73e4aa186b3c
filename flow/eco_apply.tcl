# ==========================================================================
# eco_apply.tcl : cones, scan, clock and placement of an ECO
# ==========================================================================

source [file dirname [info script]]/scan_twins.tcl

foreach name {ECO_START_ODB ECO_EDITS ECO_OUTPUT_ODB ECO_NETS ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_apply: $name is not set" }
}
read_db $::env(ECO_START_ODB)
set eco_hold_nets {}
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts "eco_apply: $text"
  puts $::report $text
}

set start_insts [$block getInsts]
set start_count [llength $start_insts]
foreach inst $start_insts { set start_status($inst) [$inst getPlacementStatus] }

# Nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc must_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco_apply: no instance $name in the database" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# --------------------------------------------------------------------------
# New registers as scan twins, and copied gates
# --------------------------------------------------------------------------
set new_insts {}
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master
  set twin [scan_twin $master]
  if {$twin eq ""} { error "eco_apply: $name is a $master, which has no scan twin" }
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$inst eq "NULL"} { error "eco_apply: could not create $name" }
  lappend new_insts $inst
  lappend new_registers $inst
  note "new register $name ($twin)"
}

foreach entry $eco_cells {
  lassign $entry name master near pins
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} { error "eco_apply: no cell $master" }
  set inst [odb::dbInst_create $block $library_cell $name]
  lappend new_insts $inst
  note "new gate $name ($master) in [expr {$near eq {} ? {the top} : $near}]"
}

# --------------------------------------------------------------------------
# Nets of the cones
# --------------------------------------------------------------------------
set vt_suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [[[lindex $new_insts 0] getMaster] getName]] 0]
set net_of [dict create]
foreach entry $eco_nets {
  lassign $entry key source
  lassign $source kind a b
  switch $kind {
    inst {
      set iterm [[must_find_inst $a] findITerm $b]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco_apply: $a/$b drives no net" }
      # A net close behind an input port (eco_cones.py) is read through a
      # hold cell too
      if {[lsearch -exact $eco_hold_nets $key] >= 0} {
        set base "eco1_hold_[string map {[ _ ] _ / _ \\ {}} $a]_$b"
        set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] $base]
        lappend new_insts $delay
        [$delay findITerm A] connect $net
        touch $net
        set net [odb::dbNet_create $block "${base}_net"]
        [$delay findITerm Y] connect $net
        note "hold cell $base behind $a/$b"
      }
    }
    port {
      set net [[$block findBTerm $a] getNet]
      if {$net eq "NULL"} { error "eco_apply: port $a has no net" }
      # The port's input buffer drives the block's loads
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      # A new gate behind an input pin starts a hold path of one or two
      # gates, which missed by 10.4 ps at FF on placement parasitics in a
      # trial on the clock-tree database. The new gates read each such pin
      # through an HB4xp67, which gave those paths 24 ps or more in the
      # same trial. Two of them gave 58 ps.
      for {set k 0} {$k < 1} {incr k} {
        set base "eco1_hold_[string map {[ _ ] {}} $a]_$k"
        set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] $base]
        lappend new_insts $delay
        [$delay findITerm A] connect $net
        touch $net
        set net [odb::dbNet_create $block "${base}_net"]
        [$delay findITerm Y] connect $net
      }
    }
    new_register {
      set inst [must_find_inst $a]
      regsub {\$.*$} $a {} base
      set net [odb::dbNet_create $block "${base}_[string tolower $b]"]
      [$inst findITerm $b] connect $net
    }
    copied {
      set net [odb::dbNet_create $block $a]
    }
    const {
      set tie [odb::dbInst_create $block [$db findMaster [expr {$a ? "TIEHIx1$vt_suffix" : "TIELOx1$vt_suffix"}]] \
                 "eco1_tie_[dict size $net_of]"]
      lappend new_insts $tie
      set net [odb::dbNet_create $block "eco1_tie_net_[dict size $net_of]"]
      [$tie findITerm [expr {$a ? "H" : "L"}]] connect $net
    }
    default { error "eco_apply: net $key of unknown kind $kind" }
  }
  dict set net_of $key $net
  touch $net
}

foreach entry $eco_cells {
  lassign $entry name master near pins
  set inst [must_find_inst $name]
  foreach pin_net $pins {
    lassign $pin_net pin key
    [$inst findITerm $pin] connect [dict get $net_of $key]
  }
}

# Data pins of new and changed registers. The changed register's old
# input is swept below where nothing else reads it.
set old_nets {}
foreach entry $eco_register_pins {
  lassign $entry name pin key
  set iterm [[must_find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    touch $old
  }
  $iterm connect [dict get $net_of $key]
  note "[expr {$old eq {NULL} ? {connected} : {reconnected}}] $name/$pin"
}

# Mended pins move from a register's output to the gate of the new term.
# Timing repair may have swapped like pins, so the pin that carries the
# register's output is taken.
proc source_register {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set moved 0
foreach entry $eco_rewired_pins {
  lassign $entry name pin key sources
  set inst [must_find_inst $name]
  set carriers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[source_register [$iterm getNet]] in $sources} { lappend carriers [[$iterm getMTerm] getName] }
  }
  if {$pin ni $carriers} {
    if {[llength $carriers] != 1} { error "eco_apply: $name/$pin does not carry [join $sources {, }]" }
    note "$name/$pin was swapped with [lindex $carriers 0]"
    set pin [lindex $carriers 0]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  lappend old_nets $old
  touch $old
  $iterm connect [dict get $net_of $key]
  incr moved
}
note "moved $moved pins to the gates of mended terms"

# Every new register has a net on QN for its scan successor
foreach inst $new_registers {
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    regsub {\$.*$} [$inst getName] {} base
    [$inst findITerm QN] connect [odb::dbNet_create $block "${base}_qn"]
  }
}
global_connect

# --------------------------------------------------------------------------
# Sweep of logic left without loads
# --------------------------------------------------------------------------
# By name, since several moved pins can leave one net
set removed {}
set queue [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads]} continue
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
      error "eco_apply: sweep reached [$inst getName] ($master)"
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue [$input getName]
        touch $input
      }
    }
    lappend removed "[$inst getName] ($master)"
    set destroyed($inst) 1
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
foreach name $removed { note "removed $name" }
set start_insts [lmap inst $start_insts {expr {[info exists destroyed($inst)] ? [continue] : $inst}}]

# --------------------------------------------------------------------------
# Placement at the centre of the placed pins, new cells last
# --------------------------------------------------------------------------
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} { return "" }
  return [centre $inst]
}

# A new register sits among the registers of its own pipeline stage, named
# as it is up to the first underscore (product_, match_, result_), and the
# gates between the registers they connect
proc siblings {name} {
  if {![regexp {^(.*/)?([A-Za-z0-9]+_)} $name -> hierarchy stage]} { return {} }
  set result {}
  foreach inst $::start_insts {
    if {[string match "$hierarchy$stage*" [$inst getName]] && [is_flop [[$inst getMaster] getName]] &&
        [$inst isPlaced]} {
      lappend result $inst
    }
  }
  return $result
}

foreach inst $new_insts { set point($inst) "" }
set gates {}
foreach inst $new_insts {
  set group [expr {$inst in $new_registers ? [siblings [$inst getName]] : {}}]
  if {[llength $group] == 0} {
    lappend gates $inst
    continue
  }
  set xs [lmap other $group {lindex [centre $other] 0}]
  set ys [lmap other $group {lindex [centre $other] 1}]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set anchor [lindex [lsort -integer -index 0 [lmap other $group {list [distance [centre $other] $middle] $other}]] 0 1]
  set point($inst) [centre $anchor]
  set sibling_of($inst) $group
  note "[$inst getName] beside [$anchor getName], the middle one of [llength $group] registers of its stage"
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[info exists point($other_inst)]} {
          set p $point($other_inst)
        } else {
          set p [pin_point $other]
        }
        if {$p ne ""} { lappend xs [lindex $p 0]; lappend ys [lindex $p 1] }
      }
    }
    if {[llength $xs]} {
      set point($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  if {$point($inst) eq ""} { error "eco_apply: no placed neighbour for [$inst getName]" }
  lassign $point($inst) x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Scan inputs on a net, through the buffers that repair put on it
proc scan_successors {net} {
  set result {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* $master]) ||
          ($pin eq "D" && [string match scan_lockup_* [$inst getName]]) ||
          ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
        lappend result $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $result
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set k 0} {[set bterm [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
    set net [$bterm getNet]
    set chain {}
    for {set guard 0} {$guard < 100000} {incr guard} {
      set next [scan_successors $net]
      if {[llength $next] == 0} {
        # An input buffer after the port
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
          continue
        }
        error "eco_apply: chain $k breaks at [$net getName]"
      }
      if {[llength $next] > 1} { error "eco_apply: chain $k forks at [$net getName]" }
      set inst [[lindex $next 0] getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} break
      if {[string match scan_lockup_* [$inst getName]]} {
        set net [[$inst findITerm Q] getNet]
        continue
      }
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

proc clock_root {net} {
  # The first clock gate above a leaf, or the port
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
    set driver [driver_of $net]
    if {$driver eq ""} { return "undriven" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "gate [$inst getName]" }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
  error "eco_apply: clock net [$net getName] too deep"
}

set chains_before [trace_chains]
set chain_of [dict create]
set k 0
foreach chain $chains_before {
  foreach inst $chain { dict set chain_of $inst $k }
  incr k
}
set lengths_before [lmap chain $chains_before {llength $chain}]
note "scan chains before: $lengths_before"

# Each new register follows the nearest register of its clock domain in a
# chain that has no new register yet, so that the chains stay within one
# flop of each other
set domain_root [dict create]
foreach entry $eco_clocks {
  lassign $entry name pin kind source
  if {$kind ne "port"} { error "eco_apply: $name is clocked by $source, and only ungated registers are handled" }
  dict set domain_root $name "port $source"
}
set used_chains {}
foreach inst $new_registers {
  set name [$inst getName]
  set root [dict get $domain_root $name]
  set here $point($inst)
  set best ""
  set best_distance 0
  dict for {candidate k} $chain_of {
    if {$k in $used_chains} continue
    set successors [scan_successors [[$candidate findITerm QN] getNet]]
    if {[llength $successors] != 1 || [[[lindex $successors 0] getMTerm] getName] ne "SI"} continue
    if {[clock_root [[$candidate findITerm CLK] getNet]] ne $root} continue
    set d [distance [centre $candidate] $here]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco_apply: no chain position for $name" }
  set k [dict get $chain_of $best]
  lappend used_chains $k

  set successor [lindex [scan_successors [[$best findITerm QN] getNet]] 0]
  set net       [$successor getNet]
  $successor disconnect
  $successor connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  touch $net
  touch [[$best findITerm SE] getNet]
  note "scan: $name in chain $k after [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"

  # Clock leaf of the nearest register of its stage on the same branch
  set leaf ""
  set leaf_distance 0
  set group [expr {[info exists sibling_of($inst)] ? $sibling_of($inst) : $start_insts}]
  foreach other $group {
    if {![is_flop [[$other getMaster] getName]]} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
    set d [distance [centre $other] $here]
    if {$leaf eq "" || $d < $leaf_distance} {
      set leaf $other
      set leaf_distance $d
    }
  }
  set clock [[$leaf findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  note "clock: $name on [$clock getName] of [$leaf getName], [format %.1f [expr {double($leaf_distance) / $dbu}]] um away"
}

set lengths_after [lmap chain [trace_chains] {llength $chain}]
note "scan chains after: $lengths_after"
set longest  [tcl::mathfunc::max {*}$lengths_after]
set shortest [tcl::mathfunc::min {*}$lengths_after]
if {$longest - $shortest > 1} { error "eco_apply: chains of $shortest to $longest flops" }

# --------------------------------------------------------------------------
# Legalization with every start cell locked
# --------------------------------------------------------------------------
foreach inst $start_insts {
  if {[info exists start_status($inst)] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $start_insts {
  if {[info exists start_status($inst)]} { $inst setPlacementStatus $start_status($inst) }
}
foreach inst $new_insts {
  lassign [centre $inst] x y
  note "placed [$inst getName] at ([format %.3f [expr {double($x) / $dbu}]], [format %.3f [expr {double($y) / $dbu}]]) um"
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
note "cells: [llength $new_insts] added, [llength $removed] removed, [expr {[llength [$block getInsts]] - $start_count}] net change"
set out [open [file rootname $::env(ECO_NETS)]_cells.txt w]
foreach inst $new_insts { puts $out [$inst getName] }
close $out
set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { puts $out $name }
}
close $out
note "nets to route: [dict size $touched]"
close $report
write_db $::env(ECO_OUTPUT_ODB)
