# ==========================================================================
# final_report.tcl : supply layer resistance and parasitics per corner
# ==========================================================================

# --------------------------------------------------------------------------
# Supply layers
# --------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, so the report's drop
# analysis stops on the straps there (PSM-0021). The values, in kOhm per um,
# are the extraction rules' figures for those layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# --------------------------------------------------------------------------
# Parasitics per corner
# --------------------------------------------------------------------------

# The stock report reads its SPEF once, without a corner, and left fast
# corner hold 6 ps away from sign-off's. read_spef is wrapped so that such a
# read goes to each corner in turn.
if {[info commands ::read_spef_one_corner] eq ""} {
  rename ::read_spef ::read_spef_one_corner

  proc ::read_spef {args} {
    if {"-corner" in $args || ![info exists ::env(CORNERS)]} {
      return [::read_spef_one_corner {*}$args]
    }
    foreach corner $::env(CORNERS) {
      ::read_spef_one_corner -corner $corner {*}$args
    }
  }
}

# --------------------------------------------------------------------------
# Net names
# --------------------------------------------------------------------------

# Verilog readers refuse a net that shares its name with a cell, which
# odb allows. Such a net takes the suffix _out before the netlist is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
    incr renamed
  }
}
puts "final_report: $renamed nets renamed apart from cells"
