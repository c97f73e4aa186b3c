# ==========================================================================
# vt_share.tcl : SLVT share of the standard cells
# ==========================================================================

# Counts every placed standard cell of the routed database by the flavour
# suffix of its master (_L, _R, _SL). Taps, fill and decap are left out of
# both counts, since they carry no logic and their flavour follows the
# flow's fill list. Macros are no standard cells.
set limit_pct 28.0

if {[info exists ::env(ROUTED_ODB)]} {
  set database $::env(ROUTED_ODB)
} else {
  set database $::env(RESULTS_DIR)/6_final.odb
}
if {![file isfile $database]} {
  puts "vt_share: FAIL, no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Counts by flavour
# --------------------------------------------------------------------------

set counts     [dict create L 0 R 0 SL 0]
set left_out   0
set unparsed   {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unparsed "[$inst getName] ([$master getName])"
    continue
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unparsed]} {
  puts "vt_share: FAIL, [llength $unparsed] cells of no known flavour: [lrange $unparsed 0 4]"
  exit 1
}
if {$total == 0} {
  puts "vt_share: FAIL, $database holds no standard cells"
  exit 1
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts "vt_share: database $database"
puts [format "vt_share: standard cells %d (LVT %d, RVT %d, SLVT %d), taps, fill and decap left out %d" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $left_out]
if {$share > $limit_pct} {
  puts [format "vt_share: FAIL, SLVT share %.2f%%, limit %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "vt_share: PASS, SLVT share %.2f%%, limit %.1f%%" $share $limit_pct]
