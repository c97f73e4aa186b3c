# ==========================================================================
# eco_timing.tcl : hold and clock-pin slew repair at the three corners
# ==========================================================================

# Runs in the flow's environment (its make target 'run') with the three
# corners that sign-off reads. ECO_STAGE=grt works on the globally routed
# database 5_1_grt_flow.odb with global-route parasitics and writes
# 5_1_grt.odb. The flow's own repair there times slow and fast only, and
# the stage's closing estimate can differ from the one it repaired on (run
# 029: +11.7 ps of hold at the repair's end, -19.5 ps at the stage's close,
# -17.1 ps at sign-off). ECO_STAGE=route works on the routed database with
# the parasitics of flow/eco_extract.tcl and writes 5_4_eco_placed.odb for
# flow/eco_route.tcl, or the flag 5_4_eco_none.
#
# ECO_MODE=shift lists the shift mode pins under the hold margin, and
# ECO_MODE=func makes the edits. At global routing the edits take up to
# ECO_ROUNDS rounds, each timed again on new global routes, and the session
# fails on hold below 0, on setup below 0 made worse by the edits, or on
# clock-pin slew over ECO_SLEW_LIMIT at TT. At the routed stage any pin left
# under its aim fails the session.
source $::env(SCRIPTS_DIR)/util.tcl

set results $::env(RESULTS_DIR)

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
# The hold margin at global routing is the flow's own (HOLD_SLACK_MARGIN)
set stage        [eco_setting ECO_STAGE route]
set mode         [eco_setting ECO_MODE func]
set hold_margin  [eco_setting ECO_HOLD_MARGIN \
                   [expr {$stage eq "grt" ? [eco_setting HOLD_SLACK_MARGIN 12.0] : 10.0}]]
set setup_margin [eco_setting ECO_SETUP_MARGIN 10.0]
set slew_target  [eco_setting ECO_CLOCK_SLEW 55.0]
set slew_limit   [eco_setting ECO_SLEW_LIMIT 60.0]
if {$mode ni {func shift}} { error "eco_timing: ECO_MODE is $mode, not func or shift" }
if {$stage eq "grt"} {
  set input      $results/5_1_grt_flow.odb
  set output     $results/5_1_grt.odb
  set shift_list $results/5_1_grt_shift_hold.tcl
  set none_flag  ""
  set rounds     [eco_setting ECO_ROUNDS 3]
  set prefix     grt
} elseif {$stage eq "route"} {
  set input      $results/5_3_route_before_eco.odb
  set output     $results/5_4_eco_placed.odb
  set shift_list $results/5_4_eco_shift_hold.tcl
  set none_flag  $results/5_4_eco_none
  set rounds     1
  set prefix     eco
} else {
  error "eco_timing: ECO_STAGE is $stage, not grt or route"
}

# ECO_CHECK=1 times the repaired database in shift mode and fails on any
# hold below 0, since the edits are made in functional mode
set check [eco_setting ECO_CHECK 0]
if {$check} {
  if {$stage ne "grt" || $mode ne "shift"} { error "eco_timing: ECO_CHECK is for ECO_STAGE=grt and ECO_MODE=shift" }
  set input $output
}
if {![file exists $input]} { error "eco_timing: no database $input" }

# --------------------------------------------------------------------------
# Corners, database, parasitics and constraints
# --------------------------------------------------------------------------

