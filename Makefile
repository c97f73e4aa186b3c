# ==========================================================================
# Makefile : bowhead_pcr flow stages, checks and views
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

export TMPDIR = /tmp

WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/bowhead_pcr/base
LOGS      := $(WORK_HOME)/logs/asap7/bowhead_pcr/base

# The platform bars scan flops and ICGs from synthesis. Flops without a scan
# twin (DFFHQx4 and DFFLQx4 have Q, DFFASRHQNx1 has an asynchronous set and
# reset) are barred as well, so that every flop can take its twin.
DONT_USE_PLATFORM := *x1p*_ASAP7* *xp*_ASAP7* ICG*
DONT_USE_NO_TWIN  := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
DONT_USE_SYNTH    := $(DONT_USE_PLATFORM) $(DONT_USE_NO_TWIN) SDF* *_ASAP7_75t_SL

# After synthesis the hold buffers HB1xp67 to HB4xp67 are freed, since each
# gives several BUFx2's delay in one cell. The other xp cells stay barred.
DONT_USE_XP_BUT_HB := A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
                      O*xp*_ASAP7* X*xp*_ASAP7*
DONT_USE_LAYOUT   := *x1p*_ASAP7* $(DONT_USE_XP_BUT_HB) ICG* $(DONT_USE_NO_TWIN)

# Decap cells carry M1 shapes that the router never saw, so the rows are
# filled with plain fillers after detailed routing. The platform would add
# the decaps of every other flavour, hence the setting on make's command line.
FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES)

ORFS_SYNTH  = $(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)"
ORFS_LAYOUT = $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" FILL_CELLS="$(FILL_CELLS)"

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

