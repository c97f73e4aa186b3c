# ==========================================================================
# cts_axi.tcl : axi_clk root delay matched to clk
# ==========================================================================

# axi_clk clocks only the register file beside its pin, so its own tree is
# short, while clk reaches the same registers through the trunk and back from
# the strip centre. A chain of buffers between the axi_clk pin and its tree
# brings the two mean arrivals together. One buffer is added to measure the
# step at each corner, and the count that leaves the smaller worst gap over
# the corners is then completed.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set pin    [$block findBTerm axi_clk]
set box    [$pin getBBox]
set corners $::env(CORNERS)

set delay_cell BUFx4_ASAP7_75t_L
set location   [list [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]

proc arrival_gaps {corners} {
  set gaps {}
  foreach corner $corners {
    dict set gaps $corner [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]
  }
  return $gaps
}

proc add_delay_buffer {pin cell location index} {
  insert_buffer -net [[$pin getNet] getName] -buffer_cell $cell -location $location \
    -buffer_name clkaxi_delay_$index -net_name clkaxi_delay
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Step at each corner
# --------------------------------------------------------------------------

set start [arrival_gaps $corners]
set count 0
if {[tcl::mathfunc::min {*}[dict values $start]] > 0} {
  add_delay_buffer $pin $delay_cell $location $count
  incr count
  set after [arrival_gaps $corners]

  set best_count 1
  set best_gap   1e9
  for {set trial 0} {$trial <= 60} {incr trial} {
    set worst 0.0
    foreach corner $corners {
      set step [expr {[dict get $start $corner] - [dict get $after $corner]}]
      set worst [expr {max($worst, abs([dict get $start $corner] - $trial * $step))}]
    }
    if {$worst < $best_gap} {
      set best_gap   $worst
      set best_count $trial
    }
  }
  if {$best_count == 60} { error "cts_axi: axi_clk would need more than 60 delay buffers" }

  # The measured buffer stays in, so the chain is never shorter than one
  while {$count < $best_count} {
    add_delay_buffer $pin $delay_cell $location $count
    incr count
  }
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

foreach corner $corners {
  puts [format "cts_axi: %s clk mean %.1f ps, axi_clk mean %.1f ps, before the chain %.1f ps apart" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] [dict get $start $corner]]
}
puts "cts_axi: $count delay buffers of $delay_cell at the root of axi_clk"
