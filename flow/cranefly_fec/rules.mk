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

.PHONY: top-synth top-floorplan top-place top-early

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
	  --input flow/cranefly_fec/pdn.tcl --input flow/common/scan_replace.tcl \
	  --value "$(TOP_DONT_USE)" --output $(TOP_RESULTS)/2_floorplan.odb -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan

top-place: top-floorplan
	$(STAMP) $(TOP_RESULTS)/3_place.stamp $(TOP_FLOW_INPUTS) \
	  --input $(TOP_RESULTS)/2_floorplan.stamp --input flow/cranefly_fec/place.tcl \
	  --value "$(TOP_DONT_USE)" \
	  --output $(TOP_PLACED) -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

top-early: top-place
	$(SIGNOFF) run $(TOP_TOML) --early $(TOP_PLACED) -D tile_views=$(TILE_VIEWS)
