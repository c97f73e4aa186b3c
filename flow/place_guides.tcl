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
  # A bank in R0 has its pins on its west edge, mirrored on its east edge
  set pins_side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
  lappend holes [list [expr {[um [$box xMin]] - $west}] [expr {[um [$box xMax]] + $east}] \
    [expr {[um [$box yMin]] - $halo}] $pins_side]
}

# --------------------------------------------------------------------------
# Sides of the lane groups
# --------------------------------------------------------------------------

# A lane group's negative bank stands in the upper band of its column. Pair
# units spread across it gave clock leaf nets that span the bank, whose slew
# and skew missed at sign-off, and a short between the gated roots of pair
# units 0 and 2 of lane group 1 (run 013). Each pair unit therefore keeps
# to one side of the bank: the lower half of the pair units west, the upper
# half east. The rest of the lane group joins one side, chosen so that the
# cells' share of each side matches its share of the column's free area.
proc area_of {areas unit side} {
  if {[dict exists $areas $unit $side]} { return [dict get $areas $unit $side] }
  return 0.0
}

proc pair_side {name lane pairs} {
  if {![regexp [format {^g_lane\\?\[%d\\?\]\.u_lane_group[./]g_pair\\?\[(\d+)\\?\]} $lane] \
        $name -> pair]} { return shared }
  return [expr {$pair < $pairs / 2 ? "west" : "east"}]
}

set lane_pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane_group[./]g_pair\\?\[(\d+)\\?\]} [$inst getName] -> lane pair]} {
    if {![dict exists $lane_pairs $lane] || [dict get $lane_pairs $lane] <= $pair} {
      dict set lane_pairs $lane [expr {$pair + 1}]
    }
  }
}

set side_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} continue
  set unit [strip_unit [$inst getName]]
  if {![regexp {^lane(\d+)$} $unit -> lane] || ![dict exists $lane_pairs $lane]} continue
  set side [pair_side [$inst getName] $lane [dict get $lane_pairs $lane]]
  dict set side_area $unit $side [expr {[area_of $side_area $unit $side] + \
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
    lassign $hole hole_low hole_high hole_bottom pins_side
    if {$hole_high <= $low || $hole_low >= $high} continue
    set band_top [expr {min($band_top, $hole_bottom)}]
    lappend cuts [list [expr {max($hole_low, $low)}] [expr {min($hole_high, $high)}] $pins_side]
  }

  set boxes [list [list $low $core_bottom $high $band_top]]
  set x $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $x + $gap} { lappend boxes [list $x $band_top $cut_low $core_top] }
    set x [expr {max($x, $cut_high)}]
  }
  if {[llength $cuts] && $high > $x + $gap} { lappend boxes [list $x $band_top $high $core_top] }

  # A lane group with its bank's hole in its column gets a west and an east
  # region, split in the lower band at a point under the bank. Its pair units
  # go to their side; the rest of the group, the port buffers of the column
  # among them, to the side that the split leaves closest to an even fill.
  set sides {}
  if {[dict exists $side_area $unit] && [llength $cuts] == 1} {
    lassign [lindex $cuts 0] cut_low cut_high pins_side
    set lower [expr {$band_top - $core_bottom}]
    set upper [expr {$core_top - $band_top}]
    set upper_west [expr {max(0.0, $cut_low - $low) * $upper}]
    set upper_east [expr {max(0.0, $high - $cut_high) * $upper}]
    set free [expr {($high - $low) * $lower + $upper_west + $upper_east}]
    set cells [tcl::mathop::+ {*}[dict values [dict get $side_area $unit]]]
    set best {}
    foreach shared_side [list $pins_side [expr {$pins_side eq "east" ? "west" : "east"}]] {
      set west_cells [area_of $side_area $unit west]
      if {$shared_side eq "west"} {
        set west_cells [expr {$west_cells + [area_of $side_area $unit shared]}]
      }
      set share [expr {$west_cells / $cells}]
      set split [expr {$low + ($share * $free - $upper_west) / $lower}]
      set split [expr {min(max($split, $cut_low + $gap), $cut_high - $gap)}]
      set west_free [expr {$upper_west + ($split - $gap / 2 - $low) * $lower}]
      set miss [expr {abs($west_free / $free - $share)}]
      if {$best eq "" || $miss < [lindex $best 0] - 0.01} {
        set best [list $miss $split $shared_side $share [expr {$west_free / $free}]]
      }
    }
    lassign $best miss split shared_side share west_share
    set sides [list west [list [list $low $core_bottom [expr {$split - $gap / 2}] $band_top] \
                          [list $low $band_top $cut_low $core_top]] \
                    east [list [list [expr {$split + $gap / 2}] $core_bottom $high $band_top] \
                          [list $cut_high $band_top $high $core_top]]]
    puts [format "place_guides: %-13s split at %.2f um, rest of the group %s, west %.1f%% of cells in %.1f%% of free area" \
      $unit $split $shared_side [expr {100 * $share}] [expr {100 * $west_share}]]
  }

  if {$sides eq {}} {
    set sides [list {} $boxes]
  }
  foreach {side side_boxes} $sides {
    set name guide_$unit[expr {$side eq {} ? {} : "_$side"}]
    set region [odb::dbRegion_create $block $name]
    set group  [odb::dbGroup_create $region $name]
    if {$side eq {}} {
      set unit_group($unit) $group
    } else {
      set side_group($unit,$side) $group
      if {$side eq $shared_side} { set unit_group($unit) $group }
    }
    foreach box $side_boxes {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 < $gap} continue
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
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
  if {[regexp {^lane(\d+)$} $unit -> lane] && [info exists side_group($unit,west)]} {
    set side [pair_side [$inst getName] $lane [dict get $lane_pairs $lane]]
    if {$side ne "shared"} {
      $side_group($unit,$side) addInst $inst
      dict incr members ${unit}_$side
      continue
    }
  }
  $unit_group($unit) addInst $inst
  dict incr members $unit
}

dict for {unit count} $members {
  regsub {_(west|east)$} $unit {} column
  puts [format "place_guides: %-13s %6d cells, %8.2f to %8.2f um" $unit $count {*}[dict get $columns $column]]
}
