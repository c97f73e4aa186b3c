# ==========================================================================
# place_guides_clear.tcl : drop the unit regions after global placement
# ==========================================================================

# The regions only guide global placement. Repair, clock and hold buffers
# join no group, so legalisation would push them out of every region.
set block [ord::get_db_block]

foreach guide [$block getGroups] {
  if {[string match guide_* [$guide getName]]} { odb::dbGroup_destroy $guide }
}
foreach region [$block getRegions] {
  if {[string match guide_* [$region getName]]} { odb::dbRegion_destroy $region }
}

# The placer spreads each region over its bounding box and ignores the banks
# inside it, so the cells that it left on a bank went, in legalisation, to
# the nearest free rows: the channels in front of the bank pins, where
# detailed routing then crowded (run 010). Once the pins are placed, the
# placement is therefore spread again over the whole core, from where it
# stands, with the banks as obstacles and the channels blocked. The high
# starting density penalty keeps the units in their columns. The blockages
# go again afterwards, so that hold buffers can still use the channels.
proc spread_off_banks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set top   [[$block getCoreArea] yMax]
  set halo    [expr {round($::env(BANK_KEEPOUT) * $dbu)}]
  set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x1 [expr {[$box xMin] - $halo}]
      set x0 [expr {$x1 - $channel}]
    } else {
      set x0 [expr {[$box xMax] + $halo}]
      set x1 [expr {$x0 + $channel}]
    }
    lappend blockages [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 $top]
  }
  global_placement -skip_initial_place -skip_io -density $::env(PLACE_DENSITY) \
    -init_density_penalty 10
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}
if {[all_pins_placed]} { spread_off_banks }

# The port buffers were kept from the flow's buffer removal, and are now free
# for repair like any other cell
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# Supplies of the port buffers
# Global placement buffers the ports after the grid was connected, so the new
# buffers' supply pins are joined here.
global_connect

# Scan chains from the new positions
source [file dirname [info script]]/scan_stitch.tcl

# Buffer tree of the scan enable from the same positions
source [file dirname [info script]]/scan_enable_tree.tcl