RTL_SOURCES   := $(wildcard rtl/*.sv)
SDC_SOURCES   := $(wildcard constraints/*.sdc)
FLOW_SOURCES  := flow/config.mk flow/flow.sdc flow/clock_gate_cell.sv
FLOORPLAN_TCL := $(wildcard flow/floorplan_*.tcl) flow/scan_replace.tcl flow/scan_twins.tcl \
                 flow/macro_place.tcl flow/pdn.tcl
PLACE_TCL     := flow/place_guides.tcl flow/place_guides_clear.tcl flow/scan_stitch.tcl \
                 flow/scan_enable_tree.tcl flow/pin_edges.tcl \
                 flow/place_repair.tcl

.PHONY: synth floorplan place cts grt route eco-markers route-finish eco eco-route final ci-place placed-database check-floorplan \
        check-floorplan-negative image image-routed timing-place clean-flow

# ==========================================================================
# Stages
# ==========================================================================

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

$(RESULTS)/1_synth.odb: $(RTL_SOURCES) $(SDC_SOURCES) $(FLOW_SOURCES)
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth

# Each later stage is forced, since its inputs are tracked here
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_TCL)
	$(ORFS_LAYOUT) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_TCL)
	$(ORFS_LAYOUT) do-place

CTS_TCL := flow/cts_prepare.tcl flow/cts_leaf_split.tcl flow/cts_balance.tcl flow/cts_banks.tcl flow/cts_axi.tcl \
           flow/clock_latency.tcl flow/grt_clock_trim.tcl flow/grt_layers.tcl flow/post_cts.tcl

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_TCL)
	$(ORFS_LAYOUT) do-cts

# The flow's global routing and repair give 5_1_grt_flow.odb. The repair at
# global routing (flow/eco_timing.tcl with ECO_STAGE=grt) then times it at
# the three corners that sign-off reads, on the global routes. A shift mode
# session lists its pins under the hold margin, the functional session
# splits clock leaves over the slew aim, puts hold buffers ahead of pins
# under the hold margin and writes 5_1_grt.odb, which detailed routing
# reads, and a last shift mode session fails on any hold below 0 in it.
GRT_REPAIR_TCL := flow/eco_timing.tcl flow/grt_layers.tcl

$(RESULTS)/5_1_grt_flow.odb: $(RESULTS)/4_cts.odb flow/grt_layers.tcl
	$(ORFS_LAYOUT) do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_flow.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/5_1_grt_flow.odb $(GRT_REPAIR_TCL)
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl ECO_STAGE=grt ECO_MODE=shift \
	  RUN_LOG_NAME_STEM=5_1_grt_repair_shift
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl ECO_STAGE=grt ECO_MODE=func \
	  RUN_LOG_NAME_STEM=5_1_grt_repair
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl ECO_STAGE=grt ECO_MODE=shift ECO_CHECK=1 \
	  RUN_LOG_NAME_STEM=5_1_grt_repair_check

# Detailed routing for DETAILED_ROUTE_END_ITERATION rounds and fill give the
# router's database, kept as 5_3_route_before_eco.odb. The routed repair
# then makes 5_route.odb from it, so that a change to flow/eco_extract.tcl
# or eco_route.tcl redoes the repair alone. flow/eco_timing.tcl serves the
# repair at global routing too, so a change to it redoes that repair and
# detailed routing.
#
# MARKERS_ECO=1 routes again the nets that the router's last markers name
# (flow/eco_markers.tcl) before the fill. It is left out by default: each
# new router session on this block goes over the whole block and adds
# markers of its own. Run 013 went from 10 markers to 936 in its first
# round, run 014 from 1 to 821 and 821 in two rounds (55 minutes on 14
# threads), and both stopped on a pin without access point that no marker
# named. Run 014's last router marker is not among sign-off's.
#
# ROUTED_REPAIR=1 runs the routed repair: parasitics extracted from the
# routed database (flow/eco_extract.tcl), hold buffers and clock leaf splits
# where the three corners call for them (flow/eco_timing.tcl, a session for
# each mode), then detailed routing of the edited nets (flow/eco_route.tcl).
# Where nothing calls for an edit, the router's database stands. It is left
# out by default, because its router session did not converge on this
# block: in run 030 it went over the whole block from about 1,880 markers
# to 901 in two rounds (about 30 minutes each on 12 threads), and stopped on
# a pin without access point in the third round of both attempts. The setting
# is not tracked: after a change of it, remove 5_route.odb.
MARKERS_ECO   ?= 0
ROUTED_REPAIR ?= 0
ECO_TCL       := flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/route_retry.tcl \
                 flow/grt_layers.tcl

$(RESULTS)/5_3_route_before_eco.odb: $(RESULTS)/5_1_grt.odb flow/eco_markers.tcl flow/route_retry.tcl
	$(ORFS_LAYOUT) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	if [ "$(MARKERS_ECO)" = 1 ]; then $(MAKE) --no-print-directory eco-markers; \
	else echo "markers ECO left out (MARKERS_ECO=$(MARKERS_ECO))"; \
	  cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb && \
	  $(MAKE) --no-print-directory route-finish; fi

# The router's database before fill, which ECOs start from
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_3_route_before_eco.odb ;

# From the router's database and report again. As in eco-route, up to three
# attempts, each in a new session, where the router stops on a pin without
# access point.
eco-markers:
	@test -f $(RESULTS)/5_2_route_drt.odb || { echo "no detailed-route database, run make route"; exit 1; }
	@for attempt in 1 2 3; do \
	  if $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_markers.tcl ECO_ATTEMPT=$$attempt \
	       RUN_LOG_NAME_STEM=5_2_eco_markers_$$attempt; then exit 0; fi; \
	  test -f $(RESULTS)/5_2_eco_markers_retry.odb || exit 1; \
	  echo "eco-markers: attempt $$attempt stopped on a pin without access point, trying again"; \
	done; echo "eco-markers: three attempts failed"; exit 1
	$(MAKE) --no-print-directory route-finish

# Fill and the router's database
route-finish:
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(RESULTS)/5_route.odb $(RESULTS)/5_3_route_before_eco.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_route_before_eco.odb $(ECO_TCL)
	if [ "$(ROUTED_REPAIR)" = 1 ]; then $(MAKE) --no-print-directory eco; \
	else echo "routed repair left out (ROUTED_REPAIR=$(ROUTED_REPAIR))"; \
	  cp $(RESULTS)/5_3_route_before_eco.odb $(RESULTS)/5_route.odb; fi

# The repair alone, again from the router's database. Its detailed routing
# gets three attempts, each in a new session, where the router stops on a
# pin without access point (flow/eco_route.tcl).
eco:
	@test -f $(RESULTS)/5_3_route_before_eco.odb || { echo "no router database, run make route"; exit 1; }
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl ECO_STAGE=route ECO_MODE=shift \
	  RUN_LOG_NAME_STEM=5_4_eco_shift
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl ECO_STAGE=route ECO_MODE=func \
	  RUN_LOG_NAME_STEM=5_4_eco
	if [ -f $(RESULTS)/5_4_eco_none ]; then cp $(RESULTS)/5_3_route_before_eco.odb $(RESULTS)/5_route.odb; \
	else $(MAKE) --no-print-directory eco-route; fi

eco-route:
	@test $(RESULTS)/5_4_eco_placed.odb -nt $(RESULTS)/5_3_route_before_eco.odb || \
	  { echo "no repaired database newer than the router's, run make eco"; exit 1; }
	@for attempt in 1 2 3; do \
	  if $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_ATTEMPT=$$attempt \
	       RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt; then exit 0; fi; \
	  test -f $(RESULTS)/5_4_eco_retry.odb || exit 1; \
	  echo "eco-route: attempt $$attempt stopped on a pin without access point, trying again"; \
	done; echo "eco-route: three attempts failed"; exit 1

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS_LAYOUT) do-finish

# ==========================================================================
# Checks
# ==========================================================================

# Through global placement, then the constraint, macro and supply gate
ci-place: $(RESULTS)/2_floorplan.odb
	$(ORFS_LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/place_gate.tcl RUN_LOG_NAME_STEM=ci_place

# The checks and reports read the database that is there and never rebuild
# it, so that they can run while the RTL moves
placed-database:
	@test -f $(RESULTS)/3_place.odb || { echo "no placed database, run make place"; exit 1; }

check-floorplan: placed-database
	RESULTS_DIR=$(RESULTS) $(OPENROAD) scripts/check_floorplan.tcl

# A top routing layer of M8 must be refused
check-floorplan-negative: placed-database
	@if RESULTS_DIR=$(RESULTS) MAX_ROUTING_LAYER=M8 $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan.tcl passed a wrong setting"; exit 1; \
	else \
	  echo "check_floorplan.tcl refused MAX_ROUTING_LAYER=M8 as it should"; \
	fi

timing-place: placed-database
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/scripts/report_place_timing.tcl RUN_LOG_NAME_STEM=timing_place

image: placed-database
	RESULTS_DIR=$(RESULTS) BOXES=$(WORK_HOME)/place_boxes.txt $(OPENROAD) scripts/save_layout.tcl
	klayout -zz -rd boxes_file=$(WORK_HOME)/place_boxes.txt \
	  -rd image_file=$(WORK_HOME)/bowhead_pcr_place.png -r scripts/save_layout.py

image-routed: $(RESULTS)/6_final.gds
	klayout -zz -rd gds_file=$(RESULTS)/6_final.gds \
	  -rd image_file=$(WORK_HOME)/bowhead_pcr_routed.png -r scripts/save_gds_image.py

clean-flow:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# ==========================================================================
# Hand-off views
# ==========================================================================

VIEWS := $(CURDIR)/build/views

.PHONY: gds views views-build views-compare views-compare-negative macro-views ir-place

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS_LAYOUT) do-gds

# The flow times slow and fast alone, and the views add the typical corner
VIEW_CORNERS := slow typical fast
ORFS_VIEWS    = $(ORFS_LAYOUT) VIEWS_DIR=$(VIEWS) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# The SDC of each mode first, since the timing models are written from the
# functional one. Each corner's timing model comes from a session with only
# that corner loaded.
views: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views-build

views-build:
	@test -f $(RESULTS)/6_final.gds || { echo "no GDS in $(RESULTS)"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/sdc
	for mode in func shift; do \
	  $(ORFS_VIEWS) run CORNERS="$(VIEW_CORNERS)" VIEWS_MODE=$$mode \
	    RUN_SCRIPT=$(CURDIR)/scripts/write_views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS_VIEWS) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/bowhead_pcr.gds

# Port arcs and clock latency of each corner's views, read as a top level
# reads them, against the routed database with the functional SDC. One
# session a side and corner, and a difference over the script's tolerance
# fails.
COMPARE_VIEWS = $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/scripts/compare_views.tcl

views-compare:
	@test -f $(VIEWS)/sdc/func.sdc || { echo "no views in $(VIEWS), run make views"; exit 1; }
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  { $(COMPARE_VIEWS) CORNERS=$$corner COMPARE_SIDE=block RUN_LOG_NAME_STEM=views_compare_block_$$corner && \
	    $(COMPARE_VIEWS) CORNERS=$$corner COMPARE_SIDE=view RUN_LOG_NAME_STEM=views_compare_$$corner; } || status=1; \
	done; exit $$status

# The fast view against the slow block must be refused on its differences
views-compare-negative:
	@test -f $(VIEWS)/compare/SS_block.tsv || { echo "no slow block table, run make views-compare"; exit 1; }
	@if $(COMPARE_VIEWS) CORNERS=slow COMPARE_SIDE=view VIEW_LIB=$(VIEWS)/bowhead_pcr_FF.lib \
	    RUN_LOG_NAME_STEM=views_compare_negative > $(VIEWS)/compare/negative.log 2>&1; then \
	  echo "compare_views.tcl passed the fast view at the slow corner"; exit 1; \
	elif grep -q "SS FAIL, [0-9]* differences" $(VIEWS)/compare/negative.log; then \
	  grep "compare_views:" $(VIEWS)/compare/negative.log; \
	  echo "compare_views.tcl refused the fast view at the slow corner as it should"; \
	else \
	  tail -5 $(VIEWS)/compare/negative.log; echo "compare_views.tcl stopped before comparing"; exit 1; \
	fi

# The track banks' Liberty without its power tables, so that sign-off counts
# each bank at the specification's budget alone
macro-views: build/macros/fakeregfile_128x64.lib

build/macros/fakeregfile_128x64.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
	mkdir -p $(dir $@)
	sed '/^ *internal_power *( *) *{/,/^        }$$/d' $< > $@
	@grep -q internal_power $@ && { echo "macro-views: power tables left in $@"; exit 1; } || true

# Static IR drop on the placed database, fed at the bump pads
ir-place: placed-database
	$(ORFS_LAYOUT) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/ir_bumps.tcl RUN_LOG_NAME_STEM=ir_place

# ==========================================================================
# Own checks on the routed database
# ==========================================================================

.PHONY: clock-skew vt-share

# Skew on the routed database, one session a corner. SPEF=file reads the
# parasitics from that file in place of extraction.
clock-skew:
	@test -f $(RESULTS)/6_final.odb || { echo "no routed database, run make final"; exit 1; }
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner RESULTS_DIR=$(RESULTS) FLOW_HOME=$(FLOW_HOME) SPEF=$(SPEF) \
	    $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; exit $$status

vt-share:
	@test -f $(RESULTS)/6_final.odb || { echo "no routed database, run make final"; exit 1; }
	RESULTS_DIR=$(RESULTS) $(OPENROAD) scripts/vt_share.tcl

# ==========================================================================
# Own checks on netlists
# ==========================================================================

.PHONY: scan-shift x-after-reset x-after-reset-rtl

# Shift through every chain of the final netlist
scan-shift:
	scripts/scan_shift.sh $(RESULTS)/6_final.v

# Four-state start, both resets at their minimum length
x-after-reset:
	scripts/x_after_reset.sh netlist $(RESULTS)/1_2_yosys.v

x-after-reset-rtl:
	scripts/x_after_reset.sh rtl rtl

# ==========================================================================
# Sign-off
# ==========================================================================

SIGNOFF_OUT := build/signoff/bowhead_pcr

.PHONY: signoff own-checks

# From a clean checkout: the flow to GDS, then ECO 1 on its routed
# database, the sign-off run of each configuration, then the own scripts on
# each database. Every step runs even after another fails, and the target
# fails if any of them did.
# The sign-off run takes SIGNOFF_JOBS cores (four took 44 minutes in run
# 014) and writes its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4

signoff: gds macro-views
	status=0; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(ECO1_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	for check in scan-shift x-after-reset clock-skew vt-share check-floorplan; do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# ==========================================================================
# ECO 1: TRUNCATED flag and register-port handshakes
# ==========================================================================

# The frozen design's RTL, model and testbench stay as they are. The ECO's
# changes are a patch, applied to a copy in build/eco1/src, and its stage
# edits the frozen design's routed database before fill.
ECO1         := $(CURDIR)/build/eco1
ECO1_SOURCE  := $(ECO1)/src
ECO1_PATCH   := eco/eco1.patch
ECO1_WORK    := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/bowhead_pcr/base
ECO1_LOGS    := $(ECO1_WORK)/logs/asap7/bowhead_pcr/base
ECO1_REPORTS := $(ECO1_WORK)/reports/asap7/bowhead_pcr/base
ECO1_LAYOUT   = $(ORFS_LAYOUT) WORK_HOME=$(ECO1_WORK) BOWHEAD_SDC=$(ECO1_SOURCE)/constraints/func.sdc

.PHONY: eco1 eco1-source eco1-synth eco1-signoff eco1-own-checks eco1-views eco1-image

eco1: $(ECO1_RESULTS)/6_final.gds

# Patched copy, and a design file that names it
eco1-source: $(ECO1_SOURCE)/.patched

$(ECO1_SOURCE)/.patched: $(ECO1_PATCH) design.json $(RTL_SOURCES) $(wildcard model/*.sv tb/*.sv macros/*.sv) \
                         $(SDC_SOURCES) doc/specification.rst doc/interface.rst
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb macros doc constraints $(ECO1_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	sed -E 's#"(rtl|model|tb|macros|doc)/#"build/eco1/src/\1/#' design.json > $(ECO1)/design.json
	touch $@

# Synthesis with the frozen design's settings
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SOURCE)/.patched $(SDC_SOURCES) $(FLOW_SOURCES)
	$(ORFS_SYNTH) WORK_HOME=$(ECO1_WORK) clean_synth
	$(ORFS_SYNTH) WORK_HOME=$(ECO1_WORK) \
	  RTL_FILES="$$(ls $(ECO1_SOURCE)/rtl/*.sv | grep -v /clock_gate.sv | sort | tr '\n' ' ')" synth

# Cones of the new and changed registers, from both netlists flattened
ECO_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
                 asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
                 asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
                 asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz fakeregfile_128x64.lib)
ECO_FLATTEN = yosys -q -p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); \
                hierarchy -top bowhead_pcr; setattr -mod -unset keep_hierarchy; flatten -separator /; \
                opt_clean -purge; write_json $(2)"

$(ECO1)/edits.tcl: $(RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v flow/eco_cones.py
	$(call ECO_FLATTEN,$(RESULTS)/1_2_yosys.v,$(ECO1)/frozen.json)
	$(call ECO_FLATTEN,$(ECO1_RESULTS)/1_2_yosys.v,$(ECO1)/patched.json)
	python3 flow/eco_cones.py $(ECO1)/frozen.json $(ECO1)/patched.json $@ $(ECO1)/cones.txt $(ECO_LIBERTY)
	cat $(ECO1)/cones.txt

# Cones, scan and clock on the frozen routed database before fill
$(ECO1_RESULTS)/5_2_route_placed.odb: $(RESULTS)/5_2_route.odb $(ECO1)/edits.tcl flow/eco_apply.tcl flow/scan_twins.tcl
	mkdir -p $(ECO1_RESULTS)
	$(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_2_eco_apply \
	  ECO_START_ODB=$(RESULTS)/5_2_route.odb ECO_EDITS=$(ECO1)/edits.tcl ECO_OUTPUT_ODB=$@ \
	  ECO_NETS=$(ECO1)/nets.txt ECO_REPORT=$(ECO1)/apply.txt

# The changed nets, and the signal nets with wires beside the new cells,
# are routed in a session where every other net is held as a special net,
# and their wiring is copied into the database. A held wire over a new
# cell's pin left a short that the router could not mend (run 033). The
# router's checker then reads the spliced database. Each later round routes
# again only the nets that its markers name, on the last round's database,
# with each marker above M2 as a blockage, and the held nets of a marker on
# M2 freed too, up to six rounds. What the last round leaves is sign-off's
# to judge, since the bare checker also reports markers that sign-off
# leaves out.
ECO1_HELD = ECO_NETS=$(ECO1)/nets.txt ECO_NEW_CELLS=$(ECO1)/nets_cells.txt ECO_ROUTED_NETS=$(ECO1)/routed_nets.txt \
            ECO_PLACED_ODB=$(ECO1_RESULTS)/5_2_route_placed.odb \
            ECO_PREPARED_ODB=$(ECO1_RESULTS)/5_2_route_prepared.odb ECO_SCRATCH_DEF=$(ECO1)/scratch.def \
            ECO_ROUTED_DEF=$(ECO1)/scratch_routed.def ECO_ROUTED_ODB=$(ECO1_RESULTS)/5_2_route.odb \
            ECO_DRC_REPORT=$(ECO1_REPORTS)/5_2_eco_route_drc.rpt ECO_FIX_NETS=$(ECO1)/fix_nets.txt \
            ECO_ROUND_NETS=$(ECO1)/round_nets.txt \
            ECO_EXTRA_BOXES=$(ECO1)/extra_boxes.txt \
            ECO_CHECK_REPORT=$(ECO1_REPORTS)/5_2_eco_check.rpt ECO_CHECK_BASE=$(ECO1)/check_base.txt \
            ECO_CHECK_ODB=$(ECO1_RESULTS)/5_2_route.odb ECO_CHECK_PHASE=eco

# The checker's markers on the start database, which the rounds leave aside
$(ECO1)/check_base.txt: $(RESULTS)/5_2_route.odb flow/eco_route_check.tcl
	mkdir -p $(ECO1_RESULTS)
	$(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_2_eco_check_base \
	  ECO_CHECK_PHASE=base ECO_CHECK_ODB=$(RESULTS)/5_2_route.odb ECO_CHECK_BASE=$@

$(ECO1_RESULTS)/5_2_route.odb: $(ECO1_RESULTS)/5_2_route_placed.odb flow/eco_held_route.py flow/eco_held_route.tcl \
                               flow/eco_route_check.tcl flow/grt_layers.tcl $(ECO1)/check_base.txt
	mkdir -p $(ECO1_REPORTS)
	rm -f $@ $(ECO1)/fix_nets.txt $(ECO1)/extra_boxes.txt
	for round in 1 2 3 4 5 6; do \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_held_route.py RUN_LOG_NAME_STEM=5_2_eco_prepare_$$round \
	    ECO_PHASE=prepare ECO_ROUND=$$round $(ECO1_HELD) && \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_held_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route_$$round \
	    $(ECO1_HELD) && \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_held_route.py RUN_LOG_NAME_STEM=5_2_eco_splice_$$round \
	    ECO_PHASE=splice $(ECO1_HELD) && \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_2_eco_check_$$round \
	    $(ECO1_HELD) || { mv -f $@ $@.failed 2>/dev/null; exit 1; }; \
	  markers=$$(cat $(ECO1_REPORTS)/5_2_eco_check.rpt.count); \
	  echo "held routing, round $$round: $$markers markers after the splice"; \
	  if [ "$$markers" = 0 ]; then exit 0; fi; \
	done; \
	echo "held routing: $$markers markers left after the last round, for sign-off's routing check to judge"

# Every register input on a changed net, timed at the three corners of each
# mode on extracted parasitics
$(ECO1)/endpoints.ok: $(ECO1_RESULTS)/5_2_route.odb flow/eco_endpoints.tcl
	rm -f $@
	for mode in func shift; do \
	  $(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_endpoints.tcl RUN_LOG_NAME_STEM=5_2_eco_endpoints_$$mode \
	    ECO_MODE=$$mode ECO_ROUTED_ODB=$< ECO_NETS=$(ECO1)/routed_nets.txt \
	    ECO_TIMING_REPORT=$(ECO1_REPORTS)/5_2_eco_endpoints_$$mode.txt || exit 1; \
	done
	touch $@

# The frozen design's fill where no new cell stands, then the final stage
# and the GDS as in the frozen flow
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_2_route.odb $(ECO1)/endpoints.ok flow/eco_fill.tcl $(RESULTS)/6_final.odb
	cp $(RESULTS)/5_1_grt.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	$(ECO1_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_3_eco_fill \
	  ECO_FILL_FROM=$(RESULTS)/6_final.odb
	$(ECO1_LAYOUT) do-5_route do-5_route.sdc do-finish

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_LAYOUT) do-gds

# The register file's corner of the ECO's database: new cells and the wires
# of the rerouted nets
ECO1_IMAGE_BOX ?= 0 15 14 50

eco1-image: $(ECO1_RESULTS)/6_final.odb
	ECO_ODB=$< ECO_IMAGE_BOX="$(ECO1_IMAGE_BOX)" ECO_NEW_CELLS=$(ECO1)/nets_cells.txt \
	  ECO_ROUTED_NETS=$(ECO1)/routed_nets.txt ECO_BOXES=$(ECO1)/image_boxes.txt \
	  openroad -no_init -no_splash -exit -python scripts/save_eco_boxes.py
	klayout -zz -rd boxes_file=$(ECO1)/image_boxes.txt -rd image_file=$(ECO1)/bowhead_pcr_eco1.png \
	  -r scripts/save_eco_image.py

# The hand-off views of the ECO's database, and their comparison
eco1-views: eco1
	$(MAKE) --no-print-directory views-build views-compare views-compare-negative \
	  WORK_HOME=$(ECO1_WORK) VIEWS=$(ECO1)/views BOWHEAD_SDC=$(ECO1_SOURCE)/constraints/func.sdc

ECO1_CONFIG := signoff/bowhead_pcr_eco1.toml
ECO1_OUT    := build/signoff/bowhead_pcr_eco1

eco1-signoff: eco1 macro-views
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(ECO1_OUT)

# The own checks on the ECO's database; the floorplan rules on its placed
# database before routing
eco1-own-checks:
	status=0; \
	for check in clock-skew vt-share; do \
	  $(MAKE) --no-print-directory $$check RESULTS=$(ECO1_RESULTS) || { echo "own check $$check failed on ECO 1"; status=1; }; \
	done; \
	SCAN_WORK=$(ECO1)/scan scripts/scan_shift.sh $(ECO1_RESULTS)/6_final.v || { echo "own check scan-shift failed on ECO 1"; status=1; }; \
	X_WORK=$(ECO1)/x_after_reset scripts/x_after_reset.sh netlist $(ECO1_RESULTS)/1_2_yosys.v || { echo "own check x-after-reset failed on ECO 1"; status=1; }; \
	RESULTS_DIR=$(RESULTS) PLACED_ODB=$(ECO1_RESULTS)/5_2_route_placed.odb $(OPENROAD) scripts/check_floorplan.tcl || \
	  { echo "own check check-floorplan failed on ECO 1"; status=1; }; \
	exit $$status

# ==========================================================================
# Continuous integration
# ==========================================================================

SIGNOFF_CONFIG := signoff/bowhead_pcr.toml
GP_ODB         := $(RESULTS)/3_3_place_gp.odb
CI_LOGS        := build/ci

# CI takes the cores that it is given, or NUM_CORES where that is set.
# Synthesis and floorplan run on one thread, so the function checks take
# all cores but one beside them. On 4 cores they end as the timing-driven
# global placement starts.
ifeq ($(origin NUM_CORES),file)
CI_CORES := $(shell nproc)
else
CI_CORES := $(NUM_CORES)
endif
CI_FUNCTION_CORES := $(shell echo $$(( $(CI_CORES) > 1 ? $(CI_CORES) - 1 : 1 )))

CI_STEPS := ci-function ci-place ci-early ci-floorplan ci-eco1

.PHONY: ci $(CI_STEPS) $(CI_STEPS:%=log-%) gp-database

# The function checks of the frozen design and of ECO 1 run beside the
# flow, and the early run beside the floorplan check. A failed step stops
# none of the others that can still run.
#
# OpenMP threads sleep while they wait, since the placer shares the cores
# with the function checks and often with other jobs. Beside the function
# checks on 4 cores, the first global placement took 148 s with spinning
# threads and 66 s with sleeping ones (48 s alone).
ci: export OMP_WAIT_POLICY = PASSIVE
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: $(CI_CORES) cores, $(CI_FUNCTION_CORES) of them for the function checks, logs in $(CI_LOGS)"
	@$(MAKE) --no-print-directory -k -j 4 NUM_CORES=$(CI_CORES) $(CI_STEPS:%=log-%)

log-ci-function log-ci-early: macro-views
log-ci-early log-ci-floorplan: log-ci-place

# The flow's metric reports are left out, since no CI check reads them and
# they cost a minute each at floorplan and global placement. They only
# report, so the databases stay the same.
ci-place: ORFS += SKIP_REPORT_METRICS=1

# Each step writes its own log, and the end of that log is shown when it
# fails. The step's make runs with -j1, because the flow's own make runs its
# stage steps as independent targets.
$(CI_STEPS:%=log-%): log-%:
	@echo "$*: started at $$(date +%T)"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > $(CI_LOGS)/$*.log 2>&1; then \
	  echo "$*: passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "$*: FAILED after $$(( $$(date +%s) - start )) s, end of $(CI_LOGS)/$*.log:"; \
	  tail -n 60 $(CI_LOGS)/$*.log; \
	  exit 1; \
	fi

ci-function: macro-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) \
	  --out build/signoff/ci-function

# The ECO's patched sources, with its own design file
ci-eco1: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j 2 --out build/signoff/ci-eco1

# The early run and the floorplan check read the globally placed database
# that is there, so that make ci can run them beside each other
gp-database:
	@test -f $(GP_ODB) || { echo "no globally placed database, run make ci-place"; exit 1; }

ci-early: gp-database macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(GP_ODB) -j $(CI_CORES) --out build/signoff/ci-early

# The own check on the globally placed database, and once on a wrong setting
ci-floorplan: gp-database
	RESULTS_DIR=$(RESULTS) PLACED_ODB=$(GP_ODB) $(OPENROAD) scripts/check_floorplan.tcl
	@if RESULTS_DIR=$(RESULTS) PLACED_ODB=$(GP_ODB) MAX_ROUTING_LAYER=M8 \
	    $(OPENROAD) scripts/check_floorplan.tcl >/dev/null; then \
	  echo "check_floorplan.tcl passed a wrong setting"; exit 1; \
	else \
	  echo "check_floorplan.tcl refused MAX_ROUTING_LAYER=M8 as it should"; \
	fi

# ==========================================================================
# Generated RTL
# ==========================================================================

.PHONY: rom

# The reciprocal table comes from the reference model
rom:
	mkdir -p build/rom
	verilator --binary -Wno-fatal --Mdir build/rom/obj -o generate model/pcr_model_pkg.sv model/recip_rom_gen.sv
	build/rom/obj/generate | grep -v '^- ' > rtl/recip_rom.sv
