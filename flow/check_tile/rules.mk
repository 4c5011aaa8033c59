# =============================================================================
# rules.mk : check tile flow, checks and sign-off rules
# =============================================================================

TILE_RTL      ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/common/clock_gate.sv
TILE_CONFIG   := $(CURDIR)/flow/check_tile/config.mk
TILE_SDC      := constraints/check_tile/check_tile.sdc
TILE_SDC_ALL  := $(TILE_SDC) constraints/check_tile/budgets.sdc
TILE_TOML     := signoff/check_tile.toml
TILE_WORK     := $(BUILD)/check_tile
TILE_RESULTS  := $(TILE_WORK)/results/asap7/check_tile/base
TILE_LOGS     := $(TILE_WORK)/logs/asap7/check_tile/base
TILE_PLACED   := $(TILE_RESULTS)/3_place.odb
TILE_VIEWS    := $(TILE_WORK)/views
TILE_CORNERS  := slow typical fast
TILE_MODES    := func shift

# The platform's list, plus DFFHQx4 so that flip-flops map to DFFHQN, which
# has a scan twin, and RVT, which is loaded only for the clock gate.
TILE_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Fillers only, of each flavour for its implant: the kit's decaps carry M1
# shapes, and fill goes in after detailed routing. On make's command line,
# since the platform appends every flavour's decaps to the list.
TILE_FILL           := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# Synthesis maps to LVT alone, and timing repair may take SLVT later
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
            VERILOG_FILES="$(abspath $(TILE_RTL))"

TILE_FLOW_INPUTS = --input flow/check_tile/config.mk --input flow/check_tile/setup.tcl \
                   --value "$(TOOL_VERSIONS)"

BENCH_TARGETS   += tile-bench
CI_TARGETS      += tile-bench tile-place tile-check-flow tile-check-flow-bad \
                   tile-check-floorplan tile-check-floorplan-bad tile-early

.PHONY: tile-synth tile-floorplan tile-place tile-place-steps tile-cts tile-route tile-final
.PHONY: tile-views tile-views-steps tile-picture-routed tile-views-placed tile-views-placed-steps
.PHONY: tile-bench tile-early tile-check-flow tile-check-flow-bad
.PHONY: tile-check-floorplan tile-check-floorplan-bad tile-picture tile-signoff

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

tile-synth:
	$(STAMP) $(TILE_RESULTS)/1_synth.stamp $(TILE_FLOW_INPUTS) \
	  $(addprefix --input ,$(TILE_RTL) $(TILE_SDC_ALL)) --value "$(TILE_SYNTH_DONT_USE)" \
	  --output $(TILE_RESULTS)/1_synth.odb -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth
	$(STAMP) $(TILE_RESULTS)/2_floorplan.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/1_synth.stamp --input flow/check_tile/floorplan.tcl \
	  --input flow/common/scan_replace.tcl --value "$(TILE_DONT_USE)" \
	  --output $(TILE_RESULTS)/2_floorplan.odb -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" run \
	  RUN_SCRIPT=$(CURDIR)/flow/check_tile/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

tile-place: tile-floorplan
	$(STAMP) $(TILE_RESULTS)/3_place.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/2_floorplan.stamp --input flow/common/scan_stitch.tcl \
	  --input flow/common/scan_common.tcl \
	  --value "$(TILE_DONT_USE)" --output $(TILE_PLACED) -- \
	  $(MAKE) --no-print-directory tile-place-steps

