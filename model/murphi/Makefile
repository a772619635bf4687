MODELS := bank_messages bank_pipeline
BUILD ?= ../../build/model
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on a counterexample, and timeout stops a run
# that outgrows its budget, so either one fails the target.
$(BUILD)/%.log: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { grep -E -i 'failed|deadlock' $@.tmp; tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'No error found|states,' $@

clean:
	rm -rf $(BUILD)
