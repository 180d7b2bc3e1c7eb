# ============================================================================
# Makefile : build and run the protocol models
# ============================================================================

# Generated C, checkers and logs go under the build link, never beside the
# models.
BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
TIMEOUT ?= 300
MODELS  := hwc_msg hwc_pipe

RUMUR   ?= rumur
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16

# ----------------------------------------------------------------------------
# Per-model checker options
# ----------------------------------------------------------------------------

# The pipeline model steps a whole cycle in one rule, so a stuck block shows
# as a state that repeats itself.
DEADLOCK_hwc_msg  := stuck
DEADLOCK_hwc_pipe := stuttering

.PHONY: all clean fault $(MODELS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_$*) \
	  --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only on exit 0 within the time limit and with the checker's own
# closing line, so a crash, a time-out or a cut log fails.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@rm -f $@
	@echo "model $*: running, limit $(TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, timed out after $(TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -m1 -E 'failed|violated|deadlock|read of undefined' $(BUILD)/$*.log || true; \
	  echo "model $*: FAIL (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS in $$seconds s, $$summary" | tee $@

# The message model must fail once its DRAM reads no longer wait for the
# earlier spills of their lines: the copy below sets that count to zero, and
# the run must end on the assertion that a read overtakes a spill.
FAULT_FROM := dram_read.entry[n].wait := spill.count;
FAULT_TO   := dram_read.entry[n].wait := 0;

fault: | $(BUILD)
	@grep -qF '$(FAULT_FROM)' hwc_msg.m || { echo "model fault: FAIL, the line to change is gone"; exit 1; }
	sed 's/$(subst [,\[,$(subst ],\],$(FAULT_FROM)))/$(FAULT_TO)/' hwc_msg.m > $(BUILD)/hwc_msg_fault.m
	@! cmp -s hwc_msg.m $(BUILD)/hwc_msg_fault.m || { echo "model fault: FAIL, nothing was changed"; exit 1; }
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(DEADLOCK_hwc_msg) \
	  --output $(BUILD)/hwc_msg_fault.c $(BUILD)/hwc_msg_fault.m
	$(CC) $(CFLAGS) -o $(BUILD)/hwc_msg_fault.bin $(BUILD)/hwc_msg_fault.c -lpthread
	@timeout $(TIMEOUT) $(BUILD)/hwc_msg_fault.bin > $(BUILD)/hwc_msg_fault.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q 'DRAM read overtakes a spill' $(BUILD)/hwc_msg_fault.log; then \
	  echo "model fault: FAIL, the faulty model was not caught (exit $$status), see $(BUILD)/hwc_msg_fault.log"; exit 1; \
	fi; \
	echo "model fault: PASS, the faulty model fails on: $$(grep -m1 'DRAM read overtakes a spill' $(BUILD)/hwc_msg_fault.log | sed 's/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD)
