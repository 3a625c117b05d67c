# Murphi models of the conditional-update protocol (Debian package rumur)

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
THREADS ?= 4
MODELS := messages window window_depth1

.PHONY: model clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.verifier

model: $(MODELS:%=$(BUILD)/%.log)

# The window model runs a second time with one slot, so that a full window
# stops issue while the second update waits in the issue queue.
$(BUILD)/window_depth1.m: window.m
	@mkdir -p $(BUILD)
	sed 's/^  DEPTH: 2;/  DEPTH: 1;/' $< > $@
	grep -q '^  DEPTH: 1;' $@

# Rumur's deadlock detection is off because a finished run, with every update
# retired and the log drained, has no rule left to fire. Each model states
# progress as a liveness property instead, which the verifier proves.
$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.c: %.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails, like one that finds an error.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; echo "model $* failed"; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; echo "model $* failed"; exit 1; }
	@mv $@.tmp $@
	@echo "model $*: `grep 'states,' $@ | sed 's/^[[:space:]]*//'`"

clean:
	rm -rf $(BUILD)
