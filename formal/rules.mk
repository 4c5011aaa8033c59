# =============================================================================
# rules.mk : tile mutant miters, outside CI
# =============================================================================

# The mutants are those of the tile's whole sign-off run. Depth is in solver
# steps, two a clock cycle, and the timeout holds for each run of SBY.
MITER_MUTANTS ?= $(BUILD)/signoff/check_tile/mutants
MITER_WORK    ?= $(BUILD)/formal/mutants
MITER_BAD     ?= 27
MITER_DEPTH   ?= 200
MITER_TIMEOUT ?= 3600
MITER_JOBS    ?= 4
MITER_ONLY    ?=

.PHONY: mutant-miters

# The bad case is a mutant that the bench catches, for which both settings
# must return a trace
mutant-miters:
	mkdir -p $(dir $(MITER_WORK))
	$(PYTHON) formal/run_miters.py --mutants $(MITER_MUTANTS) --work $(MITER_WORK) \
	  --rtl "$(TILE_RTL)" --bad $(MITER_BAD) --depth $(MITER_DEPTH) --timeout $(MITER_TIMEOUT) \
	  --jobs $(MITER_JOBS) $(if $(MITER_ONLY),--only $(MITER_ONLY)) 2>&1 | tee $(MITER_WORK).log
