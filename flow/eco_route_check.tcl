# ==========================================================================
# eco_route_check.tcl : router's checker around an ECO's wiring
# ==========================================================================

# The scratch router treats held wires as special shapes and did not see
# corner spacing to them, which sign-off's checker found beside a new gate
# (run 033). The checker runs here over the die in strips, once on the
# start database (ECO_CHECK_PHASE=base) and then on the spliced one. A
# marker of the spliced database counts when the start database has no
# marker of that rule at that place, and one of its sources is a rerouted
# net or a new cell. The bare checker reports markers on the start
# database that sign-off leaves out (202 in the westmost 80 um in run 034),
# and over the whole die at once it took over 40 GB. The box and layer of
# each counted marker above M2 are listed, so that the next round keeps the
# rerouted nets away from it, and the nets that the next round routes again:
# the marker's rerouted nets, and on M2 its held nets too.
foreach name {ECO_CHECK_PHASE ECO_CHECK_ODB ECO_CHECK_BASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_route_check: $name is not set" }
}
set phase $::env(ECO_CHECK_PHASE)
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

# Markers of every strip, each as its rule and place, with its sources
proc check_strips {report} {
  set die [[ord::get_db_block] getDieArea]
  set strips 8
  set width [expr {([$die xMax] - [$die xMin] + $strips - 1) / $strips}]
  set markers {}
  for {set k 0} {$k < $strips} {incr k} {
    set x0 [expr {[$die xMin] + $k * $width}]
    set x1 [expr {min($x0 + $width, [$die xMax])}]
    file delete -force $report.$k
    drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $report.$k
    if {![file exists $report.$k]} { error "eco_route_check: the checker wrote no report for strip $k" }
    set handle [open $report.$k]
    set type ""
    set sources ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} continue
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      if {[regexp {^\s*bbox = (.*)$} $line -> place]} {
        lappend markers [list "$type at $place" [string trim $sources]]
        continue
      }
      if {[string trim $line] ne ""} { error "eco_route_check: unread line in $report.$k: $line" }
    }
    close $handle
  }
  return $markers
}

if {$phase ni {base eco}} { error "eco_route_check: ECO_CHECK_PHASE is $phase, not base or eco" }
if {$phase eq "base"} {
  set markers [check_strips $::env(ECO_CHECK_BASE)]
  set handle [open $::env(ECO_CHECK_BASE) w]
  foreach marker $markers { puts $handle [lindex $marker 0] }
  close $handle
  puts "eco_route_check: [llength $markers] markers on the start database"
  exit 0
}

foreach name {ECO_ROUTED_NETS ECO_NEW_CELLS ECO_CHECK_REPORT ECO_FIX_NETS ECO_EXTRA_BOXES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_route_check: $name is not set" }
}
set handle [open $::env(ECO_ROUTED_NETS)]
set routed [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set handle [open $::env(ECO_NEW_CELLS)]
set new_cells [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set handle [open $::env(ECO_CHECK_BASE)]
set base [dict create]
foreach line [split [read $handle] \n] { if {$line ne ""} { dict set base $line 1 } }
close $handle

set markers 0
set single 0
set marker_boxes {}
set fix [dict create]
set old 0
set others 0
foreach marker [check_strips $::env(ECO_CHECK_REPORT)] {
  lassign $marker place sources
  if {[dict exists $base $place]} {
    incr old
    continue
  }

  # By split, since the names keep their escaped brackets
  set names {}
  set ours 0
  foreach source [split $sources " "] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
      if {$name in $routed} { set ours 1 }
    } elseif {[regexp {^[a-zA-Z]+:(.+)$} $source -> rest]} {
      foreach cell $new_cells {
        if {$rest eq $cell || [string first "$cell/" $rest] == 0} { set ours 1 }
      }
    }
  }
  if {!$ours} {
    incr others
    puts "eco_route_check: left aside, no rerouted net or new cell: $place: $sources"
    continue
  }

  # A marker with one source is the checker's own at a tile edge, as those
  # on the start database, or one that the scratch router saw and mended
  if {[llength [lsort -unique [split $sources " "]]] < 2} {
    incr single
    puts "eco_route_check: left aside, one source: $place: $sources"
    continue
  }
  incr markers
  puts "eco_route_check: $place: $sources"

  # The next round routes again the marker's rerouted nets, or its held
  # ones where it names none. On M2, where the cells' pins are reached, a
  # blockage took the access to pins away (run 034), so there the held nets
  # of the marker are routed again too; above M2 the marker's box becomes a
  # blockage, so that the rerouted net keeps away from the held wire.
  set lower [expr {[string match "* on Layer M2" $place] || [string match "* on Layer M1" $place]}]
  set ours_named [lmap name $names {expr {$name in $routed ? $name : [continue]}}]
  foreach name [expr {$lower || $ours_named eq {} ? $names : $ours_named}] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} { dict set fix $name 1 }
  }
  if {$lower} continue
  if {[regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $place -> bx0 by0 bx1 by1 layer]} {
    set dbu [$block getDbUnitsPerMicron]
    lappend marker_boxes [concat $layer [lmap v [list $bx0 $by0 $bx1 $by1] {expr {round($v * $dbu)}}]]
  } else {
    error "eco_route_check: no box in '$place'"
  }
}
puts "eco_route_check: $old markers as on the start database, $others new ones without a rerouted net or new cell,\
  $single with one source"

set handle [open $::env(ECO_FIX_NETS) w]
foreach name [dict keys $fix] { puts $handle $name }
close $handle
set handle [open $::env(ECO_EXTRA_BOXES) a]
foreach box $marker_boxes { puts $handle [join $box " "] }
close $handle
if {$markers && [dict size $fix] == 0} { error "eco_route_check: $markers markers name no net to route again" }
puts "eco_route_check: $markers markers, [llength $marker_boxes] boxes above M2 and [dict size $fix] nets to route again listed for the next round"
set handle [open $::env(ECO_CHECK_REPORT).count w]
puts $handle $markers
close $handle