# The kit's ICG arcs pass a clock edge only when ENA or SE is unknown, so
# with test_mode held at 1 in shift mode the gated registers would go
# untimed. The sequential libraries are read from run-time copies without
# that condition.
proc ungated_copy {lib} {
  global results
  if {![string match *_SEQ_* [file tail $lib]]} { return $lib }
  set in [open $lib rb]
  set text [read $in]
  close $in
  if {[string match *.gz $lib]} { set text [zlib gunzip $text] }
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
  if {$count == 0} { error "eco_timing: no ICG condition found in $lib" }
  file mkdir $results/eco_liberty
  set copy $results/eco_liberty/[regsub {\.gz$} [file tail $lib] {}]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

set scenes {slow typical fast}
define_corners {*}$scenes
foreach {scene files} [list slow $::env(WC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES) \
                            fast $::env(BC_NLDM_LIB_FILES)] {
  foreach lib [concat $files $::env(ADDITIONAL_LIBS)] { read_liberty -corner $scene [ungated_copy $lib] }
}
read_db $input

# Global routing of the edited nets keeps the flow's layers and reserves
source $::env(FASTROUTE_TCL)
source [file dirname [info script]]/grt_layers.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

if {$stage eq "route"} {
  # As in flow/eco_extract.tcl: a net named like a cell would not map back
  # from the SPEF
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_out" }
  }
  set spef $results/5_3_route_before_eco.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
    error "eco_timing: $spef is missing or older than the database, run flow/eco_extract.tcl first"
  }
  foreach scene $scenes { read_spef -corner $scene $spef }
  set parasitics_source $spef
} else {
  # The platform's layer and via resistances, as the flow's own estimate
  source $::env(SET_RC_TCL)
  set parasitics_source $input
}

# Port budgets follow the built tree (see flow/post_cts.tcl). The mode
# files sit side by side.
set ::clock_tree_built 1
source [file join [file dirname $::env(BOWHEAD_SDC)] $mode.sdc]
set_propagated_clock [all_clocks]
if {$stage eq "grt"} { estimate_parasitics -global_routing }

# --------------------------------------------------------------------------
# Measures
# --------------------------------------------------------------------------

# Slew at one corner, the worse of rise and fall, in ps
proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach rf {rise fall} {
    set value [sta::Vertex_slew_scenes_string $vertex $rf [list [sta::find_scene $scene]] max 0 4]
    if {![string is double -strict $value]} { error "eco_timing: no slew at $scene for [get_full_name $pin]: $value" }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# Worst slack over the corners of the paths to one pin, in ps, or "" where
# no path is timed
proc pin_slack {pin side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc worst_slack {side scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Latest rising clock arrival over the corners (the slow one), in ps
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_pins {} {
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  return $pins
}

proc report_state {label} {
  global scenes slew_target
  puts "eco_timing: $label"
  foreach scene $scenes {
    puts [format "  %-8s setup %8.1f ps   hold %8.1f ps" $scene \
      [worst_slack max $scene] [worst_slack min $scene]]
  }
  set worst 0.0
  set over 0
  foreach pin [clock_pins] {
    set slew [pin_slew $pin typical]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_target} { incr over }
  }
  puts [format "  clock pin slew at typical %.1f ps, %d pins over %.1f ps" $worst $over $slew_target]
}

proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[lsearch -exact $endpoints $pin] < 0} { lappend endpoints $pin }
  }
  return $endpoints
}

report_state "$mode mode [expr {$check ? {after the repair} : {before the edits}}]"
set setup_start [dict create]
foreach scene $scenes { dict set setup_start $scene [worst_slack max $scene] }

# --------------------------------------------------------------------------
# Shift mode list
# --------------------------------------------------------------------------

if {$mode eq "shift" && $check} {
  set failed {}
  foreach scene $scenes {
    set worst [worst_slack min $scene]
    if {$worst ne "" && $worst < 0} { lappend failed [format "hold %.1f ps at %s" $worst $scene] }
  }
  foreach pin [hold_endpoints 0.0] {
    puts [format "eco_timing: shift mode %-80s hold %6.1f ps" [get_full_name $pin] [pin_slack $pin min]]
  }
  if {[llength $failed]} { error "eco_timing: shift mode after the repair: [join $failed {; }]" }
  puts "eco_timing: shift mode after the repair meets hold at every corner"
  exit
}

if {$mode eq "shift"} {
  set listed {}
  foreach pin [hold_endpoints $hold_margin] {
    set slack [pin_slack $pin min]
    lappend listed [list [get_full_name $pin] $slack]
    puts [format "eco_timing: shift mode %-80s hold %6.1f ps" [get_full_name $pin] $slack]
  }
  set out [open $shift_list w]
  puts $out "# Written by flow/eco_timing.tcl: shift mode pins under $hold_margin ps of hold"
  puts $out [list set shift_hold $listed]
  close $out
  puts "eco_timing: [llength $listed] pins under $hold_margin ps of hold in shift mode"
  exit
}

