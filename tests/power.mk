# POWER WINDOW
# The window of the sign-off configuration must start at the first PHY word of the workload run and
# end as its last record leaves the block, each within 1 ns.
POWER_BUILD ?= $(BUILD)/power

.PHONY: check-power-window check-power-window-bad power-run

check-power-window:
	tests/power/window.sh $(SIGNOFF_CONFIG) $(POWER_BUILD)/window

# The same run must fail against a window that starts 20 ns late.
check-power-window-bad:
	@if tests/power/window.sh $(SIGNOFF_CONFIG) $(POWER_BUILD)/window 100 2374; then \
	  echo "check-power-window-bad: a window from 100 ns was accepted"; exit 1; \
	else echo "check-power-window-bad: a window from 100 ns was refused, as it must be"; fi

# WHOLE RUN
# Power over the whole workload run, beside the window's figure: the sign-off power group with a
# copy of the configuration that has no window.
power-run:
	@mkdir -p $(POWER_BUILD)
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' $(SIGNOFF_CONFIG) > $(POWER_BUILD)/whole_run.toml
	@! grep -q '^\(from\|to\)_ns' $(POWER_BUILD)/whole_run.toml
	signoff run $(POWER_BUILD)/whole_run.toml --only power --out $(POWER_BUILD)/whole_run 2>&1 | tee $(POWER_BUILD)/whole_run.log
	@grep -q '^SIGNOFF PARTIAL' $(POWER_BUILD)/whole_run.log || { echo "power-run: no verdict line"; exit 1; }
	@grep -q '^PASS  power' $(POWER_BUILD)/whole_run.log || { echo "power-run: the power group did not pass"; exit 1; }
