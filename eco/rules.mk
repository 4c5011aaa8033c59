# =============================================================================
# rules.mk : ECOs on a copy of the RTL and on the routed top
# =============================================================================

ECO_WORK := $(BUILD)/eco

CI_TARGETS += check-crossing-reset-eco eco-crossing-reset-bench

.PHONY: eco-crossing-reset-rtl check-crossing-reset-eco

# -----------------------------------------------------------------------------
# Crossing receivers in reset
# -----------------------------------------------------------------------------

ECO_CROSSING_RTL := $(ECO_WORK)/crossing_reset/rtl

eco-crossing-reset-rtl:
	rm -rf $(ECO_CROSSING_RTL)
	mkdir -p $(ECO_WORK)/crossing_reset
	cp -r rtl $(ECO_CROSSING_RTL)
	patch -p1 -d $(ECO_WORK)/crossing_reset --no-backup-if-mismatch < eco/crossing_reset.patch

# The crossing reset bench on the patched copy, which must pass where the
# frozen RTL fails
check-crossing-reset-eco: eco-crossing-reset-rtl | $(CROSSING_WORK)
	$(call crossing_build,eco,$(ECO_CROSSING_RTL)/top/control_crossing.sv $(ECO_CROSSING_RTL)/top/status_crossing.sv)
	$(call crossing_run,eco)
	$(call crossing_last,eco) | grep -q "^CROSSING PASS"

# -----------------------------------------------------------------------------
# Crossing receivers in reset, database ECO on the routed top
# -----------------------------------------------------------------------------

ECO_CROSSING      := $(ECO_WORK)/crossing_reset
ECO_CROSSING_TOP  := $(ECO_CROSSING)/top
ECO_CROSSING_RES  := $(ECO_CROSSING_TOP)/results/asap7/cranefly_fec/base
ECO_CROSSING_SYN  := $(ECO_CROSSING)/synth
ECO_CROSSING_TOML := signoff/cranefly_fec_eco.toml
ECO_CROSSING_TOP_RTL = $(patsubst rtl/%,$(ECO_CROSSING_RTL)/%,$(TOP_RTL))

.PHONY: eco-crossing-reset-synth eco-crossing-reset-design eco-crossing-reset-db
.PHONY: eco-crossing-reset-bench eco-crossing-reset-signoff

# The patched RTL synthesized as the top's own, for the equivalence check
eco-crossing-reset-synth: eco-crossing-reset-rtl top-synth
	$(STAMP) $(ECO_CROSSING_SYN)/synth.stamp $(TOP_FLOW_INPUTS) --input eco/crossing_reset.patch \
	  $(addprefix --input ,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS)) --value "$(TOP_SYNTH_DONT_USE)" \
	  --output $(ECO_CROSSING_SYN)/results/asap7/cranefly_fec/base/1_2_yosys.v -- \
	  $(TOP_ORFS) WORK_HOME=$(ECO_CROSSING_SYN) VERILOG_FILES="$(abspath $(ECO_CROSSING_TOP_RTL))" \
	  DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys

# The design description with the patched RTL in place of the frozen
eco-crossing-reset-design: eco-crossing-reset-rtl
	sed 's#"rtl/#"$(patsubst $(CURDIR)/%,%,$(ECO_CROSSING_RTL))/#' design.json > $(ECO_CROSSING)/design.json

# The ECO script on the frozen top's final database, then the flow's own
# report and GDS steps on its result in a folder of its own
eco-crossing-reset-db: top-final
	$(STAMP) $(ECO_CROSSING_RES)/eco.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/6_final.stamp --input eco/crossing_reset.tcl \
	  --input flow/common/eco_route.tcl --value "$(TOP_FILL)" \
	  --output $(ECO_CROSSING_RES)/6_final.odb --output $(ECO_CROSSING_RES)/6_final.gds -- \
	  $(MAKE) --no-print-directory eco-crossing-reset-db-steps

.PHONY: eco-crossing-reset-db-steps
eco-crossing-reset-db-steps:
	rm -rf $(ECO_CROSSING_TOP)
	mkdir -p $(ECO_CROSSING_RES) $(ECO_CROSSING_TOP)/logs/asap7/cranefly_fec/base \
	  $(ECO_CROSSING_TOP)/reports/asap7/cranefly_fec/base
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_CROSSING_RES)/
	$(TOP_ORFS) WORK_HOME=$(ECO_CROSSING_TOP) DONT_USE_CELLS="$(TOP_DONT_USE)" FILL_CELLS="$(TOP_FILL)" \
	  run RUN_SCRIPT=$(CURDIR)/eco/crossing_reset.tcl RUN_LOG_NAME_STEM=6_0_eco_crossing_reset \
	  ECO_START=$(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) WORK_HOME=$(ECO_CROSSING_TOP) DONT_USE_CELLS="$(TOP_DONT_USE)" FILL_CELLS="$(TOP_FILL)" \
	  do-6_final.sdc do-6_report do-gds

