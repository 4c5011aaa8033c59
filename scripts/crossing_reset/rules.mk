# =============================================================================
# rules.mk : resets against the clock crossings in a unit bench
# =============================================================================

CROSSING_WORK    := $(BUILD)/scripts/crossing_reset
CROSSING_TIMEOUT ?= 120
CROSSING_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CROSSING_BENCH   := rtl/top/cranefly_pkg.sv tb/crossing_reset_tb.sv rtl/common/sync_bit.sv \
                    rtl/common/clock_gate.sv $(CROSSING_KIT)
CROSSING_RTL     := rtl/top/control_crossing.sv rtl/top/status_crossing.sv
CROSSING_BAD_RTL := $(CROSSING_WORK)/bad/rtl/top
CROSSING_BAD     := $(CROSSING_BAD_RTL)/control_crossing.sv $(CROSSING_BAD_RTL)/status_crossing.sv

# The kit's cell models print notes on their specify paths, so the compiler's
# output goes to a log that is shown only when the build fails.
crossing_build = iverilog -g2012 -s crossing_reset_tb -o $(CROSSING_WORK)/$(1).vvp $(CROSSING_BENCH) $(2) \
                   > $(CROSSING_WORK)/$(1)_compile.log 2>&1 || { cat $(CROSSING_WORK)/$(1)_compile.log; exit 1; }
crossing_run   = timeout $(CROSSING_TIMEOUT) vvp -n $(CROSSING_WORK)/$(1).vvp $(2) | tee $(CROSSING_WORK)/$(1).log
crossing_last  = grep "^CROSSING " $(CROSSING_WORK)/$(1).log | tail -n 1

.PHONY: check-crossing-reset check-crossing-reset-bad check-crossing-reset-slow check-crossing-reset-slow-bad

$(CROSSING_WORK):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Core and fabric resets swept over the traffic of both crossings
# -----------------------------------------------------------------------------

check-crossing-reset: | $(CROSSING_WORK)
	$(call crossing_build,rtl,$(CROSSING_RTL))
	$(call crossing_run,rtl)
	$(call crossing_last,rtl) | grep -q "^CROSSING PASS"

# -----------------------------------------------------------------------------
# Bad case
# -----------------------------------------------------------------------------

# A copy of both crossings whose receivers take the request without a
# synchronizer (tests/cases/crossing_reset_bad.patch), so every transfer
# breaks the rule, from the first one before the swept reset. Then the first
# snapshot after a core reset, held to 40 clk cycles in place of 50.
check-crossing-reset-bad: | $(CROSSING_WORK)
	rm -rf $(CROSSING_WORK)/bad
	mkdir -p $(CROSSING_BAD_RTL)
	cp $(CROSSING_RTL) $(CROSSING_BAD_RTL)
	patch -p1 -d $(CROSSING_WORK)/bad --no-backup-if-mismatch < tests/cases/crossing_reset_bad.patch
	$(call crossing_build,bad,$(CROSSING_BAD))
	$(call crossing_run,bad,+part=fabric_reset)
	grep -q "^CROSSING FAIL .*: control crossing takes before the swept reset" $(CROSSING_WORK)/bad.log
	grep -q "^CROSSING FAIL .*: status crossing takes before the swept reset" $(CROSSING_WORK)/bad.log
	$(call crossing_last,bad) | grep -Eq "^CROSSING FAIL ([0-9]+) of \1 cases"
	$(call crossing_build,bound,$(CROSSING_RTL))
	$(call crossing_run,bound,+part=core_reset +after_reset_limit=40)
	grep -q "^CROSSING FAIL .*: first new snapshot .* after rst_n rises, limit 40.0" $(CROSSING_WORK)/bound.log

# -----------------------------------------------------------------------------
# Slow end of the hclk range
# -----------------------------------------------------------------------------

# The bench sweeps hclk at 3.7 to 4.3 ns and holds a snapshot read before the
# first one after a core reset to 62 cycles beyond the reset's length. Its
# copy here sweeps 4.6, 5.0 and 5.3 ns against the 66 cycles that the
# interface gives for periods up to 5.3 ns. The bad case keeps 62, which the
# slow periods exceed.
CROSSING_SLOW := $(CROSSING_WORK)/slow

crossing_slow_bench = mkdir -p $(CROSSING_SLOW) && \
  sed -e "s/'{3.7, 4.0, 4.3}/'{4.6, 5.0, 5.3}/" -e "s/RESET_AGE_EXTRA   = 62.0/RESET_AGE_EXTRA   = $(1)/" \
    tb/crossing_reset_tb.sv > $(CROSSING_SLOW)/$(2).sv && \
  grep -q "'{4.6, 5.0, 5.3}" $(CROSSING_SLOW)/$(2).sv && \
  grep -q "RESET_AGE_EXTRA   = $(1);" $(CROSSING_SLOW)/$(2).sv

crossing_slow_build = iverilog -g2012 -s crossing_reset_tb -o $(CROSSING_WORK)/$(1).vvp \
                        $(filter-out tb/crossing_reset_tb.sv,$(CROSSING_BENCH)) $(CROSSING_SLOW)/$(1).sv $(CROSSING_RTL) \
                        > $(CROSSING_WORK)/$(1)_compile.log 2>&1 || { cat $(CROSSING_WORK)/$(1)_compile.log; exit 1; }

check-crossing-reset-slow: | $(CROSSING_WORK)
	$(call crossing_slow_bench,66.0,slow)
	$(call crossing_slow_build,slow)
	$(call crossing_run,slow)
	$(call crossing_last,slow) | grep -q "^CROSSING PASS"

check-crossing-reset-slow-bad: | $(CROSSING_WORK)
	$(call crossing_slow_bench,62.0,slow_bad)
	$(call crossing_slow_build,slow_bad)
	$(call crossing_run,slow_bad,+part=core_reset)
	grep -q "^CROSSING FAIL core_reset hclk 5.3 ns .* old around the reset, limit" $(CROSSING_WORK)/slow_bad.log
	$(call crossing_last,slow_bad) | grep -q "^CROSSING FAIL"
