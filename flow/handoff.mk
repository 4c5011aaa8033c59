# =============================================================================
# handoff.mk : hand-off sets of the tile and the top
# =============================================================================

# Folders of a finished build. To take the sets from another build:
#   make handoff-steps HANDOFF_DIR=... HANDOFF_TILE_VIEWS=... HANDOFF_TILE_RESULTS=... \
#     HANDOFF_TOP_VIEWS=... HANDOFF_TOP_RESULTS=...
HANDOFF_DIR          ?= $(BUILD)/handoff
HANDOFF_TILE_VIEWS   ?= $(TILE_VIEWS)
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TOP_VIEWS    ?= $(TOP_VIEWS)
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)

HANDOFF_TILE     = $(HANDOFF_DIR)/check_tile
HANDOFF_TOP      = $(HANDOFF_DIR)/cranefly_fec
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_MEMORIES = fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64

HANDOFF      = $(PYTHON) scripts/handoff/run.py --flow-home $(FLOW_HOME) --work $(HANDOFF_LOGS)
HANDOFF_GDS  = klayout -zz -r scripts/handoff/gds_check.py

.PHONY: handoff handoff-steps handoff-check-bad

# top-views reads the tile's views without naming tile-views, so the two
# run in turn, as in make signoff
handoff: tile-views
	$(MAKE) --no-print-directory top-views
	$(MAKE) --no-print-directory handoff-steps

# -----------------------------------------------------------------------------
# Hand-off sets
# -----------------------------------------------------------------------------

# Each check leaves a record when it passes, and the manifest quotes the
# records, so a set without a manifest has failed. The top's read-back links
# the tile's set. Both manifests name the commit of the run's start.
handoff-steps:
	mkdir -p $(HANDOFF_LOGS)
	git describe --always --dirty > $(HANDOFF_LOGS)/commit.txt
	$(HANDOFF) collect check_tile --views $(HANDOFF_TILE_VIEWS) --results $(HANDOFF_TILE_RESULTS) \
	  --out $(HANDOFF_TILE)
	$(HANDOFF) read-back check_tile --folder $(HANDOFF_TILE) --record $(HANDOFF_LOGS)/check_tile_read_back.txt
	$(HANDOFF) manifest check_tile --out $(HANDOFF_TILE) --commit "$$(cat $(HANDOFF_LOGS)/commit.txt)" \
	  --views $(HANDOFF_TILE_VIEWS) --results $(HANDOFF_TILE_RESULTS) \
	  --checked $(HANDOFF_LOGS)/check_tile_read_back.txt
	$(HANDOFF) collect cranefly_fec --views $(HANDOFF_TOP_VIEWS) --results $(HANDOFF_TOP_RESULTS) \
	  --out $(HANDOFF_TOP) --block check_tile=$(HANDOFF_TILE) $(addprefix --macro ,$(HANDOFF_MEMORIES))
	$(HANDOFF_GDS) -rd top_gds=$(HANDOFF_TOP)/cranefly_fec.gds -rd block_gds=$(HANDOFF_TILE)/check_tile.gds \
	  -rd allow_empty="$(HANDOFF_MEMORIES)" -rd record=$(HANDOFF_LOGS)/cranefly_fec_gds.txt
	$(HANDOFF) read-back cranefly_fec --folder $(HANDOFF_TOP) \
	  --block check_tile=$(HANDOFF_TILE) $(addprefix --macro ,$(HANDOFF_MEMORIES)) \
	  --record $(HANDOFF_LOGS)/cranefly_fec_read_back.txt
	$(HANDOFF) manifest cranefly_fec --out $(HANDOFF_TOP) --commit "$$(cat $(HANDOFF_LOGS)/commit.txt)" \
	  --views $(HANDOFF_TOP_VIEWS) --results $(HANDOFF_TOP_RESULTS) \
	  --checked $(HANDOFF_LOGS)/cranefly_fec_gds.txt --checked $(HANDOFF_LOGS)/cranefly_fec_read_back.txt \
	  --need "check_tile's netlist, LEF and Liberty, from its own set in ../check_tile" \
	  --need "the kit's LEF and typical-only Liberty of each memory, which has no layout: $(HANDOFF_MEMORIES)"

# -----------------------------------------------------------------------------
# Bad cases
# -----------------------------------------------------------------------------

HANDOFF_BAD      = tests/cases/handoff_bad
HANDOFF_BAD_READ = $(HANDOFF) read-back handoff_bad --netlist $(HANDOFF_BAD).v --lef $(HANDOFF_BAD).lef --corners slow

