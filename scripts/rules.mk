# =============================================================================
# rules.mk : project measurements outside the sign-off command
# =============================================================================

OPENROAD      ?= openroad
SCRIPTS_WORK  := $(BUILD)/scripts
SCRIPTS_TILE  := $(BUILD)/check_tile/results/asap7/check_tile/base
SCRIPTS_TOP   := $(BUILD)/cranefly_fec/results/asap7/cranefly_fec/base
SCRIPTS_LEF   := $(FLOW_HOME)/platforms/asap7/lef
CHECK_SESSION  = $(OPENROAD) -exit -no_splash

# The layouts under measurement. For the final ones:
#   make check-regfile CHECK_TILE_DB=$(SCRIPTS_TILE)/6_final.odb CHECK_TILE_SPEF=$(SCRIPTS_TILE)/6_final.spef
CHECK_TILE_DB   ?= $(SCRIPTS_TILE)/3_place.odb
CHECK_TILE_SPEF ?=
CHECK_TOP_DB    ?= $(SCRIPTS_TOP)/3_place.odb

# Netlists for the gate-level reset simulation; the top's needs the tile's
RESET_TILE_NETLIST ?= $(SCRIPTS_TILE)/1_2_yosys.v
RESET_TOP_NETLIST  ?= $(SCRIPTS_TOP)/1_2_yosys.v

RESET_X = $(PYTHON) scripts/reset_xsim/run.py --work $(SCRIPTS_WORK)/reset_xsim

CI_TARGETS += check-reset-x check-reset-x-bad check-vt-tile check-vt-bad \
              check-regfile check-regfile-bad check-utilization check-utilization-bad \
              check-channels-bad check-crossing-reset check-crossing-reset-bad \
              check-crossing-reset-slow check-crossing-reset-slow-bad

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-bad
.PHONY: check-vt check-vt-tile check-vt-top check-vt-bad
.PHONY: check-regfile check-regfile-bad regfile-report check-utilization check-utilization-bad
.PHONY: check-channels check-channels-bad

$(SCRIPTS_WORK):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------

check-reset-x:
	$(RESET_X) check_tile
	$(RESET_X) cranefly_fec

check-reset-x-netlist:
	$(RESET_X) check_tile --netlist $(RESET_TILE_NETLIST) --name netlist
	$(RESET_X) cranefly_fec --netlist $(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) --name netlist

# The tile's output valid and first flops without their reset
check-reset-x-bad:
	$(RESET_X) check_tile --patch tests/cases/reset_xsim_check_tile.patch --name bad \
	  --expect-failure "out_valid is x"

# -----------------------------------------------------------------------------
# Threshold-voltage share
# -----------------------------------------------------------------------------

check-vt: check-vt-tile check-vt-top

check-vt-tile: | $(SCRIPTS_WORK)
	CHECK_DB=$(CHECK_TILE_DB) $(CHECK_SESSION) scripts/vt_share.tcl | tee $(SCRIPTS_WORK)/vt_share_tile.log

check-vt-top: | $(SCRIPTS_WORK)
	CHECK_DB=$(CHECK_TOP_DB) $(CHECK_SESSION) scripts/vt_share.tcl | tee $(SCRIPTS_WORK)/vt_share_top.log

# Three SLVT cells of five, then a layout with no logic cell at all
check-vt-bad: | $(SCRIPTS_WORK)
	! CHECK_DB=tests/cases/vt_share_bad.def \
	  CHECK_LEF="$(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)" \
	  $(CHECK_SESSION) scripts/vt_share.tcl | tee $(SCRIPTS_WORK)/vt_share_bad.log
	grep -q "^FAIL vt_share vt_share_bad: SLVT 3 (60.0%)" $(SCRIPTS_WORK)/vt_share_bad.log
	! CHECK_DB=tests/cases/vt_share_empty.def \
	  CHECK_LEF="$(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef)" \
	  $(CHECK_SESSION) scripts/vt_share.tcl | tee $(SCRIPTS_WORK)/vt_share_empty.log
	grep -q "^FAIL vt_share vt_share_empty: no standard cells" $(SCRIPTS_WORK)/vt_share_empty.log

