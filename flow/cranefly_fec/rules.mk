# =============================================================================
# rules.mk : cranefly_fec top-level flow rules
# =============================================================================

TOP_RTL       ?= rtl/top/cranefly_pkg.sv \
                 $(filter-out rtl/top/cranefly_pkg.sv,$(sort $(wildcard rtl/top/*.sv))) \
                 rtl/common/clock_gate.sv rtl/common/sync_bit.sv
TOP_CONFIG    := $(CURDIR)/flow/cranefly_fec/config.mk
TOP_SDC       := constraints/cranefly_fec/func.sdc
TOP_TOML      := signoff/cranefly_fec.toml
TOP_WORK      := $(BUILD)/cranefly_fec
TOP_RESULTS   := $(TOP_WORK)/results/asap7/cranefly_fec/base
TOP_PLACED    := $(TOP_RESULTS)/3_place.odb

# The tile's abstract and timing views, one session a corner
TILE_VIEWS    ?= $(BUILD)/check_tile/views
TOP_TILE_VIEWS = $(TILE_VIEWS)/check_tile.lef $(TILE_VIEWS)/check_tile_slow.lib \
                 $(TILE_VIEWS)/check_tile_fast.lib

# The platform's list, plus DFFHQx4 so that flip-flops map to DFFHQN, which
# has a scan twin, and RVT, which is loaded only for the clock gate.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Synthesis maps to LVT alone, and timing repair may take SLVT later
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           VERILOG_FILES="$(abspath $(TOP_RTL))" TILE_VIEWS=$(abspath $(TILE_VIEWS))

TOP_FLOW_INPUTS = --input flow/cranefly_fec/config.mk --input flow/cranefly_fec/setup.tcl \
                  --value "$(TOOL_VERSIONS)"

# Fillers only, as in the tile
TOP_FILL      := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# Register sinks are clustered by six within 30 um. With the builder's own
# choice (10 within 50 um) the register tree had 23 leaves under two branch
# buffers, each of which drove 11 to 13 leaves over about 100 x 43 um, and on
# global-route parasitics those leaves arrived up to 52 ps apart at FF. With
# 70 leaves the H-tree has three levels. These arguments stand here, not in
# config.mk, since every change of config.mk redoes the flow from synthesis.
TOP_CTS_ARGS  := -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
                 -sink_clustering_size 6 -sink_clustering_max_diameter 30

# Hold margin in ps, over HOLD_SLACK_MARGIN, for register paths fed by no
# port and for port paths through a net longer than 50 um, in the repair
# after the tree and at global route only (flow/cranefly_fec/hold_margin.tcl)
TOP_HOLD_ROUTE_MARGIN := 10

# In place of that margin, for the registers fed by the top's own scan
# inputs, whose long wires from the south edge the estimate reads up to
# 14 ps slow (run 024)
TOP_HOLD_SCAN_MARGIN  := 20

# In place of it too, for the memories' inputs, whose setup slack is above
# 480 ps and whose hold the global route's repairs read up to 79 ps shorter
# than the tree stage (run 029)
TOP_HOLD_MEMORY_MARGIN := 60

# ECO on the routed database, in the density-fill step (which on this
# platform only copies it): threshold swaps on the extracted wires
# (flow/common/eco.tcl), with the constraints read again on them. Setup is
# repaired 50 ps past zero, since sign-off read the schedule's entry decoder
# 30 ps worse than the ECO's own extraction did in runs 014 and 027 (run
# 027: +38.7 ps in the ECO, +8.7 ps in sign-off, against the goal of
# +15 ps). Hold is repaired 8 ps past zero, since sign-off read the framer
# inputs 1.6 ps below the ECO's 5 ps in run 027. Its second step,
# buffers and larger drivers with an incremental route, stays off: its route
# keeps every other wire, but in its trial (run 018) sign-off found three
# corner-spacing errors between new and kept wires, and the worst
# tile-capture hold path stood 5.4 ps below what the resizer had reported.
# It stands here, not in config.mk, since every change of config.mk redoes
# the flow from synthesis.
TOP_ECO       := POST_DENSITY_FILL_TCL=$(CURDIR)/flow/cranefly_fec/eco.tcl \
                 ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=50 ECO_REROUTE=0 \
                 ECO_SDC=$(CURDIR)/$(TOP_SDC) ECO_CONSTRAINTS=$(CURDIR)/flow/cranefly_fec/hold_margin.tcl

TOP_VIEWS     := $(TOP_WORK)/views
TOP_CORNERS   := slow typical fast
TOP_MODES     := func shift

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-early
.PHONY: top-views top-views-steps top-picture top-signoff

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

top-synth:
	$(STAMP) $(TOP_RESULTS)/1_synth.stamp $(TOP_FLOW_INPUTS) \
	  $(addprefix --input ,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS)) --value "$(TOP_SYNTH_DONT_USE)" \
	  --output $(TOP_RESULTS)/1_synth.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: top-synth
	$(STAMP) $(TOP_RESULTS)/2_floorplan.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/1_synth.stamp --input flow/cranefly_fec/floorplan.tcl \
	  --input flow/cranefly_fec/framer_cells.tcl --input flow/cranefly_fec/framer.tcl \
	  --input flow/cranefly_fec/pdn.tcl --input flow/common/scan_replace.tcl \
	  --input flow/cranefly_fec/scan_replace.tcl \
	  --value "$(TOP_DONT_USE)" --output $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan

top-place: top-floorplan
	$(STAMP) $(TOP_RESULTS)/3_place.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/2_floorplan.stamp --input flow/cranefly_fec/place.tcl \
	  --input flow/common/scan_stitch.tcl --input flow/common/scan_common.tcl --value "$(TOP_DONT_USE)" \
	  --output $(TOP_PLACED) -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place

top-cts: top-place
	$(STAMP) $(TOP_RESULTS)/4_cts.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/3_place.stamp --input flow/cranefly_fec/clock_prepare.tcl \
	  --input flow/cranefly_fec/clock.tcl --input flow/common/scan_order.tcl \
	  --input flow/common/scan_common.tcl --input flow/cranefly_fec/scan_ends.tcl \
	  --input flow/cranefly_fec/port_registers.tcl \
	  --input flow/cranefly_fec/hold_margin.tcl --input $(TOP_SDC) \
	  --value "$(TOP_DONT_USE)" --value '$(TOP_CTS_ARGS)' --value "$(TOP_HOLD_ROUTE_MARGIN)" --value "$(TOP_HOLD_SCAN_MARGIN)" --value "$(TOP_HOLD_MEMORY_MARGIN)" \
	  --output $(TOP_RESULTS)/4_cts.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" CTS_ARGS='$(TOP_CTS_ARGS)' \
	  HOLD_ROUTE_MARGIN=$(TOP_HOLD_ROUTE_MARGIN) HOLD_SCAN_MARGIN=$(TOP_HOLD_SCAN_MARGIN) \
	  HOLD_MEMORY_MARGIN=$(TOP_HOLD_MEMORY_MARGIN) do-cts

top-grt: top-clock-tree
	$(STAMP) $(TOP_RESULTS)/5_1_grt.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/4_cts.stamp --input flow/cranefly_fec/global_route.tcl \
	  --input flow/cranefly_fec/route_repair.tcl --input flow/cranefly_fec/bus_guides.tcl \
	  --value "$(TOP_DONT_USE)" \
	  --output $(TOP_RESULTS)/5_1_grt.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/cranefly_fec/global_route.tcl \
	  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/cranefly_fec/route_repair.tcl do-5_1_grt

top-route: top-clock-grt
	$(STAMP) $(TOP_RESULTS)/5_route.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/5_1_grt.stamp --value "$(TOP_DONT_USE)" --value "$(TOP_FILL)" \
	  --output $(TOP_RESULTS)/5_route.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FILL_CELLS="$(TOP_FILL)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# -----------------------------------------------------------------------------
# Clock reports before routing
# -----------------------------------------------------------------------------

# Port-register arrivals against the mean and the registers' clock-pin slew
# at each corner, one session a corner, on the tree stage's placement
# estimate and on the global route's. On the global route's estimate the
# port registers must stand within 48 ps of the mean at every corner and the
# clock pins within 55 ps of slew at TT, or the stage fails and the detailed
# route does not start. The global route read the latest port register 12.5%
# and 17.5% later than sign-off did (78.3 against 69.6 ps in runs 027/028,
# 44.9 against 38.2 ps in run 030), so 48 ps there foretells at most 42.7 ps
# at sign-off, 7.3 ps inside its 50 ps (specification, section 6). The tree
# stage's report is read only, since the placement estimate reads long clock
# wires far faster than the global route does (run 029).
TOP_REPORTS      := $(TOP_WORK)/reports/asap7/cranefly_fec/base
TOP_CLOCK_REPORT := flow/cranefly_fec/clock_report.tcl
TOP_PORT_SKEW    := 48
TOP_CLOCK_SLEW   := 55

.PHONY: top-grt top-clock-tree top-clock-grt top-clock-report top-clock-report-bad

top-clock-tree: top-cts
	$(STAMP) $(TOP_REPORTS)/clock_tree.stamp --input $(TOP_RESULTS)/4_cts.stamp \
	  --input $(TOP_CLOCK_REPORT) --input flow/cranefly_fec/port_registers.tcl --input $(TOP_SDC) \
	  --value "$(TOP_PORT_SKEW) $(TOP_CLOCK_SLEW)" \
	  $(foreach corner,$(TOP_CORNERS),--output $(TOP_REPORTS)/clock_tree_$(corner).rpt) -- \
	  $(MAKE) --no-print-directory top-clock-report CLOCK_STAGE=tree \
	    CLOCK_DB=$(TOP_RESULTS)/4_cts.odb CLOCK_PARASITICS=placement CLOCK_LIMITS=0

top-clock-grt: top-grt
	$(STAMP) $(TOP_REPORTS)/clock_grt.stamp --input $(TOP_RESULTS)/5_1_grt.stamp \
	  --input $(TOP_CLOCK_REPORT) --input flow/cranefly_fec/port_registers.tcl --input $(TOP_SDC) \
	  --value "$(TOP_PORT_SKEW) $(TOP_CLOCK_SLEW)" \
	  $(foreach corner,$(TOP_CORNERS),--output $(TOP_REPORTS)/clock_grt_$(corner).rpt) -- \
	  $(MAKE) --no-print-directory top-clock-report CLOCK_STAGE=grt \
	    CLOCK_DB=$(TOP_RESULTS)/5_1_grt.odb CLOCK_PARASITICS=global_routing

# Every corner runs before the verdict, so that a miss at one shows all three
top-clock-report:
	@mkdir -p $(TOP_REPORTS); status=0; \
	for corner in $(TOP_CORNERS); do \
	  limits="PORT_SKEW_LIMIT=$(TOP_PORT_SKEW)"; [ $$corner = typical ] && limits="$$limits CLOCK_SLEW_LIMIT=$(TOP_CLOCK_SLEW)"; \
	  [ "$(CLOCK_LIMITS)" = 0 ] && limits=; \
	  rm -f $(TOP_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	  $(TOP_ORFS) $(TOP_TYPICAL_LIBS) run RUN_SCRIPT=$(CURDIR)/$(TOP_CLOCK_REPORT) \
	    RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$$corner CORNERS=$$corner \
	    CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_PARASITICS=$(CLOCK_PARASITICS) \
	    CLOCK_REPORT_FILE=$(TOP_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt \
	    $$limits > /dev/null || status=1; \
	  cat $(TOP_REPORTS)/clock_$(CLOCK_STAGE)_$$corner.rpt; \
	  grep -h "^FAIL" $(TOP_LOGS)/clock_$(CLOCK_STAGE)_$$corner.log || true; \
	done; exit $$status

# The tree stage's report against limits of 1 ps, which every layout misses
top-clock-report-bad: top-cts
	@mkdir -p $(TOP_REPORTS)
	! $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_bad CORNERS=slow \
	  CLOCK_REPORT_DB=$(TOP_RESULTS)/4_cts.odb CLOCK_REPORT_PARASITICS=placement \
	  CLOCK_REPORT_FILE=$(TOP_REPORTS)/clock_bad_slow.rpt PORT_SKEW_LIMIT=1 CLOCK_SLEW_LIMIT=1 > /dev/null
	grep -q "^FAIL clock report slow: .* port registers of clk more than 1 ps from the mean" $(TOP_LOGS)/clock_bad.log
	grep -q "^FAIL clock report slow: register clock-pin slew over 1 ps" $(TOP_LOGS)/clock_bad.log
	@echo "clock report: limits of 1 ps fail on port skew and clock slew"

top-final: top-route
	$(STAMP) $(TOP_RESULTS)/6_final.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/5_route.stamp --input $(TILE_VIEWS)/check_tile.gds \
	  --input flow/cranefly_fec/eco.tcl --input flow/cranefly_fec/hold_margin.tcl \
	  --input flow/common/eco.tcl \
	  --value "$(TOP_DONT_USE)" --value "$(TOP_FILL)" --value "$(TOP_ECO)" \
	  --output $(TOP_RESULTS)/6_final.odb --output $(TOP_RESULTS)/6_final.gds -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" FILL_CELLS="$(TOP_FILL)" $(TOP_ECO) \
	  do-finish do-gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

top-views: top-final
	$(STAMP) $(TOP_VIEWS)/views.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/6_final.stamp --input flow/common/views.tcl --input flow/common/liberty_supplies.tcl \
	  --input flow/common/timing.tcl --input constraints/cranefly_fec/views.sdc \
	  --input constraints/cranefly_fec/func.sdc --input constraints/cranefly_fec/shift.sdc \
	  $(foreach corner,$(TOP_CORNERS),--output $(TOP_VIEWS)/cranefly_fec_$(corner).lib) \
	  $(foreach corner,$(TOP_CORNERS),--output $(TOP_VIEWS)/cranefly_fec_$(corner).spef) \
	  --output $(TOP_VIEWS)/cranefly_fec.lef --output $(TOP_VIEWS)/cranefly_fec.sdc \
	  --output $(TOP_VIEWS)/cranefly_fec.v --output $(TOP_VIEWS)/cranefly_fec.gds -- \
	  $(MAKE) --no-print-directory top-views-steps

# The typical corner's libraries, as the platform's, the memories' and the
# tile's, for the views only; set in config.mk, they would redo the flow.
TOP_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $(abspath $(TILE_VIEWS))/check_tile_typical.lib'

# One session a corner for the views, and one a corner and mode for timing
top-views-steps:
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,$(TOP_CORNERS), \
	  $(TOP_ORFS) $(TOP_TYPICAL_LIBS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	    CORNERS=$(corner) VIEWS_DIR=$(TOP_VIEWS) VIEWS_SDC=$(CURDIR)/constraints/cranefly_fec/views.sdc &&) true
	$(foreach mode,$(TOP_MODES),$(foreach corner,$(TOP_CORNERS), \
	  $(TOP_ORFS) $(TOP_TYPICAL_LIBS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=timing_$(mode)_$(corner) \
	    CORNERS=$(corner) TIMING_MODE=$(mode) VIEWS_DIR=$(TOP_VIEWS) &&)) true
	cp $(TOP_RESULTS)/6_final.v $(TOP_VIEWS)/cranefly_fec.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/cranefly_fec.gds

TOP_LEFS = $(TILE_LEFS) $(TILE_VIEWS)/check_tile.lef \
           $(foreach memory,fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(memory).lef)

# The routed top with each tile's cells drawn in, from the tile's own DEF
top-picture: top-final
	klayout -zz -r flow/common/picture.py -rd def_file=$(TOP_RESULTS)/6_final.def \
	  -rd lef_files="$(TOP_LEFS)" -rd image=$(TOP_WORK)/cranefly_fec_routed.png \
	  -rd block="check_tile $(TILE_RESULTS)/6_final.def" -rd metal=0 -rd width=1000

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

top-early: top-place
	$(SIGNOFF) run $(TOP_TOML) --early $(TOP_PLACED) -D tile_views=$(TILE_VIEWS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The sign-off command reads the final layout and the tile's views, not the
# top's own views, which make signoff builds beside it. Twelve jobs, since
# DRC's windows are most of the run.
top-signoff: top-final top-check-bump-sources
	$(SIGNOFF) run $(TOP_TOML) -j 12 $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------

# The [power] table closes the top's sign-off configuration and is written
# from the floorplan's M9 straps by scripts/bump_sources.tcl.
TOP_BUMPS := $(TOP_WORK)/bump_sources.toml

.PHONY: top-bump-sources top-check-bump-sources

$(TOP_BUMPS): top-floorplan
	CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_SOURCES=$@ \
	  openroad -exit -no_splash scripts/bump_sources.tcl

top-bump-sources: $(TOP_BUMPS)
	sed -i '/^\[power\]/,$$d' $(TOP_TOML)
	cat $(TOP_BUMPS) >> $(TOP_TOML)

top-check-bump-sources: $(TOP_BUMPS)
	sed -n '/^\[power\]/,$$p' $(TOP_TOML) | diff - $(TOP_BUMPS)

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

TOP_LOGS      := $(TOP_WORK)/logs/asap7/cranefly_fec/base
TOP_FLOORPLAN := $(TOP_RESULTS)/2_floorplan.odb
TOP_DAMAGED   := $(TOP_WORK)/2_floorplan_bad.odb

.PHONY: top-check-floorplan top-check-floorplan-bad top-early-floorplan

top-check-floorplan: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cranefly_fec/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_FLOORPLAN) FLOORPLAN_TARGETS=$(CURDIR)/flow/cranefly_fec/targets.tcl

# A copy of the floorplan with one fault in each item but the spine and the
# outline, which miss targets of their own
top-check-floorplan-bad: top-floorplan
	rm -f $(TOP_DAMAGED) $(TOP_LOGS)/check_floorplan_bad.log
	FLOORPLAN_ODB=$(TOP_FLOORPLAN) DAMAGED_ODB=$(TOP_DAMAGED) \
	  openroad -exit -no_splash -threads 1 tests/cases/top_floorplan_bad.tcl
	! $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cranefly_fec/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_ODB=$(TOP_DAMAGED) FLOORPLAN_TARGETS=$(CURDIR)/tests/cases/top_floorplan_bad_targets.tcl
	@for item in framer_pins framer_slots pin_sides bus_layers repeaters spine outline fences rails; do \
	  grep -q "^FAIL $$item:" $(TOP_LOGS)/check_floorplan_bad.log || \
	    { echo "check_floorplan: the bad $$item was not caught"; exit 1; }; \
	done
	@echo "check_floorplan: the bad floorplan fails on every item"

# CI never routes the tile, so the floorplan is built from the top's
# synthesis against the placed tile's views, as in top-early-synth.
top-early-floorplan: tile-views-placed
	$(MAKE) --no-print-directory top-check-floorplan top-check-floorplan-bad TILE_VIEWS=$(TILE_PLACED_VIEWS)
