# ==========================================================================
# scan_twins.tcl : scan twin of each ASAP7 flop and synchronizer query
# ==========================================================================

# SDFH and SDFL have only QN, like the DFFHQN and DFFLQN they replace, so the
# functional path keeps its polarity and only the scan path inverts.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_${suffix}"
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# A synchronizer's first stage is the flop that samples a reset pin, directly
# or through buffers.
proc samples_reset_pin {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match *rst_n [$bterm getName]]} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
