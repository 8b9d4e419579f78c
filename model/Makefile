#-------------------------------------------------------------------------------
# Makefile   Protocol model checks with rumur
#-------------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= gcc
THREADS ?= 4

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck \
              --set-capacity 268435456 --counterexample-trace diff
CFLAGS      = -std=gnu11 -O2 -mcx16 -w
LDLIBS      = -lpthread
MEMORY_KB   = 6291456

MODELS = cfu_messages cfu_state_loop
FAULTS = cfu_messages-1 cfu_messages-2 cfu_messages-3 \
         cfu_state_loop-1 cfu_state_loop-2 cfu_state_loop-3 cfu_state_loop-4 \
         cfu_state_loop-5 cfu_state_loop-6

.PHONY: all check faults clean
.SECONDARY:

all: check

# Clean models must pass
check: $(MODELS:%=$(BUILD)/%.log)

# Every fault variant must be caught, so a pass there fails the target
faults: $(FAULTS:%=$(BUILD)/%.log)

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# Variant N of a model sets its FAULT constant to N
.SECONDEXPANSION:
$(BUILD)/%.m: $$(word 1,$$(subst -, ,$$*)).m | $(BUILD)
	sed -E 's/^(  FAULT +: )0;/\1$(word 2,$(subst -, ,$*));/' $< > $@
	grep -Eq '^  FAULT +: $(word 2,$(subst -, ,$*));' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%.log: $(BUILD)/%.bin
	@case $* in *-*) expect=fail ;; *) expect=pass ;; esac; \
	ulimit -v $(MEMORY_KB); \
	/usr/bin/time -f 'elapsed %e s, peak %M kB' $< > $@.tmp 2>&1; rc=$$?; \
	grep -E 'failed$$|Assertion failed|read of undefined|states, ' $@.tmp | sed 's/^[ \t]*/$*: /'; \
	tail -1 $@.tmp | sed 's/^/$*: /'; \
	if [ $$expect = pass ] && [ $$rc -eq 0 ] && grep -q 'No error found' $@.tmp; then mv $@.tmp $@; \
	elif [ $$expect = fail ] && [ $$rc -ne 0 ] && grep -q 'error trace' $@.tmp; then mv $@.tmp $@; \
	else echo "$*: expected $$expect"; exit 1; fi

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
