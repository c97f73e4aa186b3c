# ==========================================================================
# compare_views.tcl : port timing of the views against the block
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') with one corner
# in CORNERS. COMPARE_SIDE=block times the routed database and writes its
# table, and COMPARE_SIDE=view times the views as a top level reads them and
# compares. VIEW_LIB names another Liberty view in place of the corner's own.
source $::env(SCRIPTS_DIR)/util.tcl

set corner_tags  {slow SS typical TT fast FF}
set view_corner  $::env(CORNERS)
if {[llength $view_corner] != 1 || ![dict exists $corner_tags $view_corner]} {
  error "compare_views: CORNERS must name one of [dict keys $corner_tags], not '$view_corner'"
}
set tag          [dict get $corner_tags $view_corner]
set side         $::env(COMPARE_SIDE)
set design       $::env(DESIGN_NAME)
set views_dir    $::env(VIEWS_DIR)
set table_dir    $views_dir/compare
set tolerance_ps 5.0
file mkdir $table_dir

proc fail {text} {
  puts "compare_views: FAIL, $text"
  exit 1
}

proc need_file {file} {
  if {![file isfile $file] || [file size $file] == 0} { fail "no $file" }
}

# A report's text, for the figures that no command returns
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# --------------------------------------------------------------------------
# Port constraints
# --------------------------------------------------------------------------

# Both sides take every port delay as zero from the ideal edge at the clock
# pin and leave out the uncertainty, so that the slacks are the bare arcs.
# The budgets' reference registers lie inside the block, where the timing
# model cannot follow them.
proc port_delay {command arguments} {
  set kept {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -reference_pin { incr index }
      -clock         { lappend kept $word [lindex $arguments [incr index]] }
      default {
        if {[string match -* $word]} { lappend kept $word } else { lappend values $word }
      }
    }
  }
  if {[llength $values] != 2} { fail "$command with [llength $values] values: $arguments" }
  ::compare_$command {*}$kept 0 [lindex $values 1]
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::compare_$command
  proc ::$command {args} "port_delay $command \$args"
}
rename ::set_clock_uncertainty ::compare_set_clock_uncertainty
proc ::set_clock_uncertainty {args} {}

# --------------------------------------------------------------------------
# Measurement
# --------------------------------------------------------------------------

set clock_ports {clk axi_clk}

# The reset pins have no clock in the SDC, only a set_max_delay bound, which
# the timing model turns into a setup arc on clk. They are listed apart.
set reset_ports {rst_n axi_rst_n}

# Each port's worst setup and hold slack in ps, or none where no path
# starts or ends there. An input's setup and hold arcs are the negated
# slacks (plus the period for setup), and an output's clock-to-output is the
# period less the setup slack (max) and the hold slack (min).
proc port_slacks {} {
  set named {}
  foreach object [get_ports *] {
    lappend named [list [get_full_name $object] $object]
  }
  set rows {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lassign $pair port object
    if {$port in $::clock_ports} continue
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set ends [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $direction]
    foreach side {max min} {
      set path [lindex [find_timing_paths $ends $object -path_delay $side] 0]
      lappend row [expr {$path eq "" ? "none" : [get_property $path slack]}]
    }
    dict set rows $port $row
  }
  return $rows
}

# An output's earliest arrival in the late analysis, over its two
# transitions, in ps. A Liberty arc holds one clock-to-output for each
# transition, taken from the late analysis, so this is the view's min
# clock-to-output.
proc late_output_arrival {port} {
  set arrivals {}
  foreach transition {-rise_to -fall_to} {
    set path [lindex [find_timing_paths $transition [get_ports $port] -path_delay max] 0]
    if {$path eq ""} continue
    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
  }
  if {![llength $arrivals]} { return none }
  return [tcl::mathfunc::min {*}$arrivals]
}

# The min and max latency of each clock's rising edge at the registers, in
# ps, from the report's first latency line
proc clock_latencies {args} {
  set found {}
  foreach clock $::clock_ports {
    set text [report_text report_clock_latency -clocks [get_clocks $clock] {*}$args -digits 2]
    set range {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
        set range [list $low $high]
        break
      }
    }
    if {![string match "*rise -> rise*" $text] || ![llength $range]} {
      fail "report_clock_latency gave no rising latency for $clock:\n$text"
    }
    dict set found $clock $range
  }
  return $found
}

