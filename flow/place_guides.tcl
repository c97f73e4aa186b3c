# ==========================================================================
# place_guides.tcl : unit regions along the strip for global placement
# ==========================================================================

source [file dirname [info script]]/floorplan_columns.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set core_low  [um [$core xMin]]
set core_high [um [$core xMax]]

set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]

set columns [[odb::dbStringProperty_find $block strip_columns] getValue]

# --------------------------------------------------------------------------
# Columns
# --------------------------------------------------------------------------

# The ends hold little logic, so their columns get a usable minimum width
set end_width 10.0

dict set columns register_file [list $core_low \
  [expr {max([lindex [dict get $columns register_file] 1], $core_low + $end_width)}]]
dict set columns photon_output [list \
  [expr {min([lindex [dict get $columns photon_output] 0], $core_high - $end_width)}] $core_high]
dict set columns lane0 [list [lindex [dict get $columns register_file] 1] [lindex [dict get $columns lane0] 1]]
set last_lane lane[expr {$::lane_total - 1}]
dict set columns $last_lane [list [lindex [dict get $columns $last_lane] 0] [lindex [dict get $columns photon_output] 0]]

# --------------------------------------------------------------------------
# Holes
# --------------------------------------------------------------------------

# Each bank with its keep-out, and the channel in front of its pins, stays
# outside every region as free room for hold buffers and tie cells. The
# placer also needs a narrow gap between neighbouring regions.
set halo    $::env(BANK_KEEPOUT)
set channel $::env(BANK_CHANNEL)
set gap     1.08

set holes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box   [$inst getBBox]
  set west  $halo
  set east  $halo
  if {[$inst getOrient] eq "R0"} {
    set west [expr {$halo + $channel}]
  } else {
    set east [expr {$halo + $channel}]
  }
  lappend holes [list [expr {[um [$box xMin]] - $west}] [expr {[um [$box xMax]] + $east}] \
    [expr {[um [$box yMin]] - $halo}]]
}

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

# A region is its column's band below the banks plus the stretches of the
# upper band between them.
dict for {unit range} $columns {
  lassign $range low high
  set low  [expr {$low + $gap / 2}]
  set high [expr {$high - $gap / 2}]

  set band_top $core_top
  set cuts     {}
  foreach hole $holes {
    lassign $hole hole_low hole_high hole_bottom
    if {$hole_high <= $low || $hole_low >= $high} continue
    set band_top [expr {min($band_top, $hole_bottom)}]
    lappend cuts [list [expr {max($hole_low, $low)}] [expr {min($hole_high, $high)}]]
  }

  set boxes [list [list $low $core_bottom $high $band_top]]
  set x $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $x + $gap} { lappend boxes [list $x $band_top $cut_low $core_top] }
    set x [expr {max($x, $cut_high)}]
  }
  if {[llength $cuts] && $high > $x + $gap} { lappend boxes [list $x $band_top $high $core_top] }

  set region [odb::dbRegion_create $block guide_$unit]
  set unit_group($unit) [odb::dbGroup_create $region guide_$unit]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Once the pins are placed, the port buffers are made here rather than by the
# flow, so that they can join the column of their pin. The flow's own buffer
# removal, which comes next, passes over them while they are marked do-not-
# touch, and the mark is taken off after global placement.
proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers [list $inst $bterm] }
    }
  }
  return $buffers
}

proc column_at {columns x} {
  dict for {unit range} $columns {
    if {$x >= [lindex $range 0] && $x < [lindex $range 1]} { return $unit }
  }
  return [expr {$x < [lindex [dict get $columns lane0] 0] ? "register_file" : "photon_output"}]
}

if {[all_pins_placed]} {
  set_dont_use $::env(DONT_USE_CELLS)
  remove_buffers
  buffer_ports

  # buffer_ports passes over the reset pins, whose input delay has no clock,
  # so their buffers are made here
  foreach name {rst_n axi_rst_n} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }

  foreach pair [port_buffers] {
    lassign $pair inst bterm
    $inst setDoNotTouch 1
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $unit_group([column_at $columns [um [$box xMin]]]) addInst $inst
  }
}

# --------------------------------------------------------------------------
# Members
# --------------------------------------------------------------------------

# The placer keeps cells outside a group out of every region, so every
# standard cell joins one. Cells that no unit claims go to the centre. Tie
# cells stay free, for the channels in front of the bank pins.
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
  set unit [strip_unit [$inst getName]]
  $unit_group($unit) addInst $inst
  dict incr members $unit
}

dict for {unit count} $members {
  puts [format "place_guides: %-13s %6d cells, %8.2f to %8.2f um" $unit $count {*}[dict get $columns $unit]]
}