# -----------------------------------------------------------------------------
# Register files of the tile
# -----------------------------------------------------------------------------

check-regfile: | $(SCRIPTS_WORK)
	CHECK_DB=$(CHECK_TILE_DB) CHECK_SPEF=$(CHECK_TILE_SPEF) \
	  $(CHECK_SESSION) scripts/regfile_report.tcl 2>&1 | grep -v STA-1212 | tee $(SCRIPTS_WORK)/regfile.log

# Tables for the specification from a final tile, for example run 011's:
#   make regfile-report REGFILE_DB=.../6_final.odb REGFILE_SPEF=.../check_tile_slow.spef REGFILE_RUN="run 011"
REGFILE_DB     ?= $(SCRIPTS_TILE)/6_final.odb
REGFILE_SPEF   ?= $(BUILD)/check_tile/views/check_tile_slow.spef
REGFILE_RUN    ?=
REGFILE_REPORT ?= $(BUILD)/reports/regfile.rst

# The old report goes first, since the script leaves none when a figure is missing
regfile-report: | $(SCRIPTS_WORK)
	mkdir -p $(dir $(REGFILE_REPORT))
	rm -f $(REGFILE_REPORT)
	CHECK_DB=$(REGFILE_DB) CHECK_SPEF=$(REGFILE_SPEF) CHECK_REPORT=$(REGFILE_REPORT) CHECK_RUN="$(REGFILE_RUN)" \
	  $(CHECK_SESSION) scripts/regfile_report.tcl 2>&1 | grep -v STA-1212 | tee $(SCRIPTS_WORK)/regfile_report.log
	test -s $(REGFILE_REPORT)

# Files of four flip-flops in five cells, one write port with a constant
# input and no other port: the check fails and writes no report
check-regfile-bad: | $(SCRIPTS_WORK)
	rm -f $(SCRIPTS_WORK)/regfile_bad.rst
	! CHECK_DB=tests/cases/regfile_bad.def \
	  CHECK_LEF="$(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef)" \
	  CHECK_REPORT=$(SCRIPTS_WORK)/regfile_bad.rst \
	  $(CHECK_SESSION) scripts/regfile_report.tcl 2>&1 | grep -v STA-1212 | tee $(SCRIPTS_WORK)/regfile_bad.log
	grep -q "^FAIL regfile share: 96.4%" $(SCRIPTS_WORK)/regfile_bad.log
	grep -q "^FAIL regfile u_message_file write: no timed path" $(SCRIPTS_WORK)/regfile_bad.log
	grep -q "^FAIL regfile u_metric_file backward_read: no pins" $(SCRIPTS_WORK)/regfile_bad.log
	grep -q "^FAIL regfile report: .* not written" $(SCRIPTS_WORK)/regfile_bad.log
	test ! -e $(SCRIPTS_WORK)/regfile_bad.rst

# -----------------------------------------------------------------------------
# Tile utilization and channels between tiles
# -----------------------------------------------------------------------------

check-utilization: | $(SCRIPTS_WORK)
	CHECK_DB=$(CHECK_TILE_DB) $(CHECK_SESSION) scripts/utilization.tcl | tee $(SCRIPTS_WORK)/utilization.log

# Eight inverters in a core of forty sites, and four as a routed tile
check-utilization-bad: | $(SCRIPTS_WORK)
	! CHECK_DB=tests/cases/utilization_bad.def \
	  CHECK_LEF="$(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef)" \
	  $(CHECK_SESSION) scripts/utilization.tcl | tee $(SCRIPTS_WORK)/utilization_bad.log
	grep -q "^FAIL utilization utilization_bad: 60.0%" $(SCRIPTS_WORK)/utilization_bad.log
	! CHECK_DB=tests/cases/utilization_sparse.def UTILIZATION_ROUTED=1 \
	  CHECK_LEF="$(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef)" \
	  $(CHECK_SESSION) scripts/utilization.tcl | tee $(SCRIPTS_WORK)/utilization_sparse.log
	grep -q "^FAIL utilization utilization_sparse: 30.0%" $(SCRIPTS_WORK)/utilization_sparse.log