if {![file exists $shift_list] || [file mtime $shift_list] < [file mtime $parasitics_source]} {
  error "eco_timing: $shift_list is missing or older than the parasitics, run the shift mode session first"
}
source $shift_list
file delete -force $output
if {$none_flag ne ""} { file delete -force $none_flag }

# --------------------------------------------------------------------------
# Routing state before the edits
# --------------------------------------------------------------------------

# A cell's flavours share one footprint, so a flavour swap changes no wire
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
}

proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc connection_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
    dict set state [$net getName] [list [llength [$net getBTerms]] $pins]
  }
  return $state
}

if {$stage eq "route"} { remove_fillers }
set cells_before [placement_state $block]
set nets_before  [connection_state $block]


# --------------------------------------------------------------------------
# Clock leaf split
# --------------------------------------------------------------------------

set leaf_masters {}
foreach name {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12} {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "eco_timing: no cell ${name}_ASAP7_75t_L" }
  lappend leaf_masters $master
}

# A pin's own place, since a macro's origin is far from its pins
proc iterm_um {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_um $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_sinks {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend iterms $iterm }
  }
  return $iterms
}

# Data pins of the registers on the moved clock pins, for their setup
proc data_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    foreach data [[$iterm getInst] getITerms] {
      if {![$data isInputSignal] || $data eq $iterm} continue
      set net [$data getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      lappend pins [sta_pin $data]
    }
  }
  return $pins
}



# --------------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------------

set hold_masters {}
foreach name {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "eco_timing: no cell ${name}_ASAP7_75t_L" }
  lappend hold_masters $master
}

# Delay of the buffers that this session put ahead of a pin, at the fast
# corner
proc added_delay {pin} {
  global prefix
  set delay 0.0
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}_hold_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set input [sta::find_pin "[$buffer getName]/A"]
    set output [sta::find_pin "[$buffer getName]/Y"]
    set delay [expr {$delay + min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                                   [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set iterm [$buffer findITerm A]
  }
  return $delay
}

# Hold buffers of this stage in series ahead of a pin
proc hold_chain {pin} {
  global prefix
  set count 0
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}_hold_* [[$driver getInst] getName]]} break
    incr count
    set iterm [[$driver getInst] findITerm A]
  }
  return $count
}

# A pin with no hold check in functional mode meets it
proc hold_met {pin} {
  global hold_margin
  set slack [pin_slack $pin min]
  return [expr {$slack eq "" || $slack >= $hold_margin}]
}

# Buffers go in series ahead of the pin, each the smallest that reaches the
# aim or else the largest that keeps setup. The aim is the functional mode's
# hold slack, or the shift mode's less its deficit where that is larger.
set inserted 0
proc repair_hold {pin shift_deficit} {
  global hold_margin setup_margin hold_masters block inserted prefix
  set pin_name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [sta::sta_to_db_pin $pin]
  set hold_before  [pin_slack $pin min]
  set setup_before [pin_slack $pin max]
  set aim_met {expr {[hold_met $pin] && [added_delay $pin] >= $shift_deficit}}

  for {set count [hold_chain $pin]} {$count < 3 && ![eval $aim_met]} {incr count} {
    # The buffer is made in the database itself. The resizer's
    # insert_buffer stops with EST-0104 once the parasitics come from
    # global routes loaded with the database.
    incr inserted
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [lindex $hold_masters 0] ${prefix}_hold_$inserted]
    set buffer_net [odb::dbNet_create $block ${prefix}_hold_net_$inserted]
    if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
      error "eco_timing: no new cell ${prefix}_hold_$inserted or net ${prefix}_hold_net_$inserted ahead of $pin_name"
    }
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    lassign [iterm_um $iterm] x y
    $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    $buffer setPlacementStatus PLACED

    set kept ""
    foreach master $hold_masters {
      $buffer swapMaster $master
      set setup [pin_slack $pin max]
      if {$setup ne "" && $setup < $setup_margin} break
      set kept $master
      if {[eval $aim_met]} break
    }
    # A pin whose setup cannot take the buffer keeps what it has
    if {$kept eq ""} {
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      incr inserted -1
      puts "eco_timing: $pin_name takes no further hold buffer with $setup_margin ps of setup"
      break
    }
    $buffer swapMaster $kept
    if {$kept ne [lindex $hold_masters end] && ![eval $aim_met]} break
  }
  set hold  [pin_slack $pin min]
  set setup [pin_slack $pin max]
  puts [format "eco_timing: %-80s hold %6s -> %6s ps, setup %7s -> %7s ps, %.1f ps added at fast" \
    $pin_name {*}[lmap value [list $hold_before $hold $setup_before $setup] {
      expr {$value eq "" ? "none" : [format %.1f $value]} }] [added_delay $pin]]
  return [eval $aim_met]
}


