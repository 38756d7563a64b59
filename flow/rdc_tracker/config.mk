export PLATFORM = asap7
export DESIGN_NAME = rdc_tracker

RTL = $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL)/rdc_pkg.sv $(RTL)/rdc_rf_64x64.sv $(RTL)/rdc_rf_32x46.sv \
  $(sort $(wildcard $(RTL)/rdc_tracker*.sv $(RTL)/rdc_trk_*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rdc_tracker.sdc

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_LIBS_SLOW = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export MACRO_LIBS_FAST = $(MACRO_LIBS_SLOW)
export MACRO_LIBS_TYPICAL = $(MACRO_LIBS_SLOW)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS_SLOW)

# floorplan
export CORE_HEIGHT = 173.88
export CORE_UTILIZATION = 45
export MACRO_HALO = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PDN_TCL = $(FLOW_DIR)/common/partition_pdn.tcl
export SUPPLY_NETS = VDD VSS

# placement
export PLACE_DENSITY = 0.62

# scan chains by clock port, counts from the package
export SCAN_CHAINS = clk:TRACKER_SCAN_CHAINS
