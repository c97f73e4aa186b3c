# ==========================================================================
# floorplan_columns.tcl : unit columns along the strip, west to east
# ==========================================================================

# Units are found by the instance names that hierarchical synthesis keeps.
# The centre column also takes every cell that no pattern claims. The lane
# groups follow the negative banks in the netlist, and the larger half of
# them sits west of the centre.
set lane_total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_neg_bank} [$inst getName]]} { incr lane_total }
}
set lanes_west [expr {($lane_total + 1) / 2}]

set ::strip_units [dict create register_file {u_register_file u_axi_reset_sync}]
for {set index 0} {$index < $lane_total} {incr index} {
  if {$index == $lanes_west} {
    dict set ::strip_units centre \
      {u_pair_sequencer u_global_select u_cluster_buffer u_cluster_match u_accept_loop}
  }
  dict set ::strip_units lane$index [list [format {g_lane\\?\[%d\\?\]\.u_lane_group} $index]]
}
dict set ::strip_units photon_output {u_photon_output}
set ::lane_total $lane_total
set ::lanes_west $lanes_west

proc strip_unit {name} {
  upvar #0 strip_units strip_units
  dict for {unit patterns} $strip_units {
    foreach pattern $patterns {
      if {[regexp "^${pattern}(\[./\]|$)" $name]} { return $unit }
    }
  }
  return centre
}

# Column of each unit as {x_low x_high} in um. A column is as wide as its
# cells at the placement density plus the footprint of its macros.
proc strip_columns {density macro_width_of} {
  upvar #0 strip_units strip_units
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_x0     [expr {double([$core xMin]) / $dbu}]
  set core_width  [expr {double([$core dx]) / $dbu}]
  set core_height [expr {double([$core dy]) / $dbu}]

  foreach unit [dict keys $strip_units] { dict set need $unit 0.0 }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set unit [strip_unit [$inst getName]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set need $unit [expr {[dict get $need $unit] + $area / $density / $core_height}]
  }
  dict for {unit width} $macro_width_of {
    dict set need $unit [expr {[dict get $need $unit] + $width}]
  }

  set total [tcl::mathop::+ {*}[dict values $need]]
  set x $core_x0
  set columns {}
  dict for {unit width} $need {
    set x_high [expr {$x + $width * $core_width / $total}]
    dict set columns $unit [list $x $x_high]
    set x $x_high
  }
  return $columns
}
