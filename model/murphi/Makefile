BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := replay_protocol rx_pipeline

.PHONY: all same-cycle $(MODELS)
.SUFFIXES:
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits nonzero on an error, and timeout on a run over the limit.
$(MODELS): %: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { grep -v 'states explored in' $(BUILD)/$@.log | tail -60; exit 1; }
	grep -A2 'State Space Explored' $(BUILD)/$@.log

# The marking rule read without its same-cycle case must fail on the ordering invariant.
same-cycle: | $(BUILD)
	sed 's/^  SAME_CYCLE_MARK: true;/  SAME_CYCLE_MARK: false;/' rx_pipeline.m > $(BUILD)/rx_pipeline_same_cycle.m
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/rx_pipeline_same_cycle.c $(BUILD)/rx_pipeline_same_cycle.m
	$(CC) -O2 -mcx16 -o $(BUILD)/rx_pipeline_same_cycle $(BUILD)/rx_pipeline_same_cycle.c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/rx_pipeline_same_cycle > $(BUILD)/rx_pipeline_same_cycle.log 2>&1
	grep 'verified undo entries are older than unverified ones' $(BUILD)/rx_pipeline_same_cycle.log
