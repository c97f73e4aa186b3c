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
