PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
BUILD_DIR ?= $(PROJECT_ROOT)/build
NUM_CORES ?= 4

ifeq ($(LEVEL),)
$(error LEVEL is not set)
endif

export PROJECT_ROOT FLOW_DIR LEVEL NUM_CORES
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export LEVEL_DIR = $(FLOW_DIR)/$(LEVEL)
export BUILD = $(BUILD_DIR)/$(LEVEL)

include $(FLOW_DIR)/settings.mk
include $(LEVEL_DIR)/config.mk
include $(PLATFORM_DIR)/config.mk
# a level's settings for the stages after placement, outside the digests of the earlier ones
-include $(LEVEL_DIR)/late.mk

# the platform resets this
export DONT_USE_CELLS = $(FLOW_DONT_USE)
export LEF_FILES = $(TECH_LEF) $(SC_LEF) $(filter-out $(MACRO_LEFS),$(ADDITIONAL_LEFS)) $(MACRO_LEFS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS_TYPICAL)

# each stage's wall time and thread count, appended to logs/stage_times.txt
STAGE_TIME = /usr/bin/time -a -o $(BUILD)/logs/stage_times.txt -f "$(notdir $@)$${ABSTRACT_CORNER:+ $$ABSTRACT_CORNER} %e s threads $(NUM_CORES)"
# each stage writes its output to logs/STAGE.out beside its log, since the output alone carries
# a script's Tcl error
OPENROAD = cd $(PROJECT_ROOT) && $(STAGE_TIME) openroad -exit -no_init -no_splash -threads $(NUM_CORES)
ORFS = $(STAGE_TIME) $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(LEVEL_DIR)/config.mk WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base \
  SYNTH_SCRIPT=$(FLOW_DIR)/common/synth.tcl NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

ORFS_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NAME)/base

# a stage reruns when the content of its inputs or the command-line settings change, not
# their dates or paths. a .sum file is rewritten only when its digest changes.
define digest
	@mkdir -p $(BUILD)/logs
	@rm -f $(1).new
	@for file in $(2); do md5sum < $$file >> $(1).new || exit 1; done
	@{ echo '$(filter-out BUILD_DIR=% LEVEL=% NUM_CORES=%,$(MAKEOVERRIDES))'; $(foreach var,$(3),echo '$(var)=$($(var))';) } >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SYNTH_VARIABLES = DESIGN_NAME CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS SYNTH_HDL_FRONTEND \
  ABC_CLOCK_PERIOD_IN_PS CLOCKGATE_CELL CLOCKGATE_MIN_FLOPS DONT_USE_CELLS SYNTH_BLACKBOXES
COMMON_TCL = $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/common/checks.tcl $(FLOW_DIR)/common/floorplan_util.tcl $(FLOW_DIR)/common/report.tcl
# the timing views that a level reads of its partitions and of the sensor count as settings, so
# that a partition timed again reruns the top's stages even when its abstract is unchanged
VIEW_LIBS = $(filter $(BUILD_DIR)/% $(PROJECT_ROOT)/views/%,$(sort $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYPICAL)))
CONFIG = $(LEVEL_DIR)/config.mk $(FLOW_DIR)/settings.mk $(VIEW_LIBS)

# each corner's view, and the copy for the top's tree whose clock-tree path is the port
# registers' mean arrival
VIEW_FILES = $(BUILD)/$(LEVEL).lef $(foreach c,slow fast typical,$(BUILD)/$(LEVEL)_$(c).lib $(BUILD)/$(LEVEL)_$(c)_cts.lib)

.PHONY: synth floorplan pdn scan place abstract FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
place: $(BUILD)/5_place.odb
global_place: $(BUILD)/5_1_global_place.odb
abstract: $(VIEW_FILES)

# synthesis
$(BUILD)/.1_synth.sum: FORCE
	$(call digest,$@,$(VERILOG_FILES) $(ADDITIONAL_LIBS) $(FLOW_DIR)/common/synth.tcl,$(SYNTH_VARIABLES))

