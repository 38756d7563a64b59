LEVELS := rdc_bank rdc_tracker rdc_top
PARTITIONS := rdc_bank rdc_tracker
NUM_CORES ?= 4
STAGES := $(MAKE) --no-print-directory -f flow/stages.mk NUM_CORES=$(NUM_CORES)

.PHONY: all ci model bench signoff views clean \
  $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) \
  $(addprefix early-,$(LEVELS)) $(addprefix bench-,$(LEVELS)) \
  $(addprefix abstract-,$(PARTITIONS)) ci-flow check-floorplan

all: $(addprefix place-,$(LEVELS))

# the test command of the README, run by CI
ci:
	bash scripts/ci.sh

# protocol models, outside CI
model:
	$(MAKE) -C model

# function checks of each level
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff_bench/$*

# flow stages of each level
synth-%:
	$(STAGES) LEVEL=$* synth

place-%:
	$(STAGES) LEVEL=$* place

abstract-%:
	$(STAGES) LEVEL=$* abstract

# the top is placed with the partitions' placed abstracts
place-rdc_top: abstract-rdc_bank abstract-rdc_tracker

# constraints and taps on the placed database, else on the synthesized netlist
early-rdc_bank: place-rdc_bank
	signoff run signoff/rdc_bank.toml --early build/rdc_bank/placed.odb --out build/signoff_early/rdc_bank

early-rdc_tracker: synth-rdc_tracker
	signoff run signoff/rdc_tracker.toml --early $$(ls build/rdc_tracker/placed.odb 2>/dev/null || echo build/rdc_tracker/synth.v) --out build/signoff_early/rdc_tracker

early-rdc_top: synth-rdc_top
	signoff run signoff/rdc_top.toml --early $$(ls build/rdc_top/placed.odb 2>/dev/null || echo build/rdc_top/synth.v) --out build/signoff_early/rdc_top

# the CI flow: rdc_bank through global placement, with the flow's own checks
ci-flow:
	$(STAGES) LEVEL=rdc_bank global_place

check-floorplan: ci-flow
	$(STAGES) LEVEL=rdc_bank tcl SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# whole sign-off of every level, outside CI
signoff: all
	for level in $(PARTITIONS) rdc_top; do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/rdc_bank build/rdc_tracker build/rdc_top build/signoff* build/ci
