# =============================================================================
# rules.mk : scan shift trace and simulation of the final netlists
# =============================================================================

SCAN_TILE_NETLIST ?= $(BUILD)/check_tile/results/asap7/check_tile/base/6_final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/cranefly_fec/results/asap7/cranefly_fec/base/6_final.v
SCAN_SHIFT_WORK   := $(BUILD)/scripts/scan_shift
SCAN_SHIFT         = $(PYTHON) scripts/scan_shift/run.py --work $(SCAN_SHIFT_WORK)

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top check-scan-shift-bad

$(SCAN_SHIFT_WORK):
	mkdir -p $@

check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: | $(SCAN_SHIFT_WORK)
	$(SCAN_SHIFT) check_tile --netlist $(SCAN_TILE_NETLIST) \
	  | tee $(SCAN_SHIFT_WORK)/check_tile.log

# The top's netlist leaves check_tile undefined, so the tile's comes second
check-scan-shift-top: | $(SCAN_SHIFT_WORK)
	$(SCAN_SHIFT) cranefly_fec --netlist $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
	  | tee $(SCAN_SHIFT_WORK)/cranefly_fec.log

# One tile flip-flop takes its SI from the end of chain 5. Both the trace and
# the simulation must find the cut.
check-scan-shift-bad: | $(SCAN_SHIFT_WORK)
	! $(SCAN_SHIFT) check_tile --netlist $(SCAN_TILE_NETLIST) \
	  --fault tests/cases/scan_shift_tile_fault.sed --name bad \
	  | tee $(SCAN_SHIFT_WORK)/check_tile_bad.log
	grep -qE "^[0-9]+ +clk .* FAIL .*which feeds no scan input" $(SCAN_SHIFT_WORK)/check_tile_bad.log
	grep -qE "^[0-9]+ +clk .* FAIL .*does not follow scan_in at any delay" $(SCAN_SHIFT_WORK)/check_tile_bad.log
	grep -q "^FAIL scan_shift check_tile: " $(SCAN_SHIFT_WORK)/check_tile_bad.log