$(BUILD)/1_synth.v: $(BUILD)/.1_synth.sum
	rm -rf $(BUILD)/orfs
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	@grep -E " cells$$|Chip area" $(BUILD)/synth_stat.txt

# floorplan
$(BUILD)/.2_floorplan.sum: FORCE | $(BUILD)/1_synth.v
	$(call digest,$@,$(BUILD)/1_synth.v $(SDC_FILE) $(MACRO_LEFS) $(CONFIG) $(COMMON_TCL) $(LEVEL_DIR)/floorplan.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/.2_floorplan.sum
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log $(LEVEL_DIR)/floorplan.tcl > $(BUILD)/logs/2_floorplan.out \
	  || { tail -20 $(BUILD)/logs/2_floorplan.out; exit 1; }

# stand-ins for the views of a partition's layout, from its floorplan, for checking the top's
# floorplan before the partitions are routed (flow.mk). The real flow never reads their folder.
export FLOORPLAN_VIEW_DIR ?= $(BUILD)/floorplan_views
FLOORPLAN_VIEW_FILES = $(FLOORPLAN_VIEW_DIR)/$(LEVEL).lef \
  $(foreach c,slow fast typical,$(FLOORPLAN_VIEW_DIR)/$(LEVEL)_$(c)_cts.lib)

.PHONY: floorplan_views
floorplan_views: $(FLOORPLAN_VIEW_FILES)

$(FLOORPLAN_VIEW_FILES) &: $(BUILD)/2_floorplan.odb $(FLOW_DIR)/common/floorplan_views.tcl
	$(OPENROAD) -log $(BUILD)/logs/floorplan_views.log $(FLOW_DIR)/common/floorplan_views.tcl > $(BUILD)/logs/floorplan_views.out \
	  || { tail -20 $(BUILD)/logs/floorplan_views.out; exit 1; }

# power grid
$(BUILD)/.3_pdn.sum: FORCE | $(BUILD)/2_floorplan.odb
	$(call digest,$@,$(BUILD)/2_floorplan.odb $(CONFIG) $(COMMON_TCL) $(PDN_TCL))

$(BUILD)/3_pdn.odb: $(BUILD)/.3_pdn.sum
	$(OPENROAD) -log $(BUILD)/logs/3_pdn.log $(PDN_TCL) > $(BUILD)/logs/3_pdn.out \
	  || { tail -20 $(BUILD)/logs/3_pdn.out; exit 1; }

# scan
$(BUILD)/.4_scan.sum: FORCE | $(BUILD)/3_pdn.odb
	$(call digest,$@,$(BUILD)/3_pdn.odb $(PROJECT_ROOT)/rtl/rdc_pkg.sv $(CONFIG) $(COMMON_TCL) $(FLOW_DIR)/common/scan.tcl)

$(BUILD)/4_scan.odb: $(BUILD)/.4_scan.sum
	$(OPENROAD) -log $(BUILD)/logs/4_scan.log $(FLOW_DIR)/common/scan.tcl > $(BUILD)/logs/4_scan.out \
	  || { tail -20 $(BUILD)/logs/4_scan.out; exit 1; }

# placement
# a level may wrap the common stages in scripts of its own, which may read further files
# (PLACE_LEVEL_INPUTS, CTS_LEVEL_INPUTS)
GLOBAL_PLACE_TCL ?= $(FLOW_DIR)/common/global_place.tcl
PLACE_TCL ?= $(FLOW_DIR)/common/place.tcl
GLOBAL_PLACE_INPUTS = $(sort $(FLOW_DIR)/common/global_place.tcl $(GLOBAL_PLACE_TCL)) $(PLACE_LEVEL_INPUTS)
PLACE_INPUTS = $(sort $(FLOW_DIR)/common/place.tcl $(PLACE_TCL))

$(BUILD)/.5_1_global_place.sum: FORCE | $(BUILD)/4_scan.odb
	$(call digest,$@,$(BUILD)/4_scan.odb $(SDC_FILE) $(CONFIG) $(COMMON_TCL) $(GLOBAL_PLACE_INPUTS))

$(BUILD)/5_1_global_place.odb: $(BUILD)/.5_1_global_place.sum
	$(OPENROAD) -log $(BUILD)/logs/5_1_global_place.log $(GLOBAL_PLACE_TCL) > $(BUILD)/logs/5_1_global_place.out \
	  || { tail -20 $(BUILD)/logs/5_1_global_place.out; exit 1; }

$(BUILD)/.5_place.sum: FORCE | $(BUILD)/5_1_global_place.odb
	$(call digest,$@,$(BUILD)/5_1_global_place.odb $(SDC_FILE) $(CONFIG) $(COMMON_TCL) $(PLACE_INPUTS))

$(BUILD)/5_place.odb: $(BUILD)/.5_place.sum
	$(OPENROAD) -log $(BUILD)/logs/5_place.log $(PLACE_TCL) > $(BUILD)/logs/5_place.out \
	  || { tail -20 $(BUILD)/logs/5_place.out; exit 1; }
	cp $@ $(BUILD)/placed.odb
	@sed -n '/^setup/,$$p' $(BUILD)/reports/5_place_summary.txt

# clock tree
# buffers of the first threshold named for synthesis, wires estimated on the upper clock layer
export CLOCK_WIRE_LAYER ?= M5
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
export HOLD_MARGIN ?= 8
export HOLD_BUFFER_PERCENT ?= 40
export MEMORY_CLOCK_LEAD ?= 2
# the master of a buffer between the clock port and the tree, none if empty, and the distance in
# um beyond which a load of that buffer is brought halfway to it (clock_util.tcl)
export CTS_ENTRY_BUFFER ?=
export CTS_ENTRY_REACH ?= 60
LATE_TCL = $(COMMON_TCL) $(FLOW_DIR)/common/clock_util.tcl
CTS_VARIABLES = CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_ENTRY_BUFFER CTS_ENTRY_REACH HOLD_MARGIN HOLD_BUFFER_PERCENT \
  MEMORY_CLOCK_LEAD $(CTS_LEVEL_VARIABLES)

# a level may wrap the common stage in a script of its own
CTS_TCL ?= $(FLOW_DIR)/common/cts.tcl

$(BUILD)/.6_cts.sum: FORCE | $(BUILD)/5_place.odb
	$(call digest,$@,$(BUILD)/5_place.odb $(SDC_FILE) $(CONFIG) $(LATE_TCL) $(sort $(FLOW_DIR)/common/cts.tcl $(CTS_TCL)) $(CTS_LEVEL_INPUTS),$(CTS_VARIABLES))

$(BUILD)/6_cts.odb: $(BUILD)/.6_cts.sum
	$(OPENROAD) -log $(BUILD)/logs/6_cts.log $(CTS_TCL) > $(BUILD)/logs/6_cts.out \
	  || { tail -20 $(BUILD)/logs/6_cts.out; exit 1; }
	@sed -n '/^setup/,$$p' $(BUILD)/reports/6_cts_summary.txt

# global route
export ROUTING_ADJUSTMENT ?= 0.25
export ROUTING_LAYER_ADJUSTMENTS ?=

# a level may wrap the common stage in a script of its own
GROUTE_TCL ?= $(FLOW_DIR)/common/global_route.tcl

$(BUILD)/.7_groute.sum: FORCE | $(BUILD)/6_cts.odb
	$(call digest,$@,$(BUILD)/6_cts.odb $(SDC_FILE) $(CONFIG) $(LATE_TCL) $(sort $(FLOW_DIR)/common/global_route.tcl $(GROUTE_TCL)),ROUTING_ADJUSTMENT ROUTING_LAYER_ADJUSTMENTS HOLD_MARGIN HOLD_BUFFER_PERCENT $(GROUTE_LEVEL_VARIABLES))

$(BUILD)/7_groute.odb: $(BUILD)/.7_groute.sum
	$(OPENROAD) -log $(BUILD)/logs/7_groute.log $(GROUTE_TCL) > $(BUILD)/logs/7_groute.out \
	  || { tail -20 $(BUILD)/logs/7_groute.out; exit 1; }
	@sed -n '/^setup/,$$p' $(BUILD)/reports/7_groute_summary.txt

# detailed route
$(BUILD)/.8_route.sum: FORCE | $(BUILD)/7_groute.odb
	$(call digest,$@,$(BUILD)/7_groute.odb $(CONFIG) $(LATE_TCL) $(FLOW_DIR)/common/route.tcl)

$(BUILD)/8_route.odb: $(BUILD)/.8_route.sum
	$(OPENROAD) -log $(BUILD)/logs/8_route.log $(FLOW_DIR)/common/route.tcl > $(BUILD)/logs/8_route.out \
	  || { tail -20 $(BUILD)/logs/8_route.out; exit 1; }

# routed ECO, on the threshold swaps' database, whose wires are the routed stage's. a round with
# no net to route again keeps its source, as the later rounds do.
export ECO_SOURCE ?= 8_2_vt.odb
export ECO_HOLD_MARGIN ?= 6
export ECO_SLEW_MARGIN ?= 10
export ECO_PORT_BALANCE ?= 0
export ECO_PORT_TOLERANCE ?= 25
export ECO_PORT_REACH ?= 50
export ECO_LEAF_SLEW ?= 55
export ECO_LEAF_REACH ?= 0
export ECO_SPLIT_REACH ?= 0
export ECO_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
export ECO_DELAY_STEP ?= 16
export ECO_SPEF ?= 8_route.spef
# hold repair's early derate on the instances of these partitions, empty for the level's own
export ECO_PARTITION_EARLY_DERATE ?=
export ECO_PARTITIONS ?=
ECO_VARIABLES = ECO_SOURCE ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_PORT_BALANCE ECO_PORT_TOLERANCE \
  ECO_PORT_REACH ECO_LEAF_SLEW ECO_LEAF_REACH ECO_SPLIT_REACH ECO_DELAY_BUFFER ECO_DELAY_STEP HOLD_BUFFER_PERCENT \
  ECO_SPEF ECO_PARTITION_EARLY_DERATE ECO_PARTITIONS
ECO_INPUTS = $(SDC_FILE) $(CONFIG) $(LATE_TCL) \
  $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/eco_route.tcl $(FLOW_DIR)/common/eco_route.sh \
  $(wildcard $(LEVEL_DIR)/eco_reroute_pins.txt) $(FLOW_DIR)/common/partition_ports.tcl \
  $(FLOW_DIR)/common/clock_leaves.tcl $(PROJECT_ROOT)/scripts/port_registers.tcl

$(BUILD)/.8_1_eco.sum: FORCE | $(BUILD)/$(ECO_SOURCE)
	$(call digest,$@,$(BUILD)/$(ECO_SOURCE) $(BUILD)/$(ECO_SPEF) $(ECO_INPUTS),$(ECO_VARIABLES))

$(BUILD)/8_1_eco.odb $(BUILD)/8_1_eco.spef &: $(BUILD)/.8_1_eco.sum
	$(OPENROAD) -log $(BUILD)/logs/8_1_eco.log $(FLOW_DIR)/common/eco.tcl > $(BUILD)/logs/8_1_eco.out \
	  || { tail -20 $(BUILD)/logs/8_1_eco.out; exit 1; }
	if [ "$$(cat $(BUILD)/8_1_eco_changed.txt)" = 0 ]; then \
	  echo "no net to route again: the routed ECO keeps $(ECO_SOURCE)"; \
	  cp $(BUILD)/$(ECO_SOURCE) $(BUILD)/8_1_eco.odb && cp $(BUILD)/$(ECO_SPEF) $(BUILD)/8_1_eco.spef; \
	else \
	  cd $(PROJECT_ROOT) && $(STAGE_TIME) bash $(FLOW_DIR)/common/eco_route.sh \
	  && sed -n '/^setup/,$$p' $(BUILD)/reports/8_1_eco_summary.txt; \
	fi

# threshold swaps on the routed layout, which need no routing
export VT_ECO_MARGIN ?= 2
export VT_ECO_SLEW ?= 0

$(BUILD)/.8_2_vt.sum: FORCE | $(BUILD)/8_route.odb
	$(call digest,$@,$(BUILD)/8_route.odb $(BUILD)/8_route.spef $(SDC_FILE) $(CONFIG) $(LATE_TCL) \
	  $(FLOW_DIR)/common/vt_eco.tcl,VT_ECO_MARGIN VT_ECO_SLEW)

$(BUILD)/8_2_vt.odb: $(BUILD)/.8_2_vt.sum
	export VT_SOURCE=8_route VT_TARGET=8_2_vt; $(OPENROAD) -log $(BUILD)/logs/8_2_vt.log \
	  $(FLOW_DIR)/common/vt_eco.tcl > $(BUILD)/logs/8_2_vt.out || { tail -20 $(BUILD)/logs/8_2_vt.out; exit 1; }
	@sed -n '/^setup/,$$p' $(BUILD)/reports/8_2_vt_summary.txt

# the same swaps on the routed ECO's own extraction, for the few picoseconds that its new wires
# take or give
$(BUILD)/.8_4_eco_vt.sum: FORCE | $(BUILD)/8_1_eco.odb
	$(call digest,$@,$(BUILD)/8_1_eco.odb $(BUILD)/8_1_eco.spef $(SDC_FILE) $(CONFIG) $(LATE_TCL) \
	  $(FLOW_DIR)/common/vt_eco.tcl,VT_ECO_MARGIN VT_ECO_SLEW)

$(BUILD)/8_4_eco_vt.odb: $(BUILD)/.8_4_eco_vt.sum
	export VT_SOURCE=8_1_eco VT_TARGET=8_4_eco_vt; $(OPENROAD) -log $(BUILD)/logs/8_4_eco_vt.log \
	  $(FLOW_DIR)/common/vt_eco.tcl > $(BUILD)/logs/8_4_eco_vt.out || { tail -20 $(BUILD)/logs/8_4_eco_vt.out; exit 1; }
	@sed -n '/^setup/,$$p' $(BUILD)/reports/8_4_eco_vt_summary.txt

# the routed ECO again, on the first round's layout after its threshold swaps and on the first
# round's own extraction, in a folder of its own under the first round's file names, with no leaf
# moved or split: the first round's hold repair timed its new clock nets without parasitics. a
# round with no net to route again keeps its source. the first round's extraction is copied, not
# linked, because this round writes its own under the same name.
export HOLD_ECO_DIR = $(BUILD)/8_5_hold
export HOLD_ROUND_MARGIN ?= $(ECO_HOLD_MARGIN)

$(BUILD)/.8_5_hold.sum: FORCE | $(BUILD)/8_4_eco_vt.odb
	$(call digest,$@,$(BUILD)/8_4_eco_vt.odb $(BUILD)/8_1_eco.spef $(ECO_INPUTS),$(ECO_VARIABLES) HOLD_ROUND_MARGIN)

$(BUILD)/8_5_hold.odb $(BUILD)/8_5_hold.spef &: $(BUILD)/.8_5_hold.sum
	rm -rf $(HOLD_ECO_DIR) && mkdir -p $(HOLD_ECO_DIR)/logs $(HOLD_ECO_DIR)/reports
	ln -s $(BUILD)/8_4_eco_vt.odb $(HOLD_ECO_DIR)/
	cp $(BUILD)/8_1_eco.spef $(HOLD_ECO_DIR)/
	export BUILD=$(HOLD_ECO_DIR) ECO_SOURCE=8_4_eco_vt.odb ECO_SPEF=8_1_eco.spef ECO_LEAF_REACH=0 \
	  ECO_SPLIT_REACH=0 ECO_PORT_BALANCE=0 ECO_HOLD_MARGIN=$(HOLD_ROUND_MARGIN); $(OPENROAD) -log $(HOLD_ECO_DIR)/logs/8_1_eco.log \
	  $(FLOW_DIR)/common/eco.tcl > $(HOLD_ECO_DIR)/logs/8_1_eco.out || { tail -20 $(HOLD_ECO_DIR)/logs/8_1_eco.out; exit 1; }
	if [ "$$(cat $(HOLD_ECO_DIR)/8_1_eco_changed.txt)" = 0 ]; then \
	  cp $(BUILD)/8_4_eco_vt.odb $(BUILD)/8_5_hold.odb && cp $(BUILD)/8_1_eco.spef $(BUILD)/8_5_hold.spef; \
	else \
	  cd $(PROJECT_ROOT) && BUILD=$(HOLD_ECO_DIR) $(STAGE_TIME) bash $(FLOW_DIR)/common/eco_route.sh \
	  && cp $(HOLD_ECO_DIR)/8_1_eco.odb $(BUILD)/8_5_hold.odb \
	  && cp $(HOLD_ECO_DIR)/8_1_eco.spef $(BUILD)/8_5_hold.spef \
	  && sed -n '/^setup/,$$p' $(HOLD_ECO_DIR)/reports/8_1_eco_summary.txt; \
	fi

# a second routed round on the routed ECO's own extraction (slew_eco.tcl): nets whose slew there
# comes within SLEW_ECO_MARGIN percent of the limit are buffered so that no wire of theirs is longer
# than SLEW_ECO_WIRE_LENGTH um. its detailed route is the first round's (eco_route.sh), run in a
# folder of its own under the first round's file names.
export SLEW_ECO_LIMIT ?= 320
export SLEW_ECO_MARGIN ?= 10
export SLEW_ECO_WIRE_LENGTH ?= 25
export SLEW_ECO_DIR = $(BUILD)/8_3_slew
SLEW_ECO_VARIABLES = SLEW_ECO_LIMIT SLEW_ECO_MARGIN SLEW_ECO_WIRE_LENGTH ECO_HOLD_MARGIN \
  HOLD_BUFFER_PERCENT

$(BUILD)/.8_3_slew.sum: FORCE | $(BUILD)/8_1_eco.odb
	$(call digest,$@,$(BUILD)/8_1_eco.odb $(BUILD)/8_1_eco.spef $(SDC_FILE) $(CONFIG) $(LATE_TCL) \
	  $(FLOW_DIR)/common/slew_eco.tcl $(FLOW_DIR)/common/eco_route.tcl $(FLOW_DIR)/common/eco_route.sh \
	  $(wildcard $(LEVEL_DIR)/eco_reroute_pins.txt),$(SLEW_ECO_VARIABLES))

$(BUILD)/8_3_slew.odb $(BUILD)/8_3_slew.spef &: $(BUILD)/.8_3_slew.sum
	rm -rf $(SLEW_ECO_DIR) && mkdir -p $(SLEW_ECO_DIR)/logs $(SLEW_ECO_DIR)/reports
	$(OPENROAD) -log $(BUILD)/logs/8_3_slew.log $(FLOW_DIR)/common/slew_eco.tcl > $(BUILD)/logs/8_3_slew.out \
	  || { tail -20 $(BUILD)/logs/8_3_slew.out; exit 1; }
	if [ "$$(cat $(SLEW_ECO_DIR)/8_1_eco_changed.txt)" = 0 ]; then \
	  echo "no net to route again: the slew round keeps 8_1_eco.odb"; \
	  cp $(BUILD)/8_1_eco.odb $(BUILD)/8_3_slew.odb && cp $(BUILD)/8_1_eco.spef $(BUILD)/8_3_slew.spef; \
	else \
	  cd $(PROJECT_ROOT) && BUILD=$(SLEW_ECO_DIR) $(STAGE_TIME) bash $(FLOW_DIR)/common/eco_route.sh \
	  && cp $(SLEW_ECO_DIR)/8_1_eco.odb $(BUILD)/8_3_slew.odb \
	  && cp $(SLEW_ECO_DIR)/8_1_eco.spef $(BUILD)/8_3_slew.spef \
	  && sed -n '/^setup/,$$p' $(SLEW_ECO_DIR)/reports/8_1_eco_summary.txt; \
	fi

# fill, database, netlist and parasitics for sign-off and the views
# the final layout is the routed one with threshold swaps only, unless a level's FINAL_SOURCE
# names the ECO's database
export FINAL_SOURCE ?= 8_2_vt.odb

$(BUILD)/.9_final.sum: FORCE | $(BUILD)/$(FINAL_SOURCE)
	$(call digest,$@,$(BUILD)/$(FINAL_SOURCE) $(SDC_FILE) $(CONFIG) $(LATE_TCL) $(FLOW_DIR)/common/final.tcl,FINAL_SOURCE)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(BUILD)/.9_final.sum
	$(OPENROAD) -log $(BUILD)/logs/9_final.log $(FLOW_DIR)/common/final.tcl > $(BUILD)/logs/9_final.out \
	  || { tail -20 $(BUILD)/logs/9_final.out; exit 1; }
	@sed -n '/^setup/,$$p' $(BUILD)/reports/9_final_summary.txt

# layout, merged with the cells' and blocks' own layouts
# the kit's memories and the sensor have none, so their outlines stay empty
KLAYOUT_TECH = $(BUILD)/gds/klayout.lyt
GDS_INPUTS = $(GDS_FILES) $(ADDITIONAL_GDS)
export GDS_ALLOW_EMPTY = fake.*|pm_sensor

$(BUILD)/final.gds: $(BUILD)/final.def $(GDS_INPUTS)
	mkdir -p $(BUILD)/gds
	cp $(TECH_LEF) $(BUILD)/gds/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(KLAYOUT_TECH) --lef-files $(BUILD)/gds/klayout_tech.lef $(filter-out $(TECH_LEF),$(LEF_FILES)) \
	  --reference-dir $(BUILD) > $(BUILD)/logs/10_gds.log 2>&1
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD)/logs/10_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/10_gds.log; rm -f $@; exit 1; }

