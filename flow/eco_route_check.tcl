# ==========================================================================
# eco_route_check.tcl : router's checker around an ECO's wiring
# ==========================================================================

# The scratch router treats held wires as special shapes and did not see
# corner spacing to them, which sign-off's checker found beside a new gate
# (run 033). The spliced database is checked here over the reach of the
# rerouted nets, and the held nets in a marker are listed, so that the
# next round routes them too.
foreach name {ECO_ROUTED_ODB ECO_ROUTED_NETS ECO_CHECK_REPORT ECO_EXTRA_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_route_check: $name is not set" }
}
read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

set handle [open $::env(ECO_ROUTED_NETS)]
set routed [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle

# Box of every rerouted wire, two microns wider on each side
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set box {}
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco_route_check: $name has no wires" }
  set wire_box [[$net getWire] getBBox]
  if {$wire_box eq "NULL" || $wire_box eq ""} continue
  set corners [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]
  if {$box eq ""} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                  [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
if {$box eq ""} { error "eco_route_check: no rerouted wire" }
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco_route_check: checking [join $box { }] (dbu)"

file delete -force $::env(ECO_CHECK_REPORT) $::env(ECO_CHECK_REPORT).count
drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT)
if {![file exists $::env(ECO_CHECK_REPORT)]} { error "eco_route_check: the checker wrote no report" }

set markers 0
set extra [dict create]
set handle [open $::env(ECO_CHECK_REPORT)]
foreach line [split [read $handle] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
    puts "eco_route_check: $line"
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    puts "eco_route_check:   $sources"
    foreach source $sources {
      set net [$block findNet $source]
      if {$net ne "NULL" && ![$net isSpecial] && $source ni $routed} { dict set extra $source 1 }
    }
  }
}
close $handle

set handle [open $::env(ECO_EXTRA_NETS) a]
foreach name [dict keys $extra] { puts $handle $name }
close $handle
puts "eco_route_check: $markers markers, [dict size $extra] held nets in them listed for the next round"
set handle [open $::env(ECO_CHECK_REPORT).count w]
puts $handle $markers
close $handle
