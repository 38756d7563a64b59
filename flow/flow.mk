FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f flow/stages.mk
FLOW_LEVELS = rdc_bank rdc_tracker rdc_top
FLOW_BUILD = $(FLOW_ROOT)/build

# the placer and router give other results at another thread count, so each level's count is
# fixed and NUM_CORES on the command line does not reach them. The tracker's detailed route is
# the longest stage of a release build, so it takes ten while the bank takes four beside it.
THREADS_rdc_bank = 4
THREADS_rdc_tracker = 10
THREADS_rdc_top = 8

define flow_level
$(1)-%:
	$$(FLOW_MAKE) LEVEL=$(1) NUM_CORES=$$(THREADS_$(1)) $$*
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# the top places the partitions by the abstracts of their finished layouts, and merges their layouts
TOP_STAGES = floorplan pdn scan global_place place cts groute route final abstract
$(addprefix rdc_top-,$(TOP_STAGES)): rdc_bank-abstract rdc_tracker-abstract
rdc_top-gds: rdc_bank-gds rdc_tracker-gds

# the partitions side by side, each to its layout and views, then the top
.PHONY: flow partitions ci-flow check-floorplan check-floorplan-all check-floorplan-top check-abstract-top
flow:
	$(MAKE) -j 2 partitions
	$(MAKE) rdc_top-gds

partitions: $(addprefix partition-,rdc_bank rdc_tracker)

partition-%:
	$(MAKE) -j 1 $*-gds $*-abstract

ci-flow: rdc_bank-global_place

check-floorplan: rdc_bank-global_place
	cd $(FLOW_ROOT) && CHECK_DATABASE=5_1_global_place.odb openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan-all: rdc_top-place rdc_bank-place rdc_tracker-place
	cd $(FLOW_ROOT) && CHECK_LEVELS="$(FLOW_LEVELS)" openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the top's floorplan, checked before the partitions are routed: its floorplan stage runs in a
# build folder of its own on stand-ins for the partitions' views, written from their floorplans
# (floorplan_views in stages.mk). The top's synthesis is copied there with its digest, so that it
# runs again only if the digest differs. Synthesis and the floorplan stages give the same result
# at any thread count.
TOP_CHECK_BUILD = $(FLOW_BUILD)/ci/top_floorplan
TOP_CHECK_THREADS = 4

check-floorplan-top:
	for level in rdc_bank rdc_tracker; do \
	  FLOORPLAN_VIEW_DIR=$(TOP_CHECK_BUILD)/$$level $(FLOW_MAKE) LEVEL=$$level NUM_CORES=$(TOP_CHECK_THREADS) \
	    floorplan_views || exit 1; \
	done
	$(FLOW_MAKE) LEVEL=rdc_top NUM_CORES=$(TOP_CHECK_THREADS) synth
	mkdir -p $(TOP_CHECK_BUILD)/rdc_top
	cp -p $(FLOW_BUILD)/rdc_top/.1_synth.sum $(FLOW_BUILD)/rdc_top/1_synth.v $(TOP_CHECK_BUILD)/rdc_top/
	$(FLOW_MAKE) LEVEL=rdc_top BUILD_DIR=$(TOP_CHECK_BUILD) NUM_CORES=$(TOP_CHECK_THREADS) floorplan
	cd $(FLOW_ROOT) && CHECK_LEVELS=rdc_top CHECK_BUILD=$(TOP_CHECK_BUILD) CHECK_DATABASE=2_floorplan.odb \
	  CHECK_SCAN=0 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the top's timing views and abstract, written from that floorplan with estimated wires, so that
# the views' stage runs on the top's ports, clocks and exceptions before the top is routed
check-abstract-top:
	ABSTRACT_SOURCE=$(TOP_CHECK_BUILD)/rdc_top/2_floorplan.odb ABSTRACT_SPEF= $(FLOW_MAKE) LEVEL=rdc_top \
	  BUILD_DIR=$(TOP_CHECK_BUILD) NUM_CORES=$(TOP_CHECK_THREADS) abstract

EARLY = cd $(FLOW_ROOT) && signoff run -j 4

early-rdc_bank: rdc_bank-global_place
	$(EARLY) signoff/rdc_bank.toml --early build/rdc_bank/5_1_global_place.odb --out build/signoff_early/rdc_bank

early-rdc_tracker: rdc_tracker-synth
	$(EARLY) signoff/rdc_tracker.toml --early build/rdc_tracker/synth.v --out build/signoff_early/rdc_tracker

early-rdc_top: rdc_top-synth
	$(EARLY) signoff/rdc_top.toml --early build/rdc_top/synth.v --out build/signoff_early/rdc_top

early-placed-%: %-place
	$(EARLY) signoff/$*.toml --early build/$*/placed.odb --out build/signoff_early/$*