.PHONY: cts groute route eco slew vt eco_vt hold final gds
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_1_eco.odb
slew: $(BUILD)/8_3_slew.odb
vt: $(BUILD)/8_2_vt.odb
eco_vt: $(BUILD)/8_4_eco_vt.odb
hold: $(BUILD)/8_5_hold.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# timing views of the finished layout, one openroad session a corner
export ABSTRACT_SOURCE ?= $(BUILD)/final.odb
export ABSTRACT_SPEF ?= $(BUILD)/final.spef
export ABSTRACT_SDC = $(BUILD)/abstract.sdc

$(BUILD)/.abstract.sum: FORCE | $(ABSTRACT_SOURCE)
	$(call digest,$@,$(ABSTRACT_SOURCE) $(ABSTRACT_SPEF) $(SDC_FILE) $(CONFIG) $(COMMON_TCL) $(FLOW_DIR)/common/abstract.tcl $(FLOW_DIR)/common/view_derate.tcl \
	  $(FLOW_DIR)/common/partition_ports.tcl)

$(VIEW_FILES) &: $(BUILD)/.abstract.sum
	grep -v set_driving_cell $(SDC_FILE) > $(ABSTRACT_SDC)
	for corner in slow fast typical; do \
	  export ABSTRACT_CORNER=$$corner; $(OPENROAD) -log $(BUILD)/logs/abstract_$$corner.log \
	    $(FLOW_DIR)/common/abstract.tcl > $(BUILD)/logs/abstract_$$corner.out \
	    || { tail -20 $(BUILD)/logs/abstract_$$corner.out; exit 1; }; \
	done

# any script with this level's settings, for example to open a stage's database
.PHONY: tcl
tcl:
	$(OPENROAD) $(SCRIPT)
