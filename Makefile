LEVELS := rdc_bank rdc_tracker rdc_top
PARTITIONS := rdc_bank rdc_tracker

.PHONY: all ci model bench signoff clean $(addprefix bench-,$(LEVELS))

all: flow

# flow stages (LEVEL-STAGE targets, ci-flow, check-floorplan, early-LEVEL)
include flow/flow.mk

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

# whole sign-off of every level, outside CI
signoff: flow
	for level in $(PARTITIONS) rdc_top; do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/rdc_bank build/rdc_tracker build/rdc_top build/signoff* build/ci
