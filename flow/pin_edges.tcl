# ==========================================================================
# pin_edges.tcl : pin groups by interface edge
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# Span of a set of banks along the north edge, from the macros themselves
proc bank_span {pattern} {
  set low  1e12
  set high -1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set low  [expr {min($low, [um [$box xMin]])}]
    set high [expr {max($high, [um [$box xMax]])}]
  }
  return [list $low $high]
}

set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# --------------------------------------------------------------------------
# North, track streams over their banks
# --------------------------------------------------------------------------

lassign [bank_span {g_pos_bank.*u_ram$}] pos_low pos_high
lassign [bank_span {g_neg_bank.*u_ram$}] neg_low neg_high

set_io_pin_constraint -pin_names [port_names track_pos_*] -region top:$pos_low-$pos_high

# The negative stream feeds every negative bank, so its pins spread over the
# two stretches of edge between the outer negative banks and the positive
# group, low bits to the west.
set neg_ports [lsort -dictionary [port_names track_neg_*]]
set half      [expr {[llength $neg_ports] / 2}]
set margin    2.0

set_io_pin_constraint -pin_names [lrange $neg_ports 0 [expr {$half - 1}]] \
  -region top:$neg_low-[expr {$pos_low - $margin}]
set_io_pin_constraint -pin_names [lrange $neg_ports $half end] \
  -region top:[expr {$pos_high + $margin}]-$neg_high

# --------------------------------------------------------------------------
# South, clusters at the centre
# --------------------------------------------------------------------------

set cluster_low  [expr {$pos_low - 20.0}]
set cluster_high [expr {$pos_high + 20.0}]

set_io_pin_constraint -pin_names [port_names cluster_*] -region bottom:$cluster_low-$cluster_high

# --------------------------------------------------------------------------
# East, photons toward the global sorter
# --------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names photon_*] -region right:*

# --------------------------------------------------------------------------
# West, clocks, resets, register port and test
# --------------------------------------------------------------------------

# Both clocks enter at mid-height, where the trunk to the strip centre starts
set middle [expr {$die_height / 2}]

set_io_pin_constraint -pin_names {clk axi_clk} \
  -region left:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
set_io_pin_constraint -pin_names [port_names rst_n axi_rst_n s_axi_* scan_* test_mode] -region left:*

puts [format "pin_edges: track_pos %.1f to %.1f um, track_neg %.1f to %.1f um, cluster %.1f to %.1f um" \
  $pos_low $pos_high $neg_low $neg_high $cluster_low $cluster_high]
