# ==========================================================================
# save_layout.tcl : cell boxes by unit for the layout picture
# ==========================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
source [file dirname [info script]]/../flow/floorplan_columns.tcl
set block [ord::get_db_block]
set out   [open $::env(BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line bank [$inst getBBox]]
  } elseif {[$master getType] eq "CORE"} {
    puts $out [box_line [strip_unit [$inst getName]] [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { puts $out [box_line pin [$bpin getBBox]] }
}
close $out
