# ==========================================================================
# scan_replace.tcl : swap every flop for its scan twin by odb
# ==========================================================================

source [file dirname [info script]]/scan_twins.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# OpenROAD's scan_replace crashes on this platform, so the swap is done by odb.
# The scan input takes the flop's own output until the chains are stitched,
# which keeps the netlist legal without long wires or tie cells.
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name] || [string match SDF* $master_name]} continue

  if {[samples_reset_pin $inst]} {
    lappend kept [$inst getName]
    continue
  }

  set twin_name [scan_twin $master_name]
  if {$twin_name eq ""} {
    error "scan_replace: [$inst getName] is a $master_name, which has no scan twin"
  }

  # dbInst swapMaster refuses a master with more pins, so the flop is made
  # again under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]

  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SE] connect $scan_en
  [$twin findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan_replace: $swapped flops swapped for their scan twins"
puts "scan_replace: [llength $kept] synchronizer first stages kept: [join $kept {, }]"
