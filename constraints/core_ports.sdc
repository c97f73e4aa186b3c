# ==========================================================================
# core_ports.sdc : track, cluster and photon stream budgets
# ==========================================================================

# Budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Track streams, north edge
# --------------------------------------------------------------------------

set track_ports [get_ports track_*]

set_input_delay {*}$outside -max $track_budget $track_ports
set_input_delay {*}$outside -min 0             $track_ports

# --------------------------------------------------------------------------
# Cluster stream, south edge
# --------------------------------------------------------------------------

set cluster_ports [get_ports cluster_*]

set_input_delay {*}$outside -max $cluster_budget $cluster_ports
set_input_delay {*}$outside -min 0               $cluster_ports

# --------------------------------------------------------------------------
# Photon stream, east edge
# --------------------------------------------------------------------------

set photon_ports [get_ports photon_*]

set_output_delay {*}$outside -max $photon_budget $photon_ports
set_output_delay {*}$outside -min 0              $photon_ports
