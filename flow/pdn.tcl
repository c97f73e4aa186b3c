# ==========================================================================
# pdn.tcl : rails, straps to M9 and the track bank grid
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# M8 and M9 carry only power and form the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# The strip is fed from the bump pads above it, so M8 and M9 spread the
# current sideways over tens of microns at about 0.4 ohm a square. Their
# straps are packed at 1.2 um spacing, above the 1.0 um that the deck asks
# of wide metal, so that each 16 um pad lands on two or three straps of its
# rail. M7 is nearly free of signals and takes a strap pair every 2.7 um.
#
# The rows stop 1.08 um short of each bank, so the M5 strap nearest a bank
# often lands past the row end and gets no via to the rails. M5 every 1.8 um
# keeps the one-sided rail beside a bank short; at 5.4 um it ran over 5 um
# and the pair units there dropped 5% of the supply. M6 is centred on the
# core so that the rows at the north edge, beside the banks, are within
# 2 um of an M6 strap.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.8 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.863
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.200 -pitch 5.6 -offset 2.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.200 -pitch 5.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}

# Each M5 strap crosses a rail of its net every 0.54 um, and the stock stack
# there is three cuts wide, with a 0.09 um pad that takes three M3 tracks.
# Run 015's last router markers all sat on those pads. A single cut per
# level leaves one M3 track to each pad and halves the M4 pad: in run 018
# the router's M3 spacing markers after its first round fell from 2,474 to
# 1,320 and its last markers from 10 to 8, with no short.
add_pdn_connect -grid core -layers {M2 M5} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays between these straps break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Track banks
# --------------------------------------------------------------------------

# The banks' supply pins are M4 bars across their width. M5 straps over each
# bank pick them up and meet the core grid's M6.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.6

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