check-channels: | $(SCRIPTS_WORK)
	CHECK_DB=$(CHECK_TOP_DB) $(CHECK_SESSION) scripts/channels.tcl | tee $(SCRIPTS_WORK)/channels.log

# Two rows of four tiles, one channel 20 um wide
check-channels-bad: | $(SCRIPTS_WORK)
	! CHECK_DB=tests/cases/channels_bad.def \
	  CHECK_LEF="$(SCRIPTS_LEF)/asap7_tech_1x_201209.lef tests/cases/channels_bad.lef" \
	  $(CHECK_SESSION) scripts/channels.tcl | tee $(SCRIPTS_WORK)/channels_bad.log
	grep -q "^FAIL channels channels_bad: 20.000 um between u_tile_2 and u_tile_3" $(SCRIPTS_WORK)/channels_bad.log

# -----------------------------------------------------------------------------
# Power by group, outside CI
# -----------------------------------------------------------------------------

# The sign-off run's power table summed by group on its own database, for
# the top and for the tile's clock tree. Another run, for example:
#   make power-groups POWER_GROUPS_RUN=/var/tmp/build/signoff/cranefly_fec
POWER_GROUPS_RUN    ?= $(BUILD)/signoff/cranefly_fec
POWER_GROUPS_DB     ?= $(POWER_GROUPS_RUN)/layout/final.odb
POWER_GROUPS_TABLE  ?= $(POWER_GROUPS_RUN)/power/instances.tsv
POWER_GROUPS_REPORT ?= $(POWER_GROUPS_RUN)/report.json
POWER_GROUPS_TILE   ?= $(BUILD)/signoff/check_tile
POWER_GROUPS_LIMITS ?= signoff/cranefly_fec.limits.toml
POWER_GROUPS_WORK   := $(SCRIPTS_WORK)/power_groups
POWER_GROUPS         = $(OPENROAD) -threads 1 -python -no_splash -exit scripts/power_groups.py

.PHONY: power-groups power-groups-bad

$(POWER_GROUPS_WORK):
	mkdir -p $@

power-groups: | $(POWER_GROUPS_WORK)
	$(POWER_GROUPS) --database $(POWER_GROUPS_DB) --table $(POWER_GROUPS_TABLE) \
	  --report $(POWER_GROUPS_REPORT) --tile-report $(POWER_GROUPS_TILE)/report.json --limits $(POWER_GROUPS_LIMITS) \
	  --out $(POWER_GROUPS_WORK)/cranefly_fec.tsv | tee $(POWER_GROUPS_WORK)/cranefly_fec.log
	$(POWER_GROUPS) --database $(POWER_GROUPS_TILE)/layout/final.odb --table $(POWER_GROUPS_TILE)/power/instances.tsv \
	  --out $(POWER_GROUPS_WORK)/check_tile.tsv | tee $(POWER_GROUPS_WORK)/check_tile.log

# A table row for an instance that the layout lacks, a tap without a row, a
# buffer from one port to another, which no rule places, and a row whose
# kinds miss its total
power-groups-bad: | $(POWER_GROUPS_WORK)
	! $(POWER_GROUPS) --database tests/cases/power_groups_bad.def --table tests/cases/power_groups_bad.tsv \
	  --lef $(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef) \
	  | tee $(POWER_GROUPS_WORK)/bad.log
	grep -q "^FAIL power_groups power_groups_bad: table rows naming no instance of the database: 1, first ghost" $(POWER_GROUPS_WORK)/bad.log
	grep -q "^FAIL power_groups power_groups_bad: instances without a table row: 1, first u_tap_0" $(POWER_GROUPS_WORK)/bad.log
	grep -q "^FAIL power_groups power_groups_bad: cells placed by no rule: 1" $(POWER_GROUPS_WORK)/bad.log
	grep -q "^FAIL power_groups power_groups_bad: groups sum to 0.0019 mW, the table to 0.0025 mW" $(POWER_GROUPS_WORK)/bad.log
	grep -q "^FAIL power_groups tests/cases/power_groups_bad.tsv line 4: kinds of lost do not add to its total" $(POWER_GROUPS_WORK)/bad.log