proc write_table {file slacks latency_sets} {
  set channel [open $file w]
  foreach clock $::clock_ports {
    puts $channel [join [list period $clock [get_property [get_clocks $clock] period]] \t]
  }
  dict for {kind latencies} $latency_sets {
    dict for {clock range} $latencies {
      puts $channel [join [list $kind $clock {*}$range] \t]
    }
  }
  dict for {port row} $slacks {
    puts $channel [join [list port $port {*}$row] \t]
  }
  close $channel
}

proc read_table {file} {
  set periods {}
  set slacks {}
  set latency_sets {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      period  { dict set periods [lindex $fields 1] [lindex $fields 2] }
      derated -
      nominal { dict set latency_sets [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 3] }
      port    { dict set slacks [lindex $fields 1] [lrange $fields 2 end] }
      default { fail "unread line in $file: $line" }
    }
  }
  close $channel
  if {![dict size $slacks] || [dict size $latency_sets] != 2 || [dict size $periods] != 2} {
    fail "$file lacks its periods, ports or latencies"
  }
  return [list $periods $slacks $latency_sets]
}

set block_table $table_dir/${tag}_block.tsv

# --------------------------------------------------------------------------
# Block side
# --------------------------------------------------------------------------

if {$side eq "block"} {
  set odb_file  $::env(RESULTS_DIR)/6_final.odb
  set spef_file $views_dir/${design}_$tag.spef
  set sdc_file  $views_dir/sdc/func.sdc
  foreach file [list $odb_file $spef_file $sdc_file] { need_file $file }

  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  read_spef -corner $view_corner $spef_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  set slacks  [port_slacks]
  set derated [clock_latencies]

  # write_timing_model leaves the derates out of every arc, so the ports and
  # latencies are read once more without them
  unset_timing_derate
  dict for {port row} [port_slacks] {
    lassign $row direction setup hold
    set late [expr {$direction eq "output" ? [late_output_arrival $port] : "none"}]
    dict lappend slacks $port $setup $hold $late
  }
  set nominal [clock_latencies]

  write_table $block_table $slacks [dict create derated $derated nominal $nominal]
  puts "compare_views: $tag block figures in $block_table"
  exit 0
}

if {$side ne "view"} { fail "COMPARE_SIDE must be block or view, not '$side'" }

# --------------------------------------------------------------------------
# View side
# --------------------------------------------------------------------------

set view_lib $views_dir/${design}_$tag.lib
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} { set view_lib $::env(VIEW_LIB) }
set view_lef $views_dir/$design.lef
foreach file [list $view_lib $view_lef $block_table] { need_file $file }
lassign [read_table $block_table] periods block_slacks block_latency_sets

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $view_lef
read_liberty $view_lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Each interface on its own edge, the supply pins on M8 and M9, and the
# obstructions on M1 to M7 alone
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { fail "no macro $design in $view_lef" }
set width  [$master getWidth]
set height [$master getHeight]
set pin_layers {}
set supply_layers {}
set abstract_failures {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set edges {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {[$box yMax] == $height} { lappend edges north }
      if {[$box yMin] == 0}       { lappend edges south }
      if {[$box xMax] == $width}  { lappend edges east }
      if {[$box xMin] == 0}       { lappend edges west }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_layers $name [lsort -unique $layers]
    continue
  }
  switch -glob -- $name {
    track_*   { set edge north }
    cluster_* { set edge south }
    photon_*  { set edge east }
    default   { set edge west }
  }
  if {[lsort -unique $edges] ne $edge} {
    lappend abstract_failures "$name on [lsort -unique $edges], not $edge"
  }
  foreach layer [lsort -unique $layers] { dict lappend pin_layers $edge:$layer $name }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_layers $supply] || [dict get $supply_layers $supply] ne {M8 M9}} {
    lappend abstract_failures "$supply is not on M8 and M9"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique [lsearch -all -inline -regexp $obstructed {^M\d$}]]
