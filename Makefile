# =============================================================================
# Makefile : Cranefly-FEC vectors, flows, checks and sign-off
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD     ?= $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
SIGNOFF   ?= signoff
STAMP      = $(PYTHON) flow/common/stamp.py

# Tool versions enter every stage's stamp, so a new tool reruns the flow
TOOL_VERSIONS = $(shell yosys -V 2>&1 | head -1) $(shell openroad -version 2>&1 | tail -1)

export FLOW_HOME

# Each level's rules add to these lists
BENCH_TARGETS   :=
CI_TARGETS      :=
SIGNOFF_TARGETS :=

# -----------------------------------------------------------------------------
# Model and section table
# -----------------------------------------------------------------------------

CI_TARGETS += model-check vectors-check

.PHONY: model-check vectors-check

model-check:
	$(PYTHON) -m unittest discover -s model
	$(PYTHON) model/sections.py check
	@if $(PYTHON) model/sections.py check --table tests/cases/bad_section_table.txt; then \
	  echo "bad section table passed the check"; exit 1; \
	else \
	  echo "bad section table failed the check, as it must"; \
	fi

# The committed vectors and section ROM must be what the model writes
vectors-check:
	$(PYTHON) model/make_vectors.py
	git diff --exit-code -- tests/cases rtl/top/section_rom.sv

include flow/check_tile/rules.mk
-include flow/cranefly_fec/rules.mk
include scripts/rules.mk

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

MUTANT_CORES ?= 8

BENCH_TARGETS += top-bench
CI_TARGETS    += top-bench top-early-synth tile-mutants top-mutants

# CI never routes the tile, so the top is synthesized against the placed
# tile's views and judged early on its netlist.
top-early-synth: tile-views-placed
	$(MAKE) --no-print-directory top-synth TILE_VIEWS=$(TILE_PLACED_VIEWS)
	$(SIGNOFF) run signoff/cranefly_fec.toml --early $(BUILD)/cranefly_fec/results/asap7/cranefly_fec/base/1_2_yosys.v \
	  -D tile_views=$(TILE_PLACED_VIEWS) --out $(BUILD)/signoff/cranefly_fec.early_synth

.PHONY: top-bench top-early-synth tile-mutants top-mutants

top-bench:
	$(SIGNOFF) run signoff/cranefly_fec.toml --only lock,design,bench -j $(MUTANT_CORES) --out $(BUILD)/signoff/cranefly_fec.bench

tile-mutants:
	$(SIGNOFF) run signoff/check_tile.toml --only lock,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/check_tile.mutants

top-mutants:
	$(SIGNOFF) run signoff/cranefly_fec.toml --only lock,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/cranefly_fec.mutants

.PHONY: help vectors bench ci signoff

help:
	@echo "make vectors | bench | ci | signoff"
	@echo "make tile-synth | tile-floorplan | tile-place | tile-cts | tile-route | tile-final"
	@echo "make tile-check-flow | tile-check-floorplan | tile-early | tile-picture"

vectors:
	$(PYTHON) model/make_vectors.py

bench: $(BENCH_TARGETS)

# Every step runs even after a failure, and the closing line counts them
ci:
	@passed=0; failed=0; failures=""; \
	for target in $(CI_TARGETS); do \
	  echo "==== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff: $(SIGNOFF_TARGETS)