# floorplan.tcl places the pins, so the placer's own pin steps are left out
tile-place-steps:
	cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/3_2_place_iop.odb
	$(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" \
	  do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

tile-cts: tile-place
	$(STAMP) $(TILE_RESULTS)/4_cts.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/3_place.stamp --input flow/check_tile/clock.tcl \
	  --input flow/common/scan_order.tcl --input flow/common/scan_common.tcl \
	  $(addprefix --input ,$(TILE_SDC_ALL)) \
	  --value "$(TILE_DONT_USE)" --output $(TILE_RESULTS)/4_cts.odb -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-cts

tile-route: tile-cts
	$(STAMP) $(TILE_RESULTS)/5_route.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/4_cts.stamp --value "$(TILE_DONT_USE)" --value "$(TILE_FILL)" \
	  --output $(TILE_RESULTS)/5_route.odb -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" FILL_CELLS="$(TILE_FILL)" do-route

tile-final: tile-route
	$(STAMP) $(TILE_RESULTS)/6_final.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/5_route.stamp --value "$(TILE_DONT_USE)" \
	  --output $(TILE_RESULTS)/6_final.odb --output $(TILE_RESULTS)/6_final.gds -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-finish do-gds

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------

tile-views: tile-final
	$(STAMP) $(TILE_VIEWS)/views.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/6_final.stamp --input flow/common/views.tcl --input flow/common/liberty_supplies.tcl \
	  --input flow/common/timing.tcl --input constraints/check_tile/views.sdc \
	  --input constraints/check_tile/func.sdc --input constraints/check_tile/shift.sdc \
	  $(foreach corner,$(TILE_CORNERS),--output $(TILE_VIEWS)/check_tile_$(corner).lib) \
	  $(foreach corner,$(TILE_CORNERS),--output $(TILE_VIEWS)/check_tile_$(corner).spef) \
	  --output $(TILE_VIEWS)/check_tile.lef --output $(TILE_VIEWS)/check_tile.sdc \
	  --output $(TILE_VIEWS)/check_tile.v --output $(TILE_VIEWS)/check_tile.gds -- \
	  $(MAKE) --no-print-directory tile-views-steps

# Views of the placed tile, from which CI synthesizes the top
TILE_PLACED_VIEWS := $(TILE_WORK)/views_placed

tile-views-placed: tile-place
	$(STAMP) $(TILE_PLACED_VIEWS)/views.stamp $(TILE_FLOW_INPUTS) \
	  --input $(TILE_RESULTS)/3_place.stamp --input flow/check_tile/views_placed.tcl --input flow/common/liberty_supplies.tcl \
	  --input constraints/check_tile/views.sdc \
	  $(foreach corner,slow typical fast,--output $(TILE_PLACED_VIEWS)/check_tile_$(corner).lib) \
	  --output $(TILE_PLACED_VIEWS)/check_tile.lef -- \
	  $(MAKE) --no-print-directory tile-views-placed-steps

tile-views-placed-steps:
	mkdir -p $(TILE_PLACED_VIEWS)
	$(foreach corner,slow typical fast, \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_tile/views_placed.tcl RUN_LOG_NAME_STEM=views_placed_$(corner) \
	    CORNERS=$(corner) TILE_VIEWS=$(TILE_PLACED_VIEWS) &&) true

# One session a corner for the views, and one a corner and mode for timing
tile-views-steps:
	mkdir -p $(TILE_VIEWS)
	$(foreach corner,$(TILE_CORNERS), \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
	    CORNERS=$(corner) VIEWS_DIR=$(TILE_VIEWS) VIEWS_SDC=$(CURDIR)/constraints/check_tile/views.sdc &&) true
	$(foreach mode,$(TILE_MODES),$(foreach corner,$(TILE_CORNERS), \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=timing_$(mode)_$(corner) \
	    CORNERS=$(corner) TIMING_MODE=$(mode) VIEWS_DIR=$(TILE_VIEWS) &&)) true
	cp $(TILE_RESULTS)/6_final.v $(TILE_VIEWS)/check_tile.v
	cp $(TILE_RESULTS)/6_final.gds $(TILE_VIEWS)/check_tile.gds

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Coverage goes in the bench's call, which is cheaper than a call of its own
tile-bench:
	$(SIGNOFF) run $(TILE_TOML) --only lock,design,bench,coverage --out $(BUILD)/signoff/check_tile.bench

tile-early: tile-place
	$(SIGNOFF) run $(TILE_TOML) --early $(TILE_PLACED)

tile-check-flow: tile-place
	rm -f $(TILE_LOGS)/check_flow.log
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_ODB=$(TILE_PLACED) CHECK_SDC=$(CURDIR)/$(TILE_SDC)
	$(PYTHON) flow/common/check_flow.py $(TILE_LOGS)/check_flow.log

# An SDC that leaves the outputs unconstrained and names a missing port
tile-check-flow-bad: tile-place
	rm -f $(TILE_LOGS)/check_flow_bad.log
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_bad \
	  CHECK_ODB=$(TILE_PLACED) CHECK_SDC=$(CURDIR)/tests/cases/check_tile_bad.sdc
	$(PYTHON) flow/common/check_flow.py --expect-failure $(TILE_LOGS)/check_flow_bad.log

tile-check-floorplan: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TILE_PLACED) FLOORPLAN_TARGETS=$(CURDIR)/flow/check_tile/targets.tcl

