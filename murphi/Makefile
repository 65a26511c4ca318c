BUILD ?= ../build/murphi
MODELS := dl_messages dl_messages_2tc history_pipeline history_port
FAILING := history_port_2v0 history_port_1v0 history_port_guard history_port_wide_afc history_port_wide_frames
LIMIT_S := 300

RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model rumur clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log) $(FAILING:%=$(BUILD)/%.log)

rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(BUILD)/%.c: %.m | rumur
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	rumur $(RUMUR_FLAGS) --output $@ $<

# Two TCs with one frame each, so that a NAC finds both TCs waiting for an AFC.
$(BUILD)/dl_messages_2tc.m: dl_messages.m
	@mkdir -p $(BUILD)
	sed -e 's/^  NTC: 1;/  NTC: 2;/' -e 's/^  NFR: 3;/  NFR: 1;/' -e 's/^  WIN: 2;/  WIN: 1;/' $< > $@

# Rules that history_port.m must find at fault, and the property each breaks.
$(BUILD)/history_port_2v0.m: history_port.m
	@mkdir -p $(BUILD)
	sed -e 's/^  READ_IF_EMPTY: true;/  READ_IF_EMPTY: false;/' $< > $@

$(BUILD)/history_port_1v0.m: history_port.m
	@mkdir -p $(BUILD)
	sed -e 's/^  OLD_RULE: false;/  OLD_RULE: true;/' -e 's/^  GUARD_ON_WRITE: true;/  GUARD_ON_WRITE: false;/' $< > $@

$(BUILD)/history_port_guard.m: history_port.m
	@mkdir -p $(BUILD)
	sed -e 's/^  GUARD_ON_WRITE: true;/  GUARD_ON_WRITE: false;/' $< > $@

$(BUILD)/history_port_wide_afc.m: history_port.m
	@mkdir -p $(BUILD)
	sed -e 's/^  AFC_IN_WINDOW: true;/  AFC_IN_WINDOW: false;/' $< > $@

$(BUILD)/history_port_wide_frames.m: history_port.m
	@mkdir -p $(BUILD)
	sed -e 's/^  FRAMES_IN_WINDOW: true;/  FRAMES_IN_WINDOW: false;/' $< > $@

EXPECT_history_port_2v0 := replay without current history data
EXPECT_history_port_1v0 := replay without current history data
EXPECT_history_port_guard := history read refused
EXPECT_history_port_wide_afc := history read refused
EXPECT_history_port_wide_frames := history read refused

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that is cut at the time limit fails like a run that finds an error.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT_S) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -E "^\s+[0-9]+ states," $@

# A run of FAILING passes only if it stops on its own property before the limit.
$(FAILING:%=$(BUILD)/%.log): $(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT_S) $< > $@.tmp 2>&1; test $$? -eq 1 || { tail -40 $@.tmp; exit 1; }
	grep -q "Assertion failed: .*: $(EXPECT_$*)$$" $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E "Assertion failed|^\s+[0-9]+ states," $@

clean:
	rm -rf $(BUILD)
