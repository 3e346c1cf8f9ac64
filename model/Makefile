ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model5
THREADS ?= 2

MODELS := messages owner_pipe release_bound

.PHONY: model clean
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: $(CURDIR)/%.m
	mkdir -p $(BUILD)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; the grep also catches a run cut short.
$(BUILD)/%.log: $(BUILD)/%
	$< > $@.tmp 2>&1 || { tail -n 60 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	grep 'states,' $@.tmp | tail -n 1
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
