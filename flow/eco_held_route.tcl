# ==========================================================================
# eco_held_route.tcl : routing of an ECO's nets beside held wiring
# ==========================================================================

# The scratch DEF holds every other routed net as a special net, which the
# router neither moves nor rips up. A new router session on this block
# otherwise goes over the whole block (runs 013, 014 and 030).
foreach name {ECO_SCRATCH_DEF ECO_ROUTED_DEF ECO_DRC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_held_route: $name is not set" }
}

source $::env(SCRIPTS_DIR)/util.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]
set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr to_route
  }
}
puts "eco_held_route: $to_route nets to route"

# Layers as the flow routes them, for both routers. The DEF carries no
# layer range, and without one a freed net went up to M8 (run 033).
source [file dirname [info script]]/grt_layers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose

# The flow's own router settings, with rounds enough for a few nets
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 64}]
detailed_route -output_drc $::env(ECO_DRC_REPORT) -drc_report_iter_step 1 -droute_end_iter $rounds -verbose 1 \
  {*}$route_args

set markers 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set handle [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $handle
}
puts "eco_held_route: $markers router markers"

check_antennas -report_file [file rootname $::env(ECO_DRC_REPORT)]_antenna.rpt
write_def $::env(ECO_ROUTED_DEF)
if {$markers} { error "eco_held_route: detailed routing left $markers markers" }
