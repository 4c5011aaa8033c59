# =============================================================================
# rules.mk : flat timing of the top with its eight tiles
# =============================================================================

OPENROAD       ?= openroad
FLAT_WORK      := $(BUILD)/scripts/flat_timing
FLAT_TOP_BASE  := $(BUILD)/cranefly_fec/results/asap7/cranefly_fec/base
FLAT_TILE_BASE := $(BUILD)/check_tile/results/asap7/check_tile/base
FLAT_TILE_VIEW := $(BUILD)/check_tile/views

# A development run takes the placed top, whose nets have no parasitics:
#   make check-flat-timing FLAT_DEVELOP=1
FLAT_DEVELOP        ?= 0
FLAT_PLACED_DB      ?= $(FLAT_TOP_BASE)/3_place.odb
FLAT_PLACED_NETLIST := $(FLAT_WORK)/cranefly_fec_placed.v

ifeq ($(FLAT_DEVELOP),1)
FLAT_TOP_NETLIST    ?= $(FLAT_PLACED_NETLIST)
FLAT_RUN_NAME       := develop
FLAT_TOP_OPTION      = --develop
else
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_BASE)/6_final.v
FLAT_RUN_NAME       := final
FLAT_TOP_OPTION      = --top-spef "$(FLAT_TOP_SPEF)"
endif
FLAT_TOP_SPEF       ?= $(FLAT_TOP_BASE)/6_final.spef
FLAT_TILE_NETLIST   ?= $(FLAT_TILE_BASE)/6_final.v
FLAT_TILE_SPEF_SLOW ?= $(FLAT_TILE_VIEW)/check_tile_slow.spef
FLAT_TILE_SPEF_FAST ?= $(FLAT_TILE_VIEW)/check_tile_fast.spef

FLAT_SESSION = $(PYTHON) scripts/flat_timing/run.py --work $(FLAT_WORK) --flow-home $(FLOW_HOME) \
                 --top-netlist "$(FLAT_TOP_NETLIST)" --tile-netlist "$(FLAT_TILE_NETLIST)" \
                 --tile-spef-slow "$(FLAT_TILE_SPEF_SLOW)" --tile-spef-fast "$(FLAT_TILE_SPEF_FAST)"
FLAT_TIMING  = $(FLAT_SESSION) $(FLAT_TOP_OPTION)

# The placed top's netlist is written first when it is the one under test
FLAT_NETLIST_NEEDED = $(filter $(FLAT_PLACED_NETLIST),$(FLAT_TOP_NETLIST))

.PHONY: check-flat-timing check-flat-timing-bad flat-timing-placed-netlist

$(FLAT_WORK):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Flat timing, two sessions at a time
# -----------------------------------------------------------------------------

check-flat-timing: $(FLAT_NETLIST_NEEDED) | $(FLAT_WORK)
	$(FLAT_TIMING) --name $(FLAT_RUN_NAME) 2>&1 | tee $(FLAT_WORK)/$(FLAT_RUN_NAME).log

flat-timing-placed-netlist: $(FLAT_PLACED_NETLIST)

$(FLAT_PLACED_NETLIST): $(FLAT_PLACED_DB) scripts/flat_timing/write_netlist.tcl | $(FLAT_WORK)
	FLAT_DB=$< FLAT_NETLIST=$@ $(OPENROAD) -exit -no_splash -threads 1 scripts/flat_timing/write_netlist.tcl

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

# No top SPEF outside a development run, a missing tile SPEF, then clk at
# 400 ps in the functional mode
check-flat-timing-bad: $(FLAT_NETLIST_NEEDED) | $(FLAT_WORK)
	! $(FLAT_SESSION) --name bad_top_spef --top-spef "" 2>&1 | tee $(FLAT_WORK)/bad_top_spef.log
	grep -q "^FAIL flat_timing: no SPEF for the top" $(FLAT_WORK)/bad_top_spef.log
	! $(FLAT_TIMING) --name bad_tile_spef --tile-spef-fast $(FLAT_WORK)/missing.spef \
	  2>&1 | tee $(FLAT_WORK)/bad_tile_spef.log
	grep -q "^FAIL flat_timing: missing .*/missing.spef" $(FLAT_WORK)/bad_tile_spef.log
	! $(FLAT_TIMING) --name bad_clock --runs func:slow --extra-sdc tests/cases/flat_timing_bad.sdc \
	  2>&1 | tee $(FLAT_WORK)/bad_clock.log
	grep -q "^FAIL flat_timing: func slow: negative setup slack" $(FLAT_WORK)/bad_clock.log
	grep -Eq "^ *400\.00 +[0-9.]+ +clock clk \(rise edge\)" $(FLAT_WORK)/bad_clock.log
