set stage_input $::env(BUILD)/2_floorplan.odb
source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SENS$} -power
add_global_connection -net VSS_SENS -inst_pattern {^u_sensor$} -pin_pattern {^VSS_SENS$} -ground
global_connect

# the sensor's supply is a domain of its own over the sensor and its keep-out, so that the
# core mesh stays off it and its own straps rise to the sensor's bumps.
set sensor [lindex [get_macros pm_sensor] 0]
set box [$sensor getBBox]
set margin [expr { round($::env(SENSOR_KEEPOUT) * [$block getDbUnitsPerMicron]) }]
set region [odb::dbRegion_create $block SENS]
odb::dbBox_create $region [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
  [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SENS -region SENS -power VDD_SENS -ground VSS_SENS

# core grid
# sign-off feeds each partition's power at one point near its centre, so the grid over the
# partitions is dense. M6 stays narrow because the top's long nets and clock run on it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.608 -spacing 0.128 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 0.4 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# the M6 straps drop onto their M5 supply pins. the core's M5 stripes stop short of the
# partitions by a halo narrower than the rows', so the first row beside a partition is fed
set halo $::env(PDN_PARTITION_HALO)
define_pdn_grid -name partitions -macro -cells {rdc_bank rdc_tracker} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M5 M6}

# sensor: its own straps from M6 to M9, down onto its M5 supply bars
define_pdn_grid -name sensor -voltage_domains SENS -pins M9
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sensor -layer M7 -width 0.608 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 0.4 -pitch 7.2 -offset 1.0
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 0.4 -pitch 7.2 -offset 1.0
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name sensor_pins -macro -instances [$sensor getName] -voltage_domains SENS
add_pdn_connect -grid sensor_pins -layers {M5 M6}

pdngen

# the platform gives M8 and M9 no resistance, which stops the power-grid analysis. They take
# the extraction rules' resistance and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4703e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4703e-1

check_supplies $::env(SUPPLY_NETS) 1
write_db $::env(BUILD)/3_pdn.odb