# --------------------------------------------------------------------------
# Rounds of edits
# --------------------------------------------------------------------------

# A pin that an edit cannot bring to its aim is given up, so that later
# rounds leave it alone, and is reported
set splits 0
set given_up [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  global_route -start_incremental
  set splits_before   $splits
  set inserted_before $inserted
  set placed_before   [placement_state $block]
  set left {}

  set over_nets [dict create]
  foreach pin [clock_pins] {
    if {[pin_slew $pin typical] <= $slew_target} continue
    if {[dict exists $given_up [get_full_name $pin]]} continue
    dict lappend over_nets [[[sta::sta_to_db_pin $pin] getNet] getName] [sta::sta_to_db_pin $pin]
  }

  # Mean register clock arrival at the slow corner
  set register_pins [all_registers -clock_pins]
  set mean_arrival 0.0
  foreach pin $register_pins { set mean_arrival [expr {$mean_arrival + [pin_arrival $pin]}] }
  set mean_arrival [expr {$mean_arrival / [llength $register_pins]}]

  # The pins over the target move, with every sink nearer to their centroid
  # than to the driver, to a copy of the driver fed from the driver's input
  # net. The moved pins lose the long wire and arrive earlier. Of the buffers
  # that keep every pin of both nets within the target and the moved
  # registers' setup above the margin, the one that brings them closest to
  # the mean register arrival is kept.
  dict for {name over_iterms} $over_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      foreach iterm $over_iterms { dict set given_up [get_full_name [sta_pin $iterm]] 1 }
      lappend left "$name (clock net over the slew target without a buffer as its driver)"
      continue
    }
    set leaf [$driver getInst]
    set leaf_at [iterm_um $driver]
    set centre [centroid $over_iterms]
    set moved $over_iterms
    foreach iterm [net_sinks $net] {
      if {$iterm in $moved} continue
      set at [iterm_um $iterm]
      if {[distance $at $centre] < [distance $at $leaf_at]} { lappend moved $iterm }
    }
    if {[llength $moved] == [llength [net_sinks $net]]} {
      foreach iterm $over_iterms { dict set given_up [get_full_name [sta_pin $iterm]] 1 }
      lappend left "$name (a split would take every sink)"
      continue
    }
    set centre [centroid $moved]
    set moved_pins [lmap iterm $moved { sta_pin $iterm }]
    set setup_pins [data_pins $moved]
    set arrival_before 0.0
    foreach pin $moved_pins { set arrival_before [expr {$arrival_before + [pin_arrival $pin]}] }
    set arrival_before [expr {$arrival_before / [llength $moved_pins]}]
    puts "eco_timing: $name, sinks to move: [join [lmap pin $moved_pins { get_full_name $pin }] {, }]"

    set suffix [expr {$round == 1 ? "_${prefix}_split" : "_${prefix}_split$round"}]
    set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]$suffix"]
    set copy_net [odb::dbNet_create $block "${name}$suffix"]
    if {$copy eq "NULL" || $copy_net eq "NULL"} { error "eco_timing: no new cell or net named [$leaf getName]$suffix" }
    $copy setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
    $copy setPlacementStatus PLACED
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $copy_net
    }

    set chosen ""
    set best ""
    set all_pins [lmap iterm [concat [net_sinks $net] [net_sinks $copy_net]] { sta_pin $iterm }]
    foreach master $leaf_masters {
      $copy swapMaster $master
      set worst_slew 0.0
      foreach pin $all_pins { set worst_slew [expr {max($worst_slew, [pin_slew $pin typical])}] }
      set arrival 0.0
      foreach pin $moved_pins { set arrival [expr {$arrival + [pin_arrival $pin]}] }
      set arrival [expr {$arrival / [llength $moved_pins]}]
      set setup ""
      foreach pin $setup_pins {
        set slack [pin_slack $pin max]
        if {$slack ne "" && ($setup eq "" || $slack < $setup)} { set setup $slack }
      }
      puts [format "eco_timing: %s with %s: clock pin slew %.1f ps, moved pins at %.1f ps (were %.1f, mean %.1f), their setup %s ps" \
        $name [$master getName] $worst_slew $arrival $arrival_before $mean_arrival \
        [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}]]
      if {$worst_slew > $slew_target || ($setup ne "" && $setup < $setup_margin)} continue
      if {$best eq "" || abs($arrival - $mean_arrival) < $best} {
        set best [expr {abs($arrival - $mean_arrival)}]
        set chosen $master
      }
    }
    if {$chosen eq ""} {
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      foreach iterm $over_iterms { dict set given_up [get_full_name [sta_pin $iterm]] 1 }
      lappend left "$name (no buffer brings the split within $slew_target ps with setup kept)"
      continue
    }
    $copy swapMaster $chosen
    puts [format "eco_timing: %s split, %d sinks moved to %s (%s) at (%.2f, %.2f)" $name \
      [llength $moved] [$copy getName] [$chosen getName] {*}$centre]
    incr splits
  }
  global_connect
  puts "eco_timing: $splits clock leaf nets split"

  set endpoints [hold_endpoints $hold_margin]
  puts "eco_timing: [llength $endpoints] pins under $hold_margin ps of hold in functional mode, [llength $shift_hold] in shift mode"
  foreach pin $endpoints {
    if {[$pin is_top_level_port]} {
      lappend left "[get_full_name $pin] (port, [format %.1f [pin_slack $pin min]] ps)"
      continue
    }
    if {[dict exists $given_up [get_full_name $pin]]} continue
    if {![repair_hold $pin 0.0]} {
      lappend left [get_full_name $pin]
      dict set given_up [get_full_name $pin] 1
    }
  }

  # Shift mode's pins, timed before the edits, take the delay that they lack
  foreach entry $shift_hold {
    lassign $entry pin_name slack
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { error "eco_timing: no pin $pin_name from the shift mode list" }
    if {[$pin is_top_level_port]} { lappend left "$pin_name (port, shift mode)"; continue }
    set deficit [expr {$hold_margin - $slack}]
    if {[added_delay $pin] >= $deficit || [dict exists $given_up $pin_name]} continue
    if {![repair_hold $pin $deficit]} {
      lappend left "$pin_name (shift mode)"
      dict set given_up $pin_name 1
    }
  }
  global_connect
  puts "eco_timing: $inserted hold buffers inserted"

  report_state "functional mode after the edits of round $round"
  foreach pin [clock_pins] {
    if {[pin_slew $pin typical] > $slew_target} { lappend left "[get_full_name $pin] (clock slew)" }
  }
  if {[llength $left]} {
    if {$stage eq "route"} {
      error "eco_timing: [llength $left] pins left under their aim: [join $left {, }]"
    }
    puts "eco_timing: round $round left [llength $left] pins under their aim: [join $left {, }]"
  }
  if {$splits == $splits_before && $inserted == $inserted_before} {
    if {$stage eq "route"} {
      close [open $none_flag w]
      puts "eco_timing: no edit called for"
      exit
    }
    global_route -end_incremental
    puts "eco_timing: round $round, no edit called for"
    break
  }

  # --------------------------------------------------------------------------
  # Legalisation and wires to route again
  # --------------------------------------------------------------------------

  # Only new cells move in legalisation
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} continue
    if {[lindex [dict get $placed_before $name] 0] ne [footprint $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
  detailed_placement
  foreach inst $unchanged { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # At global routing no net has wires yet
  if {$stage eq "route"} {
    proc touch_nets {inst with_clock} {
      upvar touched touched
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {!$with_clock && [$net getSigType] eq "CLOCK"} continue
        dict set touched [$net getName] $net
      }
    }

    set touched [dict create]
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set now [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
      if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
      lappend changed $inst
      touch_nets $inst 1
    }

    # A routed pin beside a new cell can lose its access point, which stops the
    # router (DRT-1231), so the signal nets of the cells beside each changed
    # cell are routed again too. Their clock nets keep their wires, so that no
    # leaf's slew moves unseen; flow/route_retry.tcl deals with any clock pin
    # that still loses its access.
    set reach [expr {round(0.5 * $dbu)}]
    set rows  [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} continue
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set neighbours 0
    foreach inst $changed {
      set box [$inst getBBox]
      foreach y [list [$box yMin] [expr {2 * [$box yMin] - [$box yMax]}] [$box yMax]] {
        if {![dict exists $rows $y]} continue
        foreach entry [dict get $rows $y] {
          lassign $entry x0 x1 other
          if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
          touch_nets $other 0
          incr neighbours
        }
      }
    }
    puts "eco_timing: [llength $changed] cells changed, $neighbours cells beside them"
    dict for {name state} [connection_state $block] {
      if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state} {
        dict set touched $name [$block findNet $name]
      }
    }
    set destroyed 0
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "eco_timing: [dict size $touched] nets changed, wires of $destroyed destroyed"
  }

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$stage.rpt
  if {$stage eq "route"} break

  # The edited nets now have global routes of their own: time again
  estimate_parasitics -global_routing
  report_state "functional mode on the global routes of round $round"
  set open_pins 0
  foreach pin [hold_endpoints $hold_margin] {
    if {![dict exists $given_up [get_full_name $pin]]} { incr open_pins }
  }
  foreach pin [clock_pins] {
    if {[pin_slew $pin typical] > $slew_target && ![dict exists $given_up [get_full_name $pin]]} { incr open_pins }
  }
  if {$open_pins == 0} break
  puts "eco_timing: $open_pins pins under their aim after round $round"
}

