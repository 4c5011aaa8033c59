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
include flow/handoff.mk
include formal/rules.mk

# -----------------------------------------------------------------------------
# Benches, coverage and mutants
# -----------------------------------------------------------------------------

MUTANT_CORES ?= 8

BENCH_TARGETS += top-bench
CI_TARGETS    += top-bench top-early-synth top-early-floorplan tile-mutants top-mutants tile-power-bad tile-power-scout-bad

# CI never routes the tile, so the top is synthesized against the placed
# tile's views and judged early on its netlist.
top-early-synth: tile-views-placed
	$(MAKE) --no-print-directory top-synth TILE_VIEWS=$(TILE_PLACED_VIEWS)
	$(SIGNOFF) run signoff/cranefly_fec.toml --early $(BUILD)/cranefly_fec/results/asap7/cranefly_fec/base/1_2_yosys.v \
	  -D tile_views=$(TILE_PLACED_VIEWS) --out $(BUILD)/signoff/cranefly_fec.early_synth

.PHONY: top-bench top-early-synth tile-mutants top-mutants

# Coverage goes in the bench's call, which is cheaper than a call of its own
top-bench:
	$(SIGNOFF) run signoff/cranefly_fec.toml --only lock,design,bench,coverage -j $(MUTANT_CORES) --out $(BUILD)/signoff/cranefly_fec.bench

tile-mutants:
	$(SIGNOFF) run signoff/check_tile.toml --only lock,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/check_tile.mutants

top-mutants:
	$(SIGNOFF) run signoff/cranefly_fec.toml --only lock,mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/cranefly_fec.mutants

.PHONY: help vectors bench ci ci-targets signoff FORCE

help:
	@echo "make vectors | bench | ci | signoff"
	@echo "make tile-synth | tile-floorplan | tile-place | tile-cts | tile-route | tile-final"
	@echo "make tile-check-flow | tile-check-floorplan | tile-early | tile-picture"

vectors:
	$(PYTHON) model/make_vectors.py

