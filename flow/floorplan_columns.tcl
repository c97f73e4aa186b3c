# ==========================================================================
# floorplan_columns.tcl : unit columns along the strip, west to east
# ==========================================================================

# Units are found by the instance names that hierarchical synthesis keeps.
# The centre column also takes every cell that no pattern claims. Patterns
# with backslashes are braced twice to survive list parsing.
set ::strip_units {
  register_file {u_register_file}
  lane0         {{g_lane\\?\[0\\?\]\.u_lane_group}}
  lane1         {{g_lane\\?\[1\\?\]\.u_lane_group}}
  centre        {u_pair_sequencer u_global_select u_cluster_buffer u_cluster_match u_accept_loop}
  lane2         {{g_lane\\?\[2\\?\]\.u_lane_group}}
  lane3         {{g_lane\\?\[3\\?\]\.u_lane_group}}
  photon_output {u_photon_output}
}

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
