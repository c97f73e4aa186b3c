# ==========================================================================
# eco_markers.tcl : the router's last markers, mended by routing their nets
# again on the routed database
# ==========================================================================

# Runs inside the flow's environment (its make target 'run') on the routed
# database 5_2_route_drt.odb and the router's report 5_route_drc.rpt, after
# detailed routing stopped at DETAILED_ROUTE_END_ITERATION rounds. It writes
# 5_2_route.odb, which the fill step reads.
#
# The wires of every signal net that a marker names are destroyed. A clock
# net among them loses its double-spacing rule, which the tree builder gives
# the nets near a root, since the marker says that the router could not keep
# the rule there. The nets are then routed again in detail, along the guides
# kept in the database, for ECO_MARKER_ROUNDS rounds. The count of markers
# before and after is printed; markers that are left stand in the report
# 5_2_eco_markers_drc.rpt and reach the sign-off run's layout check.
#
# In a new session the router can stop on a pin without access point
# (DRT-1231); flow/route_retry.tcl then writes 5_2_eco_markers_retry.odb,
# from which the next attempt (ECO_ATTEMPT above 1) routes again.
#
# The script fails on a report that it cannot read in full and on a net that
# the database does not hold. A marker that names no net (cell against cell)
# is printed and left.
source $::env(SCRIPTS_DIR)/util.tcl
source [file dirname [info script]]/route_retry.tcl

set results $::env(RESULTS_DIR)
set report  $::env(REPORTS_DIR)/5_route_drc.rpt
set rounds  $::env(ECO_MARKER_ROUNDS)
set attempt $::env(ECO_ATTEMPT)

if {![file exists $report]} { error "eco_markers: no router report $report" }

# --------------------------------------------------------------------------
# Markers and their nets
# --------------------------------------------------------------------------

# A marker takes three lines: its type, its sources and its box
set channel [open $report]
set text [string trim [read $channel]]
close $channel
set lines [expr {$text eq "" ? {} : [split $text \n]}]

set markers 0
set netless 0
set names [dict create]
set state type
foreach line $lines {
  switch $state {
    type {
      if {![regexp {^violation type: (\S.*)$} $line -> kind]} {
        error "eco_markers: unparsed line in $report: $line"
      }
      incr markers
      set state srcs
    }
    srcs {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        error "eco_markers: no sources after marker $markers in $report: $line"
      }
      set nets [regexp -all -inline {net:\S+} $sources]
      if {[llength $nets] == 0} {
        puts "eco_markers: marker $markers ($kind) names no net and is left: $line"
        incr netless
      }
      foreach token $nets {
        dict set names [string range $token 4 end] 1
      }
      set state bbox
    }
    bbox {
      if {![regexp {^\s*bbox = } $line]} {
        error "eco_markers: no box after marker $markers in $report: $line"
      }
      set state type
    }
  }
}
if {$state ne "type"} { error "eco_markers: $report ends inside a marker" }

if {$markers == 0} {
  puts "eco_markers: no marker in $report, the routed database stands"
  file copy -force $results/5_2_route_drt.odb $results/5_2_route.odb
  exit
}

# --------------------------------------------------------------------------
# Wires destroyed, rules taken off
# --------------------------------------------------------------------------

set retry_db $results/5_2_eco_markers_retry.odb
if {$attempt > 1} {
  # The wires and rules were changed in the first attempt
  if {![file exists $retry_db]} { error "eco_markers: attempt $attempt has no retry database" }
  read_db $retry_db
  file delete -force $retry_db
  puts "eco_markers: attempt $attempt, from the retry database"
} else {
  file delete -force $retry_db
  read_db $results/5_2_route_drt.odb
  set block [ord::get_db_block]

  set destroyed 0
  set rules 0
  # The report writes a name as the database holds it, with the escapes of a
  # hierarchical name; the plain form is tried after it
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco_markers: the database holds no net $name" }
    if {[$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_markers: $markers markers, $netless without a net, name [dict size $names] nets;\
    wires of $destroyed destroyed, double spacing taken off $rules clock nets"
  if {$destroyed == 0} {
    puts "eco_markers: no marker net has a wire to route again, the routed database stands"
    file copy -force $results/5_2_route_drt.odb $results/5_2_route.odb
    exit
  }
}

# --------------------------------------------------------------------------
# Detailed routing again
# --------------------------------------------------------------------------

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

set eco_report $::env(REPORTS_DIR)/5_2_eco_markers_drc.rpt
file delete -force $eco_report
route_or_retry eco_markers \
  [concat -output_drc $eco_report -droute_end_iter $rounds -verbose 1 $route_args] \
  $::env(LOG_DIR)/5_2_eco_markers_detail_$attempt.log $retry_db

if {![file exists $eco_report]} { error "eco_markers: the router wrote no report $eco_report" }
set channel [open $eco_report]
set left [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_markers: $markers markers before, $left after $rounds rounds"

if {![design_is_routed]} { error "eco_markers: nets left unrouted" }
orfs_write_db $results/5_2_route.odb