# --------------------------------------------------------------------------
# Verdict at global routing and the database
# --------------------------------------------------------------------------

if {$stage eq "grt"} {
  set failed {}
  foreach scene $scenes {
    set worst [worst_slack min $scene]
    if {$worst ne "" && $worst < 0} { lappend failed [format "hold %.1f ps at %s" $worst $scene] }
    set setup [worst_slack max $scene]
    set start [dict get $setup_start $scene]
    puts [format "eco_timing: setup at %s %.1f ps before the edits, %.1f ps after" $scene $start $setup]
    if {$setup < 0 && $setup < $start - 1.0} {
      lappend failed [format "setup %.1f ps at %s, %.1f ps before the edits" $setup $scene $start]
    }
  }
  foreach pin [clock_pins] {
    set slew [pin_slew $pin typical]
    if {$slew > $slew_limit} { lappend failed [format "%s clock slew %.1f ps at typical" [get_full_name $pin] $slew] }
  }
  set under [hold_endpoints $hold_margin]
  puts "eco_timing: $splits clock leaf splits and $inserted hold buffers in all,\
    [llength $under] pins under $hold_margin ps of hold left"
  foreach pin $under { puts [format "eco_timing:   %-80s hold %6.1f ps" [get_full_name $pin] [pin_slack $pin min]] }
  if {[llength $failed]} { error "eco_timing: limits missed at global routing: [join $failed {; }]" }
}
orfs_write_db $output