# Targets that the placed tile misses on every item
tile-check-floorplan-bad: tile-place
	rm -f $(TILE_LOGS)/check_floorplan_bad.log
	! $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_ODB=$(TILE_PLACED) FLOORPLAN_TARGETS=$(CURDIR)/tests/cases/check_tile_bad_targets.tcl
	@for item in utilization keepouts pins supply layers macros chains; do \
	  grep -q "^FAIL $$item:" $(TILE_LOGS)/check_floorplan_bad.log || \
	    { echo "check_floorplan: the bad $$item was not caught"; exit 1; }; \
	done
	@echo "check_floorplan: the bad targets fail on every item"

TILE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

tile-picture: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=picture \
	  ODB_FILE=$(TILE_PLACED) DEF_FILE=$(TILE_WORK)/3_place.def
	klayout -zz -r flow/common/picture.py -rd def_file=$(TILE_WORK)/3_place.def \
	  -rd lef_files="$(TILE_LEFS)" -rd image=$(TILE_WORK)/check_tile_placed.png

tile-picture-routed: tile-final
	klayout -zz -r flow/common/picture.py -rd def_file=$(TILE_RESULTS)/6_final.def \
	  -rd lef_files="$(TILE_LEFS)" -rd image=$(TILE_WORK)/check_tile_routed.png

# -----------------------------------------------------------------------------
# Power scout before routing
# -----------------------------------------------------------------------------

# Power at TT on a sign-off run's activity, split by clock part, and the
# registers' clock arrival at SS, on a tree-stage or global-route database
# that is already built. Another run or stage, for example:
#   make tile-power-scout TILE_SCOUT_DB=/var/tmp/build/check_tile/results/asap7/check_tile/base/5_1_grt.odb
TILE_SCOUT_RUN        ?= $(BUILD)/signoff/check_tile
TILE_SCOUT_DB         ?= $(TILE_RESULTS)/4_cts.odb
TILE_SCOUT_STEM        = $(basename $(notdir $(TILE_SCOUT_DB)))
TILE_SCOUT_PARASITICS ?= $(if $(filter 5_%,$(TILE_SCOUT_STEM)),global_routing,placement)
TILE_SCOUT_REPORT     ?= $(TILE_WORK)/power_scout_$(TILE_SCOUT_STEM).txt
TILE_SCOUT             = $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_tile/power_scout.tcl CORNERS="typical slow"
TILE_SCOUT_BAD         = $(TILE_SCOUT) SCOUT_SDC=$(CURDIR)/tests/cases/tile_power_scout_bad.sdc \
                         SCOUT_REPORT=$(TILE_WORK)/power_scout_bad.txt

.PHONY: tile-power-scout tile-power-scout-bad

