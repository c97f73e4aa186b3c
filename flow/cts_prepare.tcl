# ==========================================================================
# cts_prepare.tcl : clock wire model, bank pins and the centre root
# ==========================================================================

global bank_clock_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Clock wires
# --------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# to M7 and its long runs land on M5 at 19 ohm/um. The stock figure makes the
# builder put in buffers that the routed tree does not need.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Bank clock pins
# --------------------------------------------------------------------------

# The builder puts macros on a tree of their own, clocked well before the
# flops. The bank clock pins are taken off clk here and hung on the register
# tree afterwards by cts_banks.tcl.
set clock_net [[$block findBTerm clk] getNet]
set bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend bank_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
}
foreach entry $bank_clock_pins {
  lassign $entry inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts_prepare: [llength $bank_clock_pins] bank clock pins taken off clk"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# Synthesis maps every clock gate to ICGx1, which then drives the root of its
# own subtree. Its delay follows that wire closely, so gated branches spread
# apart once routed (run 017's latest branch had 77 ps in the gate alone).
# ICGx5 before the tree took the latest branch from 517.6 to 469.4 ps at SS
# (run 019), and the delay padding that the other branches need with it.
set gates 0
set gates_sized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name]} continue
  incr gates
  if {![regexp {^ICGx1_(ASAP7_75t_\w+)$} $master_name -> flavour]} continue
  replace_cell [get_cells [$inst getName]] ICGx5_$flavour
  incr gates_sized
}
if {$gates_sized == 0 || $gates_sized != $gates} {
  error "cts_prepare: $gates_sized of $gates clock gates sized to ICGx5"
}
puts "cts_prepare: $gates_sized clock gates sized to ICGx5"

# --------------------------------------------------------------------------
# Root at the strip centre
# --------------------------------------------------------------------------

# The clock pin is at the west end of the strip. A root buffer placed by hand
# at the middle of the core makes the pin's net the trunk to the centre, and
# the builder balances the east and west arms below it. Where a bank covers
# the middle, the root goes down into the band below the banks. The builder
# takes a net that drives one of its own buffer cells as built, so the root
# is a BUFx16f, which the buffer list leaves out.
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} { set band_top [expr {min($band_top, [$box yMin])}] }
}
set centre_y [expr {([$core yMin] + $band_top) / 2}]

insert_buffer -net [$clock_net getName] -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]] \
  -buffer_name clk_root -net_name clk_centre
puts [format "cts_prepare: root buffer clk_root at %.2f %.2f um, the middle of the core" \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Trunk repeater half-way between the clock pin and the root
# Without it the chip's driver alone drives the 154 um trunk, and run 022
# read 329.1 ps of slew at the root's input at SS against 320 ps. Beside the
# pin (run 025) the repeater still drove the whole length. It goes on the
# root's input pin, since insert_buffer on the port's net puts the new cell
# after the root.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_x [expr {double($centre_x) / $dbu / 2.0}]
set root    [[[$block findBTerm clk] getNet] getITerms]
if {[llength $root] != 1 || ![string match clk_root* [[[lindex $root 0] getInst] getName]]} {
  error "cts_prepare: the clock pin does not drive the root buffer alone"
}
set root [lindex $root 0]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
  -load_pins [list [get_pins "[[$root getInst] getName]/[[$root getMTerm] getName]"]] \
  -location [list $trunk_x [expr {double($pin_y) / $dbu}]] \
  -buffer_name clk_trunk -net_name clk_trunk
set loads [[[$block findBTerm clk] getNet] getITerms]
if {[llength $loads] != 1 || ![string match clk_trunk* [[[lindex $loads 0] getInst] getName]]} {
  error "cts_prepare: the clock pin does not drive the trunk repeater alone"
}
puts [format "cts_prepare: trunk repeater [[[lindex $loads 0] getInst] getName] at %.2f %.2f um, half-way along the trunk" \
  $trunk_x [expr {double($pin_y) / $dbu}]]
