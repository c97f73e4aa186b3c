# ==========================================================================
# macro_place.tcl : track banks flush with the north core edge
# ==========================================================================

source [file dirname [info script]]/floorplan_columns.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Banks and sizes
# --------------------------------------------------------------------------

set pos_banks {}
set neg_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_pos_bank\\?\[(\d)\\?\]\.u_bank[./]u_ram$} $name -> index]} {
    dict set pos_banks $index $inst
  } elseif {[regexp {g_neg_bank\\?\[(\d)\\?\]\.u_bank[./]u_ram$} $name -> index]} {
    dict set neg_banks $index $inst
  } else {
    error "macro_place: $name is no track bank"
  }
}
if {[dict size $pos_banks] != 4 || [dict size $neg_banks] != $::lane_total || $::lane_total < 3} {
  error "macro_place: found [dict size $pos_banks] positive and [dict size $neg_banks] negative banks"
}

set master      [[dict get $pos_banks 0] getMaster]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Keep-out on every side, where the tap step cuts the rows, and a channel of
# rows in front of each pin edge for the hold buffers that the banks' 50 ps
# hold needs (about five per input).
set halo    $::env(BANK_KEEPOUT)
set channel $::env(BANK_CHANNEL)

# The positive banks stand in two back-to-back pairs at the ends of the centre
# column, each with one pin edge toward its lane groups and one toward the
# centre. Side by side in the middle they left only M6 for the centre's
# east-west wiring over the banks, and global routing overflowed there.
set pair_width [expr {2 * $bank_width + $halo + $channel}]
set pos_width  [expr {2 * $pair_width}]
set neg_width [expr {$bank_width + 2 * $halo + $channel}]

set macro_widths [dict create centre $pos_width]
dict for {index inst} $neg_banks { dict set macro_widths lane$index $neg_width }
set columns [strip_columns $::env(PLACE_DENSITY) $macro_widths]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Macro origins sit on a 0.432 um grid, a multiple of the site and of the M4
# and M5 pitches. The north core edge is on that grid too.
proc on_grid {x} { return [expr {0.432 * round($x / 0.432)}] }
proc on_grid_above {x} { return [expr {0.432 * ceil($x / 0.432 - 1e-6)}] }

set top_y [expr {double([$core yMax]) / $dbu - $bank_height}]

proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

proc on_grid_below {x} { return [expr {0.432 * floor($x / 0.432 + 1e-6)}] }

lassign [dict get $columns centre] centre_low centre_high
set west_x [on_grid_above [expr {$centre_low + $channel + $halo}]]
place_bank [dict get $pos_banks 0] $west_x $top_y R0
place_bank [dict get $pos_banks 1] [on_grid_above [expr {$west_x + $bank_width}]] $top_y MY

set east_x [on_grid_below [expr {$centre_high - $channel - $halo - $bank_width}]]
place_bank [dict get $pos_banks 3] $east_x $top_y MY
place_bank [dict get $pos_banks 2] [on_grid_below [expr {$east_x - $bank_width}]] $top_y R0

# Each negative bank sits at the middle of its lane group's column with its
# pins toward the strip centre, where its write and read buses come from.
dict for {index inst} $neg_banks {
  set orientation [expr {$index < $::lanes_west ? "MY" : "R0"}]
  lassign [dict get $columns lane$index] low high
  set x [on_grid [expr {($low + $high - $bank_width) / 2}]]
  place_bank [dict get $neg_banks $index] $x $top_y $orientation
}

# The placement guides and the floorplan check read the columns from here
odb::dbStringProperty_create $block strip_columns $columns

dict for {unit range} $columns {
  puts [format "macro_place: column %-13s %8.2f to %8.2f um" $unit {*}$range]
}
foreach inst [concat [dict values $pos_banks] [dict values $neg_banks]] {
  set box [$inst getBBox]
  puts [format "macro_place: %-32s %8.3f %8.3f %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
