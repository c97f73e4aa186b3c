# ==========================================================================
# check_floorplan.tcl : placed strip against floorplan and scan targets
# ==========================================================================

set project_dir [file normalize [file dirname [info script]]/..]
source $project_dir/flow/scan_twins.tcl

# --------------------------------------------------------------------------
# Settings and reporting
# --------------------------------------------------------------------------

# Settings come from the flow's config.mk. The environment can override one,
# so that a wrong value can be shown to fail.
proc flow_setting {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  set config [open $::project_dir/flow/config.mk]
  set text [read $config]
  close $config
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    error "check_floorplan: $name is not set in flow/config.mk"
  }
  return $value
}

set failures 0

proc item {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
  if {!$ok} { incr ::failures }
}

proc um {value} { return [expr {double($value) / 1000.0}] }

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# --------------------------------------------------------------------------
# Utilization at floorplan
# --------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set core [$floorplan getCoreArea]

set target      [flow_setting CORE_TARGET_UTILIZATION]
set utilization [expr {100.0 * [cell_area $floorplan] / ([um [$core dx]] * [um [$core dy]])}]
item [expr {abs($utilization - $target) <= 2.5}] \
  [format "utilization at floorplan %.1f%%, target %s%% within 2.5 points" $utilization $target]

# --------------------------------------------------------------------------
# Outline and routing layers
# --------------------------------------------------------------------------

# The placed database, or the one named by PLACED_ODB (CI stops at global placement)
if {[info exists ::env(PLACED_ODB)]} {
  read_db $::env(PLACED_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
source $project_dir/flow/floorplan_columns.tcl
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set aspect [expr {double([$die dx]) / [$die dy]}]
item [expr {abs($aspect - [flow_setting CORE_ASPECT]) < 0.01}] \
  [format "die %.3f x %.3f um, width %.3f times height" [um [$die dx]] [um [$die dy]] $aspect]

set top_layer [flow_setting MAX_ROUTING_LAYER]
item [expr {$top_layer eq "M7"}] "flow MAX_ROUTING_LAYER is $top_layer, M7 expected"
set database_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
item [expr {$database_top eq "M7"}] "database top routing layer is $database_top, M7 expected"

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------

set keepout [flow_setting BANK_KEEPOUT]
set channel [flow_setting BANK_CHANNEL]
set core_top [um [$core yMax]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_(pos|neg)_bank\\?\[(\d)\\?\]} $name -> sign index]} {
    set bank($sign,$index) $inst
  }
}
# N comes from the RTL, and the larger half of the lane groups lies west
set top_rtl [open $::project_dir/rtl/bowhead_pcr.sv]
if {![regexp {parameter\s+int\s+NEG_LANES\s*=\s*(\d+)} [read $top_rtl] -> lanes]} {
  error "check_floorplan: NEG_LANES not found in rtl/bowhead_pcr.sv"
}
close $top_rtl
set lanes_west [expr {($lanes + 1) / 2}]
item [expr {[array size bank] == 4 + $lanes}] \
  "[array size bank] track banks found, [expr {4 + $lanes}] expected at N = $lanes"

set planned {pos,0 R0 pos,1 MY pos,2 R0 pos,3 MY}
set order   {}
for {set index 0} {$index < $lanes} {incr index} {
  dict set planned neg,$index [expr {$index < $lanes_west ? "MY" : "R0"}]
  if {$index == $lanes_west} { lappend order pos,0 pos,1 pos,2 pos,3 }
  lappend order neg,$index
}
dict for {key orientation} $planned {
  if {![info exists bank($key)]} continue
  set inst $bank($key)
  set box  [$inst getBBox]
  item [expr {[$inst getOrient] eq $orientation}] \
    "[$inst getName] orientation [$inst getOrient], $orientation planned"
  item [expr {abs([um [$box yMax]] - $core_top) < 0.05 && [$inst isFixed]}] \
    [format "%s fixed and flush with the north core edge (top %.3f um, edge %.3f um)" \
       [$inst getName] [um [$box yMax]] $core_top]
}

# West to east: the western negative banks, the positive group, the rest
set previous -1e9
set ordered 1
foreach key $order {
  if {![info exists bank($key)]} { set ordered 0 ; continue }
  set x [um [[$bank($key) getBBox] xMin]]
  if {$x <= $previous} { set ordered 0 }
  set previous $x
}
item $ordered "banks lie west to east as [join $order {, }]"

set pos_low  [um [[$bank(pos,0) getBBox] xMin]]
set pos_high [um [[$bank(pos,3) getBBox] xMax]]
set strip_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set pos_middle   [expr {($pos_low + $pos_high) / 2}]
item [expr {abs($pos_middle - $strip_middle) < 0.1 * [um [$core dx]]}] \
  [format "positive group centre %.1f um, strip centre %.1f um" $pos_middle $strip_middle]