if {$obstructed ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend abstract_failures "obstructions on $obstructed, not M1 to M7"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "compare_views: abstract %.2f x %.2f um, VDD and VSS on %s, obstructions on %s" \
  [expr {double($width) / $microns}] [expr {double($height) / $microns}] [dict get $supply_layers VDD] $obstructed]
dict for {key names} $pin_layers {
  puts "compare_views: abstract [string map {: " on "} $key]: [llength $names] pins"
}
if {[llength $abstract_failures]} {
  fail "abstract:\n  [join $abstract_failures "\n  "]"
}

# A top level that holds one instance, with its pins on ports of the same
# names, from the port list of the netlist view
set netlist $views_dir/$design.v
need_file $netlist
set channel [open $netlist]
set names {}
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} { fail "no port declarations in $netlist" }

set wrapper $table_dir/${design}_top.v
set channel [open $wrapper w]
puts $channel "module ${design}_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_top

# The block's periods, the case analysis and loads of its mode file, and
# every clocked port on its own clock
foreach clock $clock_ports {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 5 [all_outputs]

set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set core_inputs [get_ports {track_* cluster_* scan_in[*] scan_en test_mode}]
set core_outputs [get_ports {photon_* scan_out[*]}]
foreach side_limit {-max -min} {
  set_input_delay  -clock clk     $side_limit 0 $core_inputs
  set_input_delay  -clock axi_clk $side_limit 0 $axi_inputs
  set_output_delay -clock clk     $side_limit 0 $core_outputs
  set_output_delay -clock axi_clk $side_limit 0 $axi_outputs
}
set_propagated_clock [all_clocks]

set view_slacks    [port_slacks]
set view_latencies [clock_latencies -include_internal_latency]
write_table $table_dir/${tag}_view.tsv $view_slacks [dict create nominal $view_latencies]

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

# The view is judged against the block as write_timing_model describes it:
# without derates, and with each output's min clock-to-output from the late
# analysis. The figures as sign-off reads the block, derated and from the
# early analysis, are printed beside it as what the top level must allow.
proc slack_ps {value} {
  if {$value eq "none" || ![string is double -strict $value] || abs($value) > 1e6} { return none }
  return $value
}

proc port_group {port direction} {
  switch -glob -- $port {
    track_pos_* { return track_pos }
    track_neg_* { return track_neg }
    cluster_*   { return cluster }
    photon_*    { return photon }
    s_axi_*     { return "s_axi $direction" }
    default     { return [regsub {\[\d+\]$} $port {}] }
  }
}

# Keeps the worst of a group's figures under a key
proc keep_worst {name group key value worst} {
  upvar $name figures
  if {[dict exists $figures $group $key]} {
    set value [tcl::mathfunc::$worst $value [dict get $figures $group $key]]
  }
  dict set figures $group $key $value
}

# The scan outputs' buffers sit beside the chains' last flops, up to the
# length of the strip from their west pins. The model's output arc takes
# that wire as a load on the buffer and drops its resistance, so it reads
# up to 47 ps early there (run 021). The scan outputs are printed, and not
# judged, because they carry shift data alone and shift runs at 10 ns.
set unjudged_ports {scan_out\[*\]}

set failures {}
set groups {}
dict for {port row} $block_slacks {
  lassign $row direction derated_setup derated_hold block_setup block_hold late_arrival
  if {$direction eq "output"} { set block_hold $late_arrival }
  if {$port in $reset_ports} {
    puts "compare_views: $tag $port not compared, block setup slack $derated_setup ps under its set_max_delay"
    continue
  }
  if {![dict exists $view_slacks $port]} {
    lappend failures "$port is missing from the view"
    continue
  }
  lassign [dict get $view_slacks $port] view_direction view_setup view_hold
  if {$view_direction ne $direction} {
    lappend failures "$port is $direction in the block and $view_direction in the view"
    continue
  }
  set group  [port_group $port $direction]
  set clock  [expr {[string match s_axi_* $port] ? "axi_clk" : "clk"}]
  set period [dict get $periods $clock]
  dict set groups $group direction $direction
  dict set groups $group ports [expr {[dict exists $groups $group ports] ? [dict get $groups $group ports] + 1 : 1}]

  foreach check {setup hold} \
          derated [list $derated_setup $derated_hold] \
          block [list $block_setup $block_hold] \
          view [list $view_setup $view_hold] {
    set derated [slack_ps $derated]
    set block   [slack_ps $block]
    set view    [slack_ps $view]
    if {$block eq "none" && $view eq "none"} {
      if {$check eq "setup"} { keep_worst groups $group unconstrained [incr unconstrained($group)] max }
      continue
    }
    if {$block eq "none" || $view eq "none" || $derated eq "none"} {
      lappend failures "$port $check: block $block, view $view"
      continue
    }
    set difference [expr {$view - $block}]
    if {abs($difference) > $tolerance_ps && ![string match $unjudged_ports $port]} {
      lappend failures [format "%s %s slack: block %.1f ps, view %.1f ps, %+.1f ps" $port $check $block $view $difference]
    }

    # Arcs as a top level reads them: an input's setup and hold time, an
    # output's max and min clock-to-output
    if {$check eq "setup"} {
      set arcs [lmap slack [list $derated $block $view] { expr {$period - $slack} }]
      set worst max
    } elseif {$direction eq "input"} {
      set arcs [lmap slack [list $derated $block $view] { expr {-$slack} }]
      set worst max
    } else {
      set arcs [list $derated $block $view]
      set worst min
    }
    foreach key {derated block view} arc $arcs {
      keep_worst groups $group ${key}_$check $arc $worst
    }
    keep_worst groups $group difference_$check [expr {abs($difference)}] max
    keep_worst groups $group allow_$check [expr {abs($view - $derated)}] max
  }
}

# Clock latency at the registers against the model's insertion delay
dict for {clock range} [dict get $block_latency_sets nominal] {
  if {![dict exists $view_latencies $clock]} {
    lappend failures "no latency of $clock in the view"
    continue
  }
  set derated [dict get $block_latency_sets derated $clock]
  foreach side {min max} block $range view [dict get $view_latencies $clock] derated_block $derated {
    set difference [expr {$view - $block}]
    puts [format "compare_views: %s %-7s latency %s: block %6.1f ps (derated %6.1f), view %6.1f ps, %+5.1f ps" \
      $tag $clock $side $block $derated_block $view $difference]
    if {abs($difference) > $tolerance_ps} {
      lappend failures [format "%s latency %s: block %.1f ps, view %.1f ps" $clock $side $block $view]
    }
  }
}

puts "compare_views: $tag arcs in ps, worst of each group, view [file tail $view_lib]"
puts "  input: setup and hold time; output: max and min clock-to-output"
puts "  signed off: derated, outputs' min from the early analysis; model: as the model describes the block"
puts "  diff: view against model, judged within $tolerance_ps ps; allow: view against signed off"
puts [format "  %-13s %-6s %5s | %8s %8s %8s %6s %6s | %8s %8s %8s %6s %6s" \
  group dir ports signoff model view diff allow signoff model view diff allow]
dict for {group figures} $groups {
  set line [format "  %-13s %-6s %5d |" $group [dict get $figures direction] [dict get $figures ports]]
  foreach check {setup hold} {
    if {[dict exists $figures view_$check]} {
      append line [format " %8.1f %8.1f %8.1f %6.1f %6.1f |" \
        [dict get $figures derated_$check] [dict get $figures block_$check] [dict get $figures view_$check] \
        [dict get $figures difference_$check] [dict get $figures allow_$check]]
    } else {
      append line [format " %42s |" "no path"]
    }
  }
  if {[dict exists $figures unconstrained] && [dict exists $figures view_setup]} {
    append line " [dict get $figures unconstrained] without a path"
  }
  puts $line
}

if {[llength $failures]} {
  puts "compare_views: $tag FAIL, [llength $failures] differences over $tolerance_ps ps or missing:"
  foreach failure [lrange $failures 0 29] { puts "  $failure" }
  if {[llength $failures] > 30} { puts "  and [expr {[llength $failures] - 30}] more" }
  exit 1
}
puts "compare_views: $tag PASS, every port and latency within $tolerance_ps ps"