# A LEF with clk renamed and q[1] turned round, and a Liberty whose bus d has
# three bits; then a Liberty with VSS as a signal pin, VDD typed as ground
# and mapped to the typical voltage, and clk without its related ground pin;
# then a missing Liberty, a Liberty that is no Liberty, and a top whose block
# has moved a box and which places an empty cell.
handoff-check-bad:
	mkdir -p $(HANDOFF_LOGS)
	! $(HANDOFF_BAD_READ) --liberty slow=$(HANDOFF_BAD)_slow.lib | tee $(HANDOFF_LOGS)/bad_pins.log
	grep -q "^FAIL handoff handoff_bad read-back: slow openroad: lef has no pin clk (input in the netlist)" $(HANDOFF_LOGS)/bad_pins.log
	grep -q "^FAIL handoff handoff_bad read-back: slow openroad: lef pin clock (input) is no port of the netlist" $(HANDOFF_LOGS)/bad_pins.log
	grep -q "^FAIL handoff handoff_bad read-back: slow openroad: lef pin q\[1\] is input, the netlist's port output" $(HANDOFF_LOGS)/bad_pins.log
	grep -q "^FAIL handoff handoff_bad read-back: slow sta: liberty bus d is 3 bits wide, the netlist's 2" $(HANDOFF_LOGS)/bad_pins.log
	grep -q "^FAIL handoff handoff_bad read-back: slow sta: liberty pin d\[2\] (input) is no port of the netlist" $(HANDOFF_LOGS)/bad_pins.log
	! $(HANDOFF_BAD_READ) --liberty slow=$(HANDOFF_BAD)_supply_slow.lib | tee $(HANDOFF_LOGS)/bad_supply.log
	grep -q "^FAIL handoff handoff_bad read-back: slow sta: liberty declares the LEF's GROUND pin VSS as a signal pin (input), not as a pg_pin" $(HANDOFF_LOGS)/bad_supply.log
	grep -q "^FAIL handoff handoff_bad read-back: slow openroad: liberty declares the LEF's GROUND pin VSS as a signal pin (input), not as a pg_pin" $(HANDOFF_LOGS)/bad_supply.log
	grep -q "^FAIL handoff handoff_bad read-back: slow sta: liberty pg_pin VDD is ground, where the LEF has it as POWER" $(HANDOFF_LOGS)/bad_supply.log
	grep -q "^FAIL handoff handoff_bad read-back: slow text: pg_pin VDD has pg_type primary_ground, the LEF's POWER pin wants primary_power" $(HANDOFF_LOGS)/bad_supply.log
	grep -q "^FAIL handoff handoff_bad read-back: slow text: voltage_map VDD of pg_pin VDD is 0.7 V, not 0.63 V" $(HANDOFF_LOGS)/bad_supply.log
	grep -q "^FAIL handoff handoff_bad read-back: slow text: no related_ground_pin in 1 signal pin (clk)" $(HANDOFF_LOGS)/bad_supply.log
	! $(HANDOFF_BAD_READ) --liberty slow=$(HANDOFF_LOGS)/missing.lib | tee $(HANDOFF_LOGS)/bad_missing.log
	grep -q "^FAIL handoff handoff_bad read-back: slow sta: missing .*/missing.lib" $(HANDOFF_LOGS)/bad_missing.log
	grep -q "^FAIL handoff handoff_bad read-back: slow text: missing .*/missing.lib" $(HANDOFF_LOGS)/bad_missing.log
	! $(HANDOFF_BAD_READ) --liberty slow=$(HANDOFF_BAD).v | tee $(HANDOFF_LOGS)/bad_tool.log
	grep -q "^FAIL handoff handoff_bad read-back: slow sta: Error: .*syntax error" $(HANDOFF_LOGS)/bad_tool.log
	grep -q "^FAIL handoff handoff_bad read-back: slow text: tests/cases/handoff_bad.v line 1: cannot read" $(HANDOFF_LOGS)/bad_tool.log
	klayout -zz -r tests/cases/handoff_bad_gds.py -rd out=$(HANDOFF_LOGS)/bad_gds
	! $(HANDOFF_GDS) -rd top_gds=$(HANDOFF_LOGS)/bad_gds/handoff_top.gds \
	  -rd block_gds=$(HANDOFF_LOGS)/bad_gds/handoff_block.gds | tee $(HANDOFF_LOGS)/bad_gds.log
	grep -q "^FAIL handoff gds: handoff_block's own shapes differ" $(HANDOFF_LOGS)/bad_gds.log
	grep -q "^FAIL handoff gds: handoff_hole is an empty cell in handoff_top" $(HANDOFF_LOGS)/bad_gds.log
	@echo "handoff: every bad case failed, as it must"
