LEVELS := rdc_bank rdc_tracker rdc_top
PARTITIONS := rdc_bank rdc_tracker

.PHONY: all ci model bench signoff handoff clean scan-shift xcheck $(addprefix bench-,$(LEVELS)) \
  $(addprefix scan-shift-,$(LEVELS))

all: flow

# flow stages (LEVEL-STAGE targets, ci-flow, check-floorplan, check-floorplan-top, early-LEVEL)
include flow/flow.mk

# test command, run by CI
ci:
	bash scripts/ci.sh

# protocol models, outside CI
model:
	$(MAKE) -C model

# function checks of each level
bench: $(addprefix bench-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff_bench/$*

# scan shift through every chain of a level's final layout, at 200 MHz
scan-shift: $(addprefix scan-shift-,$(LEVELS))

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: %-final
	scripts/scan_shift/run.sh $*

# no control output unknown after reset, four-state, on the RTL and the final netlists
xcheck: rdc_top-final
	scripts/xcheck/run.sh rtl
	scripts/xcheck/run.sh -o build/xcheck/final gate build/rdc_top/final.odb build/rdc_bank/final.odb \
	  build/rdc_tracker/final.odb

# the project's own checks on the sign-off runs
FIGURES := flat_timing clock_levels idle_power utilization slvt_share ir_split
.PHONY: figures $(addprefix figure-,$(FIGURES))

figures: $(addprefix figure-,$(FIGURES))

figure-flat_timing figure-clock_levels figure-idle_power:
	sta -no_init -exit scripts/$(@:figure-%=%).tcl

figure-utilization:
	openroad -no_init -no_splash -exit -threads 1 scripts/utilization.tcl

figure-slvt_share figure-ir_split:
	tclsh scripts/$(@:figure-%=%).tcl

# whole sign-off, outside CI
# the partitions' runs go beside the top's flow and end before the top's run, which reads their
# folders. the top's run goes alone and takes twelve cores, since its DRC windows are most of the
# release time.
SIGNOFF_JOBS = 4
SIGNOFF_JOBS_rdc_top = 12
SIGNOFF_MISSES = build/signoff/misses.txt

.PHONY: $(addprefix signoff-,$(LEVELS))

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_MISSES)
	$(MAKE) -j 2 partitions
	$(MAKE) -j 3 rdc_top-gds $(addprefix signoff-,$(PARTITIONS))
	$(MAKE) handoff || echo handoff >> $(SIGNOFF_MISSES)
	$(MAKE) signoff-rdc_top
	$(MAKE) -k figures scan-shift xcheck || echo figures >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "not signed off: $$(tr '\n' ' ' < $(SIGNOFF_MISSES))"; exit 1; fi

# a level that is not signed off, or a hand-off that fails, does not stop the others, and is
# listed. these are static pattern rules, because make skips the implicit rule search for a phony
# target
$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_JOBS_$*),$(SIGNOFF_JOBS)) --out build/signoff/$* --record \
	  || echo $* >> $(SIGNOFF_MISSES)

# hand-off views of every level and the sensor
# each mode's SDC is written with the port budgets resolved on the extraction
HANDOFF := build/handoff
handoff: rdc_top-gds $(addsuffix -abstract,$(LEVELS))
	set -e; \
	mkdir -p $(HANDOFF)/pm_sensor; \
	cp views/pm_sensor.lef views/pm_sensor_ss.lib views/pm_sensor_tt.lib views/pm_sensor_ff.lib $(HANDOFF)/pm_sensor/; \
	for level in $(LEVELS); do \
	  dir=$(HANDOFF)/$$level; \
	  mkdir -p $$dir; \
	  cp build/$$level/final.gds $$dir/$$level.gds; \
	  cp build/$$level/$$level.lef build/$$level/$${level}_slow.lib build/$$level/$${level}_typical.lib \
	    build/$$level/$${level}_fast.lib $$dir/; \
	  cp build/$$level/final.v $$dir/$$level.v; \
	  cp build/$$level/final.spef $$dir/$$level.spef; \
	  for mode in func shift; do \
	    HANDOFF_MODE=$$mode HANDOFF_DIR=$(CURDIR)/$$dir $(MAKE) -s -f flow/stages.mk LEVEL=$$level tcl \
	      SCRIPT=flow/common/handoff_sdc.tcl NUM_CORES=1 > $$dir/$${level}_$$mode.log 2>&1 || exit 1; \
	    rm $$dir/$${level}_$$mode.log; \
	  done; \
	done

clean:
	rm -rf build/rdc_bank build/rdc_tracker build/rdc_top build/signoff* build/ci build/scan_shift build/xcheck \
	  build/handoff