# The old report goes first, since the script leaves none when a check fails
tile-power-scout:
	rm -f $(TILE_SCOUT_REPORT)
	$(TILE_SCOUT) RUN_LOG_NAME_STEM=power_scout_$(TILE_SCOUT_STEM) SCOUT_DB=$(abspath $(TILE_SCOUT_DB)) \
	  SCOUT_ACTIVITY=$(abspath $(TILE_SCOUT_RUN))/activity/activity.tcl \
	  SCOUT_SDC=$(CURDIR)/constraints/check_tile/func.sdc SCOUT_PARASITICS=$(TILE_SCOUT_PARASITICS) \
	  SCOUT_REPORT=$(abspath $(TILE_SCOUT_REPORT))
	test -s $(TILE_SCOUT_REPORT)

# Four sessions that fail: a buffer below a gate whose output has no
# activity entry (with a global route asked of a layout that has none), an
# activity of another block, the layout before its tree, and a file that is
# no database
tile-power-scout-bad:
	rm -f $(TILE_LOGS)/power_scout_bad_*.log $(TILE_WORK)/power_scout_bad.txt
	! $(TILE_SCOUT_BAD) RUN_LOG_NAME_STEM=power_scout_bad_tree SCOUT_DB=$(CURDIR)/tests/cases/tile_power_scout_bad.def \
	  SCOUT_ACTIVITY=$(CURDIR)/tests/cases/tile_power_scout_bad.tcl SCOUT_PARASITICS=global_routing
	! $(TILE_SCOUT_BAD) RUN_LOG_NAME_STEM=power_scout_bad_other SCOUT_DB=$(CURDIR)/tests/cases/tile_power_scout_bad.def \
	  SCOUT_ACTIVITY=$(CURDIR)/tests/cases/tile_power_scout_bad.other.tcl SCOUT_PARASITICS=placement
	! $(TILE_SCOUT_BAD) RUN_LOG_NAME_STEM=power_scout_bad_placed SCOUT_DB=$(CURDIR)/tests/cases/tile_power_scout_bad.placed.def \
	  SCOUT_ACTIVITY=$(CURDIR)/tests/cases/tile_power_scout_bad.tcl SCOUT_PARASITICS=placement
	! $(TILE_SCOUT_BAD) RUN_LOG_NAME_STEM=power_scout_bad_unread SCOUT_DB=$(CURDIR)/tests/cases/tile_power_scout_bad.sdc \
	  SCOUT_ACTIVITY=$(CURDIR)/tests/cases/tile_power_scout_bad.tcl SCOUT_PARASITICS=placement
	grep -qxF "FAIL power_scout tile_power_scout_bad: no activity entry for u_metric_file.g_row[1].u_forward_gate.u_icg.GCLK, the root of 1 clock buffer" \
	  $(TILE_LOGS)/power_scout_bad_tree.log
	grep -qxF "FAIL power_scout tile_power_scout_bad: $(CURDIR)/tests/cases/tile_power_scout_bad.def carries no global route for global_routing parasitics" \
	  $(TILE_LOGS)/power_scout_bad_tree.log
	grep -qxF "FAIL power_scout tile_power_scout_bad: activity $(CURDIR)/tests/cases/tile_power_scout_bad.other.tcl names no pin or port of the design (5 entries)" \
	  $(TILE_LOGS)/power_scout_bad_other.log
	grep -qxF "FAIL power_scout tile_power_scout_bad.placed: no clock buffer below clk or its 2 clock gates: the database has no clock tree" \
	  $(TILE_LOGS)/power_scout_bad_placed.log
	grep -qxF "FAIL power_scout tile_power_scout_bad: database $(CURDIR)/tests/cases/tile_power_scout_bad.sdc not read: database file is not an OpenDB Database" \
	  $(TILE_LOGS)/power_scout_bad_unread.log
	test ! -e $(TILE_WORK)/power_scout_bad.txt
	@echo "power_scout: the bad case fails on every check"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

tile-signoff: tile-views
	$(SIGNOFF) run $(TILE_TOML) -j 8 $(SIGNOFF_ARGS)
