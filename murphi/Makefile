BUILD ?= ../build/murphi
MODELS := dl_messages dl_messages_2tc history_pipeline
LIMIT_S := 300

RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model rumur clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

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

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that is cut at the time limit fails like a run that finds an error.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(LIMIT_S) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	@grep -E "^\s+[0-9]+ states," $@

clean:
	rm -rf $(BUILD)
