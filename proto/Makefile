# Murphi protocol models, checked with rumur

BUILD ?= $(abspath $(CURDIR)/../build/proto)
RUMUR ?= rumur
CC = gcc
CFLAGS = -O2 -mcx16
THREADS = 2
LIMIT = 300

MODELS = record record-contexts bitmap
BROKEN = record-no-late-count record-no-late-free record-no-drop record-no-readout \
         bitmap-no-forward bitmap-no-yield bitmap-no-clear bitmap-bad-commit

# Sizes and deliberately wrong variants, applied to a copy in the build folder
set = -e 's/^  $(1): [a-z0-9]*;/  $(1): $(2);/'
record-contexts.sed = $(call set,PORTS,1) $(call set,CONTEXTS,2) $(call set,BLOCKS,4) $(call set,DEPTH,4)
record-no-late-count.sed = $(call set,LATE_ALLOC_COUNTS,false)
record-no-late-free.sed = $(call set,LATE_ALLOC_FREES,false)
record-no-drop.sed = $(call set,DROP_AFTER_FLUSH,false)
record-no-readout.sed = -e '/"readout ends"/,/==>/s/^  reading$$/  reading \& false/'
bitmap-no-forward.sed = $(call set,FORWARD,false)
bitmap-no-yield.sed = $(call set,READ_YIELDS_TO_WRITE,false)
bitmap-no-clear.sed = $(call set,CLEAR_ON_ALLOCATION,false)
bitmap-bad-commit.sed = $(call set,COMMIT_ONLY_GOOD,false)

.PHONY: all broken clean $(MODELS) $(BROKEN)
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS)

broken: $(BROKEN)

$(BUILD)/%.m: $$(firstword $$(subst -, ,$$*)).m Makefile
	mkdir -p $(BUILD)
	cp $< $@
	$(if $($*.sed),sed -i $($*.sed) $@)
	$(if $($*.sed),! cmp -s $< $@)

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A model passes only when it finishes in time with no error
$(MODELS): %: $(BUILD)/%.bin
	cd $(BUILD) && rc=0 && timeout $(LIMIT) ./$*.bin > $*.log 2>&1 || rc=$$?; \
	tail -n 2 $(BUILD)/$*.log; \
	test $$rc -eq 0 && grep -q 'No error found' $(BUILD)/$*.log

# A wrong variant must stop on an error within the limit
$(BROKEN): %: $(BUILD)/%.bin
	cd $(BUILD) && rc=0 && timeout $(LIMIT) ./$*.bin > $*.log 2>&1 || rc=$$?; \
	grep -A 2 'error trace for' $(BUILD)/$*.log | tail -n 1; \
	test $$rc -eq 1 && grep -q 'error(s) found' $(BUILD)/$*.log

clean:
	rm -rf $(BUILD)