# -----------------------------------------------------------------------------
# Tile power by unit and clock part
# -----------------------------------------------------------------------------

# The tile's sign-off power table by unit and kind, its clock tree by part
# and its clock gates, with the flip-flop clock pins measured in a timer
# session of its own on the run's layout, parasitics and activity. Another
# run, for example:
#   make tile-power TILE_POWER_RUN=/var/tmp/build/signoff/check_tile
TILE_POWER_RUN     ?= $(BUILD)/signoff/check_tile
TILE_POWER_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_POWER_LIBERTY ?= $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                        $(wildcard $(TILE_POWER_LIBS)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
TILE_POWER_WORK    := $(SCRIPTS_WORK)/tile_power
TILE_POWER          = $(OPENROAD) -threads 2 -python -no_splash -exit scripts/tile_power.py --liberty $(TILE_POWER_LIBERTY)

.PHONY: tile-power tile-power-bad

$(TILE_POWER_WORK):
	mkdir -p $@

# The old report goes first, since the script leaves none when a check fails
tile-power: | $(TILE_POWER_WORK)
	rm -f $(TILE_POWER_WORK)/check_tile.txt
	$(TILE_POWER) --database $(TILE_POWER_RUN)/layout/final.odb --spef $(TILE_POWER_RUN)/parasitics/TT.spef \
	  --sdc $(TILE_POWER_RUN)/power/ports.sdc --clocks $(TILE_POWER_RUN)/power/mode.sdc \
	  --activity $(TILE_POWER_RUN)/activity/activity.tcl --table $(TILE_POWER_RUN)/power/instances.tsv \
	  --report $(TILE_POWER_RUN)/report.json --out $(TILE_POWER_WORK)/check_tile.txt | tee $(TILE_POWER_WORK)/check_tile.log
	test -s $(TILE_POWER_WORK)/check_tile.txt

# A clock gate whose enable has no activity entry, a table that misses the
# report's total and lists one instance twice, and a register clocked from a
# data port. The case has no parasitics, and its constraints serve as both
# port and clock constraints.
tile-power-bad: | $(TILE_POWER_WORK)
	rm -f $(TILE_POWER_WORK)/bad.txt
	! $(TILE_POWER) --database tests/cases/tile_power_bad.def --lef $(addprefix $(SCRIPTS_LEF)/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
	  --sdc tests/cases/tile_power_bad.sdc --clocks tests/cases/tile_power_bad.sdc \
	  --activity tests/cases/tile_power_bad.tcl --table tests/cases/tile_power_bad.tsv \
	  --report tests/cases/tile_power_bad.json --out $(TILE_POWER_WORK)/bad.txt | tee $(TILE_POWER_WORK)/bad.log
	grep -q "^FAIL tile_power tile_power_bad: u_metric_file/g_row\[1\].u_forward_gate/u_icg ENA has no activity entry" $(TILE_POWER_WORK)/bad.log
	grep -q "^FAIL tile_power tile_power_bad: units sum to 0.0108 mW, the report's power_mw is 0.0150 mW" $(TILE_POWER_WORK)/bad.log
	grep -q "^FAIL tile_power tile_power_bad: u_control/phase_reg/CLK reaches no clock (port in_valid, which is no clock)" $(TILE_POWER_WORK)/bad.log
	grep -q "^FAIL tile_power tests/cases/tile_power_bad.tsv line 9: output1 listed twice" $(TILE_POWER_WORK)/bad.log
	test ! -e $(TILE_POWER_WORK)/bad.txt

# -----------------------------------------------------------------------------
# Scan shift and flat timing
# -----------------------------------------------------------------------------

-include scripts/scan_shift/rules.mk
-include scripts/flat_timing/rules.mk
-include scripts/crossing_reset/rules.mk

# -----------------------------------------------------------------------------
# Final layouts, for make signoff
# -----------------------------------------------------------------------------

FINAL_TILE_DB    := $(SCRIPTS_TILE)/6_final.odb
FINAL_TILE_SPEF  := $(BUILD)/check_tile/views/check_tile_slow.spef
FINAL_TOP_DB     := $(SCRIPTS_TOP)/6_final.odb

SIGNOFF_SCRIPTS := check-reset-x check-reset-x-final check-vt-final check-regfile-final \
                   check-utilization-final check-channels-final \
                   check-scan-shift-tile check-scan-shift-top check-scan-shift-bad \
                   check-flat-timing check-flat-timing-bad \
                   check-crossing-reset check-crossing-reset-bad check-crossing-reset-slow \
                   check-crossing-reset-slow-bad top-clock-report-bad

.PHONY: check-reset-x-final check-vt-final check-regfile-final check-utilization-final check-channels-final

check-reset-x-final:
	$(MAKE) --no-print-directory check-reset-x-netlist \
	  RESET_TILE_NETLIST=$(SCRIPTS_TILE)/6_final.v RESET_TOP_NETLIST=$(SCRIPTS_TOP)/6_final.v

check-vt-final:
	$(MAKE) --no-print-directory check-vt CHECK_TILE_DB=$(FINAL_TILE_DB) CHECK_TOP_DB=$(FINAL_TOP_DB)

check-regfile-final:
	$(MAKE) --no-print-directory regfile-report REGFILE_DB=$(FINAL_TILE_DB) REGFILE_SPEF=$(FINAL_TILE_SPEF)

check-utilization-final:
	$(MAKE) --no-print-directory check-utilization CHECK_TILE_DB=$(FINAL_TILE_DB) UTILIZATION_ROUTED=1

check-channels-final:
	$(MAKE) --no-print-directory check-channels CHECK_TOP_DB=$(FINAL_TOP_DB)

# -----------------------------------------------------------------------------
# Framer wires and repair buffers in the spine, outside CI
# -----------------------------------------------------------------------------

# The same figures from any routed top, for example run 021's:
#   make spine-report SPINE_DB=.../6_final.odb SPINE_ROUTE_LOG=.../5_2_route.log SPINE_RUN="run 021"
SPINE_DB        ?= $(SCRIPTS_TOP)/6_final.odb
SPINE_ROUTE_LOG ?= $(BUILD)/cranefly_fec/logs/asap7/cranefly_fec/base/5_2_route.log
SPINE_RUN       ?=
SPINE_WORK      := $(SCRIPTS_WORK)/spine_report
SPINE_REPORT    ?= $(SPINE_WORK)/cranefly_fec.txt
SPINE_SESSION    = $(OPENROAD) -exit -no_splash -threads 4

.PHONY: spine-report spine-report-bad

$(SPINE_WORK):
	mkdir -p $@

# The old report goes first, since the script leaves none when a figure is missing
spine-report: | $(SPINE_WORK)
	mkdir -p $(dir $(SPINE_REPORT))
	rm -f $(SPINE_REPORT)
	SPINE_DB=$(SPINE_DB) SPINE_ROUTE_LOG=$(SPINE_ROUTE_LOG) SPINE_REPORT=$(SPINE_REPORT) SPINE_RUN="$(SPINE_RUN)" \
	  $(SPINE_SESSION) scripts/spine_report.tcl | tee $(basename $(SPINE_REPORT)).log
	test -s $(SPINE_REPORT)

# A route log whose 0th iteration ends without its violation count
spine-report-bad: | $(SPINE_WORK)
	rm -f $(SPINE_WORK)/bad.txt
	! SPINE_DB=$(SPINE_DB) SPINE_ROUTE_LOG=tests/cases/spine_report_bad_route.log SPINE_REPORT=$(SPINE_WORK)/bad.txt \
	  $(SPINE_SESSION) scripts/spine_report.tcl | tee $(SPINE_WORK)/bad.log
	grep -q "^FAIL spine_report spine_report_bad_route.log: no violation count after the 0th optimization iteration" $(SPINE_WORK)/bad.log
	test ! -e $(SPINE_WORK)/bad.txt