# The top's bench on the patched RTL, in CI
eco-crossing-reset-bench: eco-crossing-reset-design
	$(SIGNOFF) run $(ECO_CROSSING_TOML) --only lock,design,bench -j $(MUTANT_CORES) \
	  --out $(BUILD)/signoff/cranefly_fec_eco.bench

eco-crossing-reset-signoff: eco-crossing-reset-db eco-crossing-reset-synth eco-crossing-reset-design
	$(SIGNOFF) run $(ECO_CROSSING_TOML) -j 12 $(SIGNOFF_ARGS)

# Hand-off views and set of the ECO database, beside the frozen top's
.PHONY: eco-crossing-reset-views eco-crossing-reset-handoff

eco-crossing-reset-views: eco-crossing-reset-db
	$(STAMP) $(ECO_CROSSING_TOP)/views/views.stamp $(TOP_FLOW_INPUTS) \
	  --input $(ECO_CROSSING_RES)/eco.stamp --input flow/common/views.tcl --input flow/common/liberty_supplies.tcl \
	  --input flow/common/timing.tcl --input constraints/cranefly_fec/views.sdc \
	  --input constraints/cranefly_fec/func.sdc --input constraints/cranefly_fec/shift.sdc \
	  $(foreach corner,$(TOP_CORNERS),--output $(ECO_CROSSING_TOP)/views/cranefly_fec_$(corner).lib) \
	  --output $(ECO_CROSSING_TOP)/views/cranefly_fec.lef -- \
	  $(MAKE) --no-print-directory top-views-steps TOP_WORK=$(ECO_CROSSING_TOP)

eco-crossing-reset-handoff: eco-crossing-reset-views tile-views
	$(MAKE) --no-print-directory handoff-steps HANDOFF_DIR=$(ECO_CROSSING)/handoff \
	  HANDOFF_TOP_VIEWS=$(ECO_CROSSING_TOP)/views HANDOFF_TOP_RESULTS=$(ECO_CROSSING_RES)

# The routed window around both edits, the inverters and the six nets marked
.PHONY: eco-crossing-reset-picture

eco-crossing-reset-picture: eco-crossing-reset-db
	klayout -zz -r flow/common/eco_picture.py -rd def_file=$(ECO_CROSSING_RES)/6_final.def \
	  -rd lef_files="$(TOP_LEFS)" -rd window="186 105 206 128" -rd width=900 \
	  -rd cells="u_control_crossing_acknowledge_next u_status_crossing_acknowledge_next" \
	  -rd nets="$$(sed -n 's/^Nets routed again: //p' $(ECO_CROSSING_TOP)/reports/asap7/cranefly_fec/base/eco_crossing_reset.rpt | tr -d ,)" \
	  -rd image=$(ECO_CROSSING)/cranefly_fec_eco_window.png

# The project's own top-level scripts on the ECO database, in a folder of
# their own
ECO_CROSSING_SCRIPTS := $(ECO_CROSSING)/scripts

.PHONY: eco-crossing-reset-scripts

eco-crossing-reset-scripts: eco-crossing-reset-db check-crossing-reset-eco
	$(MAKE) --no-print-directory check-reset-x-netlist SCRIPTS_WORK=$(ECO_CROSSING_SCRIPTS) \
	  RESET_TILE_NETLIST=$(SCRIPTS_TILE)/6_final.v RESET_TOP_NETLIST=$(ECO_CROSSING_RES)/6_final.v
	$(MAKE) --no-print-directory check-vt-top check-channels SCRIPTS_WORK=$(ECO_CROSSING_SCRIPTS) \
	  CHECK_TOP_DB=$(ECO_CROSSING_RES)/6_final.odb
	$(MAKE) --no-print-directory check-scan-shift-top SCAN_SHIFT_WORK=$(ECO_CROSSING_SCRIPTS)/scan_shift \
	  SCAN_TOP_NETLIST=$(ECO_CROSSING_RES)/6_final.v
	$(MAKE) --no-print-directory check-flat-timing FLAT_WORK=$(ECO_CROSSING_SCRIPTS)/flat_timing \
	  FLAT_TOP_BASE=$(ECO_CROSSING_RES)
