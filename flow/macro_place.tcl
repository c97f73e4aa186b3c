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
set gap     [expr {2 * $halo + $channel}]

# Positive banks 0 and 1 face west and 2 and 3 face east, with 1 and 2 back
# to back, so each pin edge has a channel of its own.
set pos_width [expr {4 * $bank_width + 2 * $gap}]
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

lassign [dict get $columns centre] centre_low centre_high
set x [on_grid [expr {($centre_low + $centre_high - $pos_width) / 2}]]
set steps [list $gap 0 $gap 0]
foreach index {0 1 2 3} orientation {R0 R0 MY MY} {
  place_bank [dict get $pos_banks $index] $x $top_y $orientation
  set x [on_grid_above [expr {$x + $bank_width + [lindex $steps $index]}]]
}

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
