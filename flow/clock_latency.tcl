# ==========================================================================
# clock_latency.tcl : clock latency of register pins by corner
# ==========================================================================

# A register's latency is taken at its active edge, midway between the early
# and the late arrival, so that the OCV derates cancel out. Timing must be up
# to date, or the path iterator finds nothing.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Latency in ps of one clock pin for one clock, at the named corner or at the
# only one loaded, or an empty string where the clock does not reach it
proc pin_latency {pin clock_name {corner ""}} {
  set vertex [lindex [$pin vertices] 0]
  set edge   [active_edge $vertex]
  set clock  [sta::find_clock $clock_name]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene name mark]} continue
      if {$name ne $clock_name || ($corner ne "" && $scene ne $corner)} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {([$path arrival] - [$clock time $source_edge]) * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}
