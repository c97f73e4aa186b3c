# ==========================================================================
# config.mk : ORFS settings of bowhead_pcr by flow stage
# ==========================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = bowhead_pcr
export DESIGN_NICKNAME = bowhead_pcr
export PLATFORM        = asap7

# ==========================================================================
# Design
# ==========================================================================

# The RTL's clock_gate is a behavioural model, replaced here by the ICG cell
export RTL_FILES     ?= $(filter-out %/clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES  = $(RTL_FILES) $(FLOW_DIR)/clock_gate_cell.sv

export BOWHEAD_SDC = $(PROJECT_DIR)/constraints/func.sdc
export BOWHEAD_SCAN_EN_FREE = 1
export SDC_FILE    = $(FLOW_DIR)/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LVT is the main flavour and gives the flops, clock gates and clock buffers.
# SLVT is loaded for timing repair after synthesis, which maps to LVT alone
# (the Makefile bars SLVT from synthesis).
export ASAP7_USE_VT ?= LVT SLVT

# ==========================================================================
# Corners
# ==========================================================================

# Synthesis maps at the slow corner, later stages time slow and fast together
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==========================================================================
# Synthesis
# ==========================================================================

export SYNTH_HDL_FRONTEND      = slang
export VERILOG_DEFINES         = -D CLOCK_GATE_CELL=ICGx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE          =
export SYNTH_ARGS             ?= -noabc

# Units stay as modules, so every cell carries its unit in its name and the
# lane groups' local copies cannot be merged across groups
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ==========================================================================
# Floorplan
# ==========================================================================

export CORE_TARGET_UTILIZATION = 52
export CORE_ASPECT             = 5
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macro_place.tcl
export BANK_KEEPOUT            = 1.08
export BANK_CHANNEL            = 6.48
export MACRO_ROWS_HALO_X       = $(BANK_KEEPOUT)
export MACRO_ROWS_HALO_Y       = $(BANK_KEEPOUT)
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==========================================================================
# Placement
# ==========================================================================

export PLACE_DENSITY                ?= 0.58
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/place_guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_guides_clear.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pin_edges.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/place_guides.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_guides_clear.tcl

# place_guides.tcl buffers the ports itself, to put the buffers in regions.
# Buffers that timing-driven placement would keep join no region, so its
# repair stays virtual and the resize step does the real one.
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0

export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L

# The builder's own choice of 50 um clusters gave leaf nets whose routed
# wire on M2 and M3 put 118 ps of slew on clock pins at TT
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 20

# Port budgets follow the built tree, so the constraints are read again after
# it, ahead of the repair that the stock step would have done
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Margins against the routed result, which read 65 ps of setup and 8 ps of
# hold worse than global routing's estimate (run 009). Run 014 met hold at
# global routing with its 12 ps to spare and read -1.2 ps at FF after
# routing on one scan input. A hold margin of 20 (run 015) left the clock
# tree's hold repair unconverged (-32.4 ps, 8.5% more area) and global
# routing's setup at +6.2 ps against +23.6, so the margin is 12 again.
export SETUP_SLACK_MARGIN    ?= 40
export HOLD_SLACK_MARGIN     ?= 12

# Signal slew at sign-off reached 382 ps against the 320 ps limit where
# repair had met it on estimated wires (margin 20). Run 014, still at 20,
# read 363.6 ps on an 87 um net driven by one INVx1 (lane_pos[2], lane
# group 1 to the global select), 1.42 times the 256 ps that repair aims
# at; 35 aims at 208 ps, and 1.42 times that is under the limit.
export SLEW_MARGIN           ?= 35
export CAP_MARGIN            ?= 10

# ==========================================================================
# Global routing
# ==========================================================================

# Less reserve on M4 and M6, the horizontal layers that cross the banks
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl

# The route must end without overflow: the flow stops on any that is left,
# ahead of repair and detailed routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# ==========================================================================
# Detailed routing
# ==========================================================================

# Three more rounds than run 022, which left one M2 short and was still
# clearing it (2 markers to 1 in its last round, 20 s). The router stops
# earlier once no marker is left. On run 012's grid the rounds after the
# fifth ran on one thread for 11 minutes each and cleared none of its 10
# markers against supply stacks, which the single-cut grid has since
# removed. The markers ECO (flow/eco_markers.tcl, make MARKERS_ECO=1)
# routes the markers' nets again in ECO_MARKER_ROUNDS rounds, and the
# routed repair's routing has the same bound as the flow's.
export DETAILED_ROUTE_END_ITERATION ?= 8
export ECO_MARKER_ROUNDS            ?= 8

# ==========================================================================
# Finishing
# ==========================================================================

# The kit ships no layout for the track banks' fake macro, which would stop
# the GDS merge
export GDS_ALLOW_EMPTY      = fakeregfile_128x64
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

