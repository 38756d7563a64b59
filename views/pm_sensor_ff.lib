library (pm_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  voltage_map (VDD_SENS, 0.77);
  voltage_map (VSS_SENS, 0);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  lu_table_template (delay_2x4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("1, 5, 20, 80");
  }
  lu_table_template (constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  type (cfg_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }
  type (temp_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  type (droop_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (pm_sensor) {
    area : 377.9136;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 400000;
    leakage_power () {
      value : 400000;
      related_pg_pin : VDD_SENS;
    }
    pg_pin (VDD_SENS) {
      voltage_name : VDD_SENS;
      pg_type : primary_power;
    }
    pg_pin (VSS_SENS) {
      voltage_name : VSS_SENS;
      pg_type : primary_ground;
    }
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1000, 1000", \
                  "1000, 1000");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1000, 1000", \
                  "1000, 1000");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", \
                  "300, 300");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", \
                  "300, 300");
        }
      }
    }
    bus (cfg) {
      bus_type : cfg_bus;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1000, 1000", \
                  "1000, 1000");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("1000, 1000", \
                  "1000, 1000");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", \
                  "300, 300");
        }
        fall_constraint (constraint_2x2) {
          index_1 ("5, 320");
          index_2 ("5, 320");
          values ("300, 300", \
                  "300, 300");
        }
      }
    }
    bus (temp_code) {
      bus_type : temp_bus;
      direction : output;
      max_capacitance : 80;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("1500, 1500, 1500, 1500", \
                  "1500, 1500, 1500, 1500");
        }
        rise_transition (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("9, 13, 26, 72", \
                  "9, 13, 26, 72");
        }
        cell_fall (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("1500, 1500, 1500, 1500", \
                  "1500, 1500, 1500, 1500");
        }
        fall_transition (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("9, 13, 26, 72", \
                  "9, 13, 26, 72");
        }
      }
    }
    bus (droop_code) {
      bus_type : droop_bus;
      direction : output;
      max_capacitance : 80;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("1500, 1500, 1500, 1500", \
                  "1500, 1500, 1500, 1500");
        }
        rise_transition (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("9, 13, 26, 72", \
                  "9, 13, 26, 72");
        }
        cell_fall (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("1500, 1500, 1500, 1500", \
                  "1500, 1500, 1500, 1500");
        }
        fall_transition (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("9, 13, 26, 72", \
                  "9, 13, 26, 72");
        }
      }
    }
    pin (code_valid) {
      direction : output;
      max_capacitance : 80;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("1500, 1500, 1500, 1500", \
                  "1500, 1500, 1500, 1500");
        }
        rise_transition (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("9, 13, 26, 72", \
                  "9, 13, 26, 72");
        }
        cell_fall (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("1500, 1500, 1500, 1500", \
                  "1500, 1500, 1500, 1500");
        }
        fall_transition (delay_2x4) {
          index_1 ("5, 320");
          index_2 ("1, 5, 20, 80");
          values ("9, 13, 26, 72", \
                  "9, 13, 26, 72");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 80;
      related_power_pin : VDD_SENS;
      related_ground_pin : VSS_SENS;
    }
  }
}