# Keep-outs: no row within the keep-out of any bank, and no standard cell
# once the cells are legalised. Before that the rows alone are judged.
set rows   {}
set row_ys {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
  dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $row_ys [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {!$legal} { puts "      cells are not legalised yet, so the keep-outs are judged on the rows only" }
foreach key [lsort [array names bank]] {
  set box [$bank($key) getBBox]
  set pad [expr {round($keepout * 1000) - 1}]
  set x0 [expr {[$box xMin] - $pad}]
  set y0 [expr {[$box yMin] - $pad}]
  set x1 [expr {[$box xMax] + $pad}]
  set y1 [expr {[$box yMax] + $pad}]
  set intruders 0
  foreach row $rows {
    if {[$row xMin] < $x1 && [$row xMax] > $x0 && [$row yMin] < $y1 && [$row yMax] > $y0} { incr intruders }
  }
  foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} { incr intruders }
  }
  item [expr {$intruders == 0}] \
    "[$bank($key) getName] keep-out of $keepout um holds no row[expr {$legal ? " or cell" : ""}] ($intruders)"
}

# Channel in front of each pin edge: rows there, and no other bank
foreach key [lsort [array names bank]] {
  set box [$bank($key) getBBox]
  if {[$bank($key) getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - round(($keepout + $channel) * 1000)}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round(($keepout + $channel) * 1000)}]
  }
  set clear 1
  foreach other [array names bank] {
    set obox [$bank($other) getBBox]
    if {$other ne $key && [$obox xMin] < $x1 && [$obox xMax] > $x0} { set clear 0 }
  }
  item $clear "[$bank($key) getName] has a free channel of $channel um in front of its pins"
}

# --------------------------------------------------------------------------
# Units under their banks
# --------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set unit [strip_unit [$inst getName]]
  lappend unit_x($unit) [expr {([um [[$inst getBBox] xMin]] + [um [[$inst getBBox] xMax]]) / 2}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach index [lsort -integer [lmap key [array names bank neg,*] {lindex [split $key ,] 1}]] {
  set bank_x [expr {([um [[$bank(neg,$index) getBBox] xMin]] + [um [[$bank(neg,$index) getBBox] xMax]]) / 2}]
  set sorted [lsort -real $unit_x(lane$index)]
  set count  [llength $sorted]
  set low    [lindex $sorted [expr {$count / 4}]]
  set high   [lindex $sorted [expr {3 * $count / 4}]]
  item [expr {$bank_x >= $low - 5.0 && $bank_x <= $high + 5.0}] \
    [format "lane group %d spans %.1f to %.1f um (middle half), its negative bank sits at %.1f um" \
       $index $low $high $bank_x]
}

set centre_x [median $unit_x(centre)]
item [expr {$centre_x >= $pos_low - 10.0 && $centre_x <= $pos_high + 10.0}] \
  [format "centre units at %.1f um, positive banks from %.1f to %.1f um" $centre_x $pos_low $pos_high]

set width [um [$core dx]]
set west_x [median $unit_x(register_file)]
item [expr {$west_x < [um [$core xMin]] + 0.15 * $width}] \
  [format "register file at %.1f um, in the west 15%% of the strip" $west_x]
set east_x [median $unit_x(photon_output)]
item [expr {$east_x > [um [$core xMax]] - 0.15 * $width}] \
  [format "photon output at %.1f um, in the east 15%% of the strip" $east_x]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return none }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return none
}

set edges {track_* north cluster_* south photon_* east * west}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  dict for {pattern edge} $edges {
    if {[string match $pattern $name]} break
  }
  dict lappend pins_by "$pattern $edge" [list $name [pin_edge $bterm]]
}
dict for {key pins} $pins_by {
  lassign $key pattern edge
  set wrong {}
  foreach pin $pins {
    if {[lindex $pin 1] ne $edge} { lappend wrong [lindex $pin 0] }
  }
  item [expr {[llength $wrong] == 0}] \
    "[llength $pins] pins $pattern on the $edge edge[expr {[llength $wrong] ? ", off it: [lrange $wrong 0 4]" : ""}]"
}

# Supply pins are the M8 and M9 straps
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  item [expr {$layers eq {M8 M9}}] "$net block pins on [expr {$layers eq {} ? {no layer} : $layers}], M8 and M9 expected"
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]

# The scan enable reaches the flops through the port buffer and repair
# buffers. In run 013 the placement repair had strung up to 12 buffers
# between the port and a flop (15 after routing), so the walk follows any
# chain of buffers; its bound only stops a loop. The longest chain is
# reported.
set ::scan_en_depth 0
proc from_scan_en {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    if {$net eq $::scan_en} {
      set ::scan_en_depth [expr {max($::scan_en_depth, $depth)}]
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set plain       {}
set sync_stages {}
set scan_flops  0
set loose       {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} continue
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {![from_scan_en [[$inst findITerm SE] getNet]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend loose [$inst getName]
    }
  } elseif {[samples_reset_pin $inst]} {
    lappend sync_stages [$inst getName]
  } else {
    lappend plain [$inst getName]
  }
}
item [expr {[llength $plain] == 0}] \
  "$scan_flops scan flops, [llength $plain] other flops[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"
item [expr {[llength $sync_stages] == 2}] \
  "[llength $sync_stages] synchronizer first stages left without scan: [join $sync_stages {, }]"
item [expr {[llength $loose] == 0}] \
  "[llength $loose] scan flops with SE off scan_en or SI open[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}],\
 at most $::scan_en_depth buffers from scan_en"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures items missed"
  exit 1
}
puts "check_floorplan: all items met"
