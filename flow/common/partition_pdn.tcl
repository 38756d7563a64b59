set stage_input $::env(BUILD)/2_floorplan.odb
source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 stripes, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories
# the core's M5 stripes run over them and drop onto their M4 supply bars
set halo $::env(MACRO_HALO)
set memories [lsort -unique [lmap inst [get_macros *] { [$inst getMaster] getName }]]
define_pdn_grid -name memories -macro -cells $memories -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

check_supplies $::env(SUPPLY_NETS) 1
write_db $::env(BUILD)/3_pdn.odb
