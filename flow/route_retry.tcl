# ==========================================================================
# route_retry.tcl : detailed routing on a routed database, with a retry
# database where the router stops on a pin without access point
# ==========================================================================

# Sourced by flow/eco_markers.tcl and flow/eco_route.tcl. In a new session
# on a routed database, the router's pin access can find a pin with no
# access point left between the wires already there, also on nets that the
# ECO did not touch, and it then stops (DRT-1231). The proc destroys the
# wires of that pin's cell, writes the retry database and fails, and the
# Makefile starts the next attempt in a new session from that database.
# Any other failure of the router removes the retry database, so that no
# further attempt is made.
proc route_or_retry {tag route_args route_log retry_db} {
  set block [ord::get_db_block]
  utl::teeFileBegin $route_log
  set failed [catch { detailed_route {*}$route_args } message]
  utl::teeFileEnd
  if {!$failed} return

  file delete -force $retry_db
  set log [open $route_log]
  set text [read $log]
  close $log
  if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
    error "$tag: detailed routing failed: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "$tag: no cell $inst_name for pin $pin_name" }
  set destroyed 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {$destroyed == 0} {
    error "$tag: no access point on $pin_name, whose nets have no wire left to route again"
  }
  orfs_write_db $retry_db
  error "$tag: no access point on $pin_name, wires of $destroyed nets destroyed for the next attempt"
}
