# ==========================================================================
# flow.sdc : functional constraints as the flow reads them
# ==========================================================================

# The flow copies this file between stages, so it names the mode file by path
source $::env(BOWHEAD_SDC)

# Fanout bound for the flow's repair only
# The accept loop's half select reached 300 loads through chains of slew
# buffers whose long wires cost 0.6 ns at SS. A bound makes repair build
# placed buffer trees. Sign-off reads the mode files, which set no fanout
# limit.
set_max_fanout 20 [current_design]

# Hold margin on the input ports for the flow's repair only. Their budgets
# count from one reference register's clock arrival, and the capturing
# registers' arrivals move against it once the clock nets are routed: in run
# 018, scan_in[2] lost 12.2 ps of hold from global to detailed routing and
# missed by 0.35 ps at FF. The flow's repair meets the ports' hold with this
# much to spare on top of HOLD_SLACK_MARGIN. Sign-off and the hand-off views
# read the mode files, whose minimum input delay is 0.
set port_hold_margin 10
if {[info exists track_ports]} {
  set_input_delay {*}$outside -min -$port_hold_margin \
    [concat $track_ports $cluster_ports $test_inputs]
  set_input_delay {*}$outside_axi -min -$port_hold_margin $axi_inputs
} else {
  error "flow.sdc: the mode file set no port lists for the port hold margin"
}
