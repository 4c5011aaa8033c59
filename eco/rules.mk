# =============================================================================
# rules.mk : RTL changes proposed as ECOs, tried on a copy
# =============================================================================

ECO_WORK := $(BUILD)/eco

CI_TARGETS += check-crossing-reset-eco

.PHONY: eco-crossing-reset-rtl check-crossing-reset-eco

# -----------------------------------------------------------------------------
# Crossing receivers in reset
# -----------------------------------------------------------------------------

ECO_CROSSING_RTL := $(ECO_WORK)/crossing_reset/rtl

eco-crossing-reset-rtl:
	rm -rf $(ECO_WORK)/crossing_reset
	mkdir -p $(ECO_WORK)/crossing_reset
	cp -r rtl $(ECO_CROSSING_RTL)
	patch -p1 -d $(ECO_WORK)/crossing_reset --no-backup-if-mismatch < eco/crossing_reset.patch

# The crossing reset bench on the patched copy, which must pass where the
# frozen RTL fails
check-crossing-reset-eco: eco-crossing-reset-rtl | $(CROSSING_WORK)
	$(call crossing_build,eco,$(ECO_CROSSING_RTL)/top/control_crossing.sv $(ECO_CROSSING_RTL)/top/status_crossing.sv)
	$(call crossing_run,eco)
	$(call crossing_last,eco) | grep -q "^CROSSING PASS"
