# ==========================================================================
# floorplan_size.tcl : 5:1 strip outline sized from the netlist
# ==========================================================================

source [file dirname [info script]]/scan_twins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Netlist area
# --------------------------------------------------------------------------

# Flops count at their scan twin's size, since the floorplan step swaps them
# before anything is placed.
set cell_area  0.0
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin ne "" && ![samples_reset_pin $inst]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Core edges sit on a 2.16 um grid, which is 8 rows, 40 sites and 45 M4
# tracks, so macros flush with the north edge land on their pin tracks.
# The die is exactly 5:1 and the core is inset by one grid step all round.
set grid       2.16
set margin     $grid
set target     [expr {($cell_area + $macro_area) / ($::env(CORE_TARGET_UTILIZATION) / 100.0)}]
set aspect     $::env(CORE_ASPECT)
set inset      [expr {2 * $margin}]

set best_steps 0
set best_error 1e9
for {set steps 4} {$steps < 200} {incr steps} {
  set core_height [expr {$steps * $grid}]
  set core_width  [expr {$aspect * ($core_height + $inset) - $inset}]
  set error       [expr {abs($core_width * $core_height - $target)}]
  if {$error < $best_error} {
    set best_error $error
    set best_steps $steps
  }
}

set core_height [expr {$best_steps * $grid}]
set core_width  [expr {$aspect * ($core_height + $inset) - $inset}]
set die_width   [expr {$core_width + $inset}]
set die_height  [expr {$core_height + $inset}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, %.1f um2" $die_width $die_height \
  [expr {$die_width * $die_height}]]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height $utilization]
