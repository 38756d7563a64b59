RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../build/model)

RUMUR_FLAGS = --threads $(RUMUR_THREADS) --deadlock-detection stuttering --pack-state off
RUMUR_THREADS = $(THREADS)

MODELS := messages messages_ways pipeline
FIRST_PLAN := messages_r1 messages_r2 pipeline_c2 pipeline_c3

# the failure each rule of the plan before review must show
expect_messages_r1 := invariant "data: authoritative record differs from the last UPDATE" failed
expect_messages_r2 := ownership: LOOKUP answered with a record other than the last UPDATE
expect_pipeline_c2 := invariant "data: authoritative record differs from the last UPDATE" failed
expect_pipeline_c3 := ownership: LOOKUP answered with a record other than the last UPDATE

.PHONY: all check first-plan tools clean $(MODELS) $(FIRST_PLAN)
.SECONDARY:

all: check first-plan

check: $(MODELS)

first-plan: $(FIRST_PLAN)

tools:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the rumur package (apt-get install rumur)" >&2; exit 1; }
	@command -v $(CC) >/dev/null 2>&1 || { echo "model: $(CC) not found" >&2; exit 1; }

$(BUILD):
	mkdir -p $@

# sources

$(BUILD)/messages.m: messages.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

# three lines in a set of two ways, with the queues cut to one entry
$(BUILD)/messages_ways.m: messages.m | $(BUILD)
	sed -e 's/^  LINES: 2;/  LINES: 3;/' -e 's/^  WAYS: 1;/  WAYS: 2;/' \
	    -e 's/^  VICTIM_DEPTH: 2;/  VICTIM_DEPTH: 1;/' -e 's/^  CHANNEL_DEPTH: 2;/  CHANNEL_DEPTH: 1;/' \
	    -e 's/^  TRACKER_DEPTH: 2;/  TRACKER_DEPTH: 1;/' -e 's/^  WB_DEPTH: 2;/  WB_DEPTH: 1;/' $< > $@
	grep -q '^  WAYS: 2;' $@
	grep -q '^  WB_DEPTH: 1;' $@

$(BUILD)/messages_r1.m: messages.m | $(BUILD)
	sed 's/^  FIRST_PLAN_R1: false;/  FIRST_PLAN_R1: true;/' $< > $@
	grep -q '^  FIRST_PLAN_R1: true;' $@

$(BUILD)/messages_r2.m: messages.m | $(BUILD)
	sed 's/^  FIRST_PLAN_R2: false;/  FIRST_PLAN_R2: true;/' $< > $@
	grep -q '^  FIRST_PLAN_R2: true;' $@

$(BUILD)/pipeline_c2.m: pipeline.m | $(BUILD)
	sed 's/^  FIRST_PLAN_C2: false;/  FIRST_PLAN_C2: true;/' $< > $@
	grep -q '^  FIRST_PLAN_C2: true;' $@

$(BUILD)/pipeline_c3.m: pipeline.m | $(BUILD)
	sed 's/^  FIRST_PLAN_C3: false;/  FIRST_PLAN_C3: true;/' $< > $@
	grep -q '^  FIRST_PLAN_C3: true;' $@

# verifiers

# one thread searches breadth first in order, so the trace of a first-plan run
# is the shortest, as the counterexamples are recorded
$(foreach run,$(FIRST_PLAN),$(BUILD)/$(run).c): RUMUR_THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run cut off by the time limit fails, and its log is dropped so that the
# next make runs it again
$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "model: running $* (limit $(TIME_LIMIT) s)"
	@timeout $(TIME_LIMIT) $< > $@.part 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  rm -f $@.part; echo "model: $* ran past $(TIME_LIMIT) s and must be cut down" >&2; exit 1; \
	fi; \
	mv $@.part $@

# results

$(MODELS): %: $(BUILD)/%.log
	@grep -E 'states, .* rules fired' $<
	@grep -q 'No error found' $< || { echo "model: $* FAILED, trace in $<" >&2; exit 1; }
	@echo "model: $* passed"

$(FIRST_PLAN): %: $(BUILD)/%.log
	@grep -E 'states, .* rules fired' $<
	@grep -qF '$(expect_$*)' $< || { echo "model: $* did not show its expected failure, log in $<" >&2; exit 1; }
	@echo "model: $* failed as expected, trace in $<"

clean:
	rm -rf $(BUILD)