bench: $(BENCH_TARGETS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_LOGS := $(BUILD)/ci

# The model checks run first, because vectors-check rewrites the vectors and
# the section ROM that the benches read. The lanes then run side by side,
# each in its own order on its own cores. A target of CI_TARGETS that no lane
# names runs alone after the lanes.
CI_FIRST   := model-check vectors-check
CI_FLOW    := tile-place tile-check-flow tile-check-flow-bad tile-check-floorplan \
              tile-check-floorplan-bad top-early-synth top-early-floorplan
CI_PLACED  := tile-early
CI_READERS := check-vt-tile check-regfile check-utilization
CI_BENCH   := tile-bench top-bench tile-mutants check-reset-x check-reset-x-bad \
              check-vt-bad check-regfile-bad check-utilization-bad check-channels-bad \
              check-crossing-reset check-crossing-reset-bad check-crossing-reset-slow \
              check-crossing-reset-slow-bad $(CI_READERS)
CI_MUTANTS := top-mutants
CI_LAST     = $(filter-out $(CI_FIRST) $(CI_FLOW) $(CI_PLACED) $(CI_BENCH) $(CI_MUTANTS),$(CI_TARGETS))

# Cores of each lane, from the cores that this machine has: two sevenths each
# for the flow and the benches, at least two, and the rest for the mutants.
# The sign-off command takes every core that it sees, so each lane is pinned
# with taskset, and the bench and mutant runs get as many jobs as it has
# cores. tile-early shares the flow's cores because it starts after
# tile-place, when the flow runs single-threaded checks and synthesis. On a
# machine with fewer than six cores, or without taskset, the targets run one
# at a time.
CI_CORES  := $(shell nproc)
CI_PINNED := $(shell command -v taskset > /dev/null && [ $(CI_CORES) -ge 6 ] && echo yes)
CI_JOBS   := $(if $(CI_PINNED),4,1)
CI_LANE   := $(shell echo $$(( $(CI_CORES) * 2 / 7 > 2 ? $(CI_CORES) * 2 / 7 : 2 )))

CI_FLOW_CPUS    := 0-$(shell echo $$(( $(CI_LANE) - 1 )))
CI_BENCH_CPUS   := $(CI_LANE)-$(shell echo $$(( 2 * $(CI_LANE) - 1 )))
CI_MUTANTS_CPUS := $(shell echo $$(( 2 * $(CI_LANE) )))-$(shell echo $$(( $(CI_CORES) - 1 )))

ci_cpus = $(if $(CI_PINNED),$(firstword \
            $(if $(filter $(1),$(CI_FLOW) $(CI_PLACED)),$(CI_FLOW_CPUS)) \
            $(if $(filter $(1),$(CI_BENCH)),$(CI_BENCH_CPUS)) \
            $(if $(filter $(1),$(CI_MUTANTS)),$(CI_MUTANTS_CPUS))))

# These need the placed tile, and CI_READERS read it from the build folder
# outside make's view. After a failed tile-place they fail without a run, so
# that no lane starts a second build of the tile beside the flow's.
CI_AFTER_PLACE = $(filter-out tile-place,$(CI_FLOW)) $(CI_PLACED) $(CI_READERS)

ci_in     = $(filter $(CI_TARGETS),$(1))
ci_status = $(patsubst %,$(CI_LOGS)/%.status,$(call ci_in,$(1)))
ci_chain  = $(if $(word 2,$(1)),$(eval $(CI_LOGS)/$(word 2,$(1)).status: | $(CI_LOGS)/$(word 1,$(1)).status) \
              $(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))

# Order within and between lanes
$(foreach lane,CI_FIRST CI_FLOW CI_PLACED CI_BENCH CI_MUTANTS CI_LAST,$(call ci_chain,$(call ci_in,$($(lane)))))
$(call ci_status,$(CI_FLOW) $(CI_PLACED) $(CI_BENCH) $(CI_MUTANTS)): | $(call ci_status,$(CI_FIRST))
$(call ci_status,$(CI_PLACED) $(CI_READERS)): | $(call ci_status,tile-place)
$(call ci_status,$(CI_LAST)): | $(call ci_status,$(CI_FIRST) $(CI_FLOW) $(CI_PLACED) $(CI_BENCH) $(CI_MUTANTS))

# Log and verdict of one target
$(CI_LOGS)/%.status: FORCE
	@mkdir -p $(CI_LOGS); start=$$(date +%s); verdict=FAIL; blocked=""; \
	for need in $(if $(filter $*,$(CI_AFTER_PLACE)),$(call ci_in,tile-place)); do \
	  grep -qs "^PASS" $(CI_LOGS)/$$need.status || blocked="$$blocked $$need"; \
	done; \
	run="$(MAKE) --no-print-directory -j1 $*"; \
	cpus="$(call ci_cpus,$*)"; \
	if [ -n "$$cpus" ]; then run="taskset -c $$cpus $$run MUTANT_CORES=$$(taskset -c $$cpus nproc)"; fi; \
	if [ -n "$$blocked" ]; then \
	  echo "not run, because$$blocked failed" > $(CI_LOGS)/$*.log; \
	elif $$run > $(CI_LOGS)/$*.log 2>&1; then \
	  verdict=PASS; \
	fi; \
	printf "%-4s  %-26s %5d s\n" $$verdict $* $$(( $$(date +%s) - start )) | tee $@

ci-targets: $(call ci_status,$(CI_TARGETS))

# Every target runs even after a failure, and the closing line counts them
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(CI_JOBS) ci-targets || true; \
	passed=0; failed=0; failures=""; \
	for target in $(CI_TARGETS); do \
	  if grep -qs "^PASS" $(CI_LOGS)/$$target.status; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; \
	  fi; \
	done; \
	for target in $$failures; do \
	  echo "==== $$target, the end of $(CI_LOGS)/$$target.log"; \
	  tail -n 30 $(CI_LOGS)/$$target.log || true; \
	done; \
	echo "wall time $$(( $$(date +%s) - start )) s, logs in $(CI_LOGS)"; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

FORCE:

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Each level from its sources to GDS and the sign-off command, then the
# project's own scripts on the final layouts. Every target runs even after a failure,
# and the closing line counts them. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the figures.
#
# To keep the whole run near five hours, two pairs run side by side: the
# tile's sign-off beside the top's flow (which reads only the tile's views),
# and the top's views and the project's scripts beside the top's sign-off
# (which reads the final layouts and the tile's views). The tile's sign-off
# ends before the top's starts, so the two never write runs/signoff.csv at
# once. A job beside another logs to build/signoff/<target>.log, printed
# when it ends.
SIGNOFF_LOGS = $(BUILD)/signoff
SIGNOFF_SIDE = $(SIGNOFF_LOGS)/side_results.txt

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_SIDE); \
	passed=0; failed=0; failures=""; \
	tally() { if [ "$$2" -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$1"; fi; }; \
	step() { echo "==== $$1"; rc=0; $(MAKE) --no-print-directory $$1 || rc=$$?; tally $$1 $$rc; }; \
	side() { for target in "$$@"; do rc=0; \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 || rc=$$?; \
	  echo "$$target $$rc" >> $(SIGNOFF_SIDE); done; }; \
	report() { for target in "$$@"; do echo "==== $$target (beside, $(SIGNOFF_LOGS)/$$target.log)"; \
	  tail -n 30 $(SIGNOFF_LOGS)/$$target.log || true; \
	  rc=$$(awk -v t=$$target '$$1 == t { print $$2 }' $(SIGNOFF_SIDE)); tally $$target $${rc:-1}; done; }; \
	step tile-views; \
	side tile-signoff & tile=$$!; \
	step top-final; \
	wait $$tile || true; report tile-signoff; \
	side top-views $(SIGNOFF_SCRIPTS) & views=$$!; \
	step top-signoff; \
	wait $$views || true; report top-views $(SIGNOFF_SCRIPTS); \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
