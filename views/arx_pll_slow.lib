library (arx_pll_slow_1p08V_125C) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 30;
  slew_lower_threshold_pct_rise : 30;
  slew_upper_threshold_pct_fall : 70;
  slew_upper_threshold_pct_rise : 70;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  voltage_map (VDDA, 1.08);
  voltage_map (VSSA, 0);
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  default_max_transition : 1.0;
  lu_table_template (arx_pll_drive) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0010, 0.0234, 0.0390, 0.0648, 0.1080, 0.1800, 0.3000");
  }
  cell (arx_pll) {
    area : 32000;
    dont_touch : true;
    dont_use : true;
    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }
    pin (REF) {
      direction : input;
      clock : true;
      capacitance : 0.005;
      max_transition : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (EN) {
      direction : input;
      capacitance : 0.003;
      max_transition : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }
    pin (LOCK) {
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "EN";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (arx_pll_drive) {
          values ("0.2612, 0.2891, 0.3084, 0.3405, 0.3941, 0.4836, 0.6326");
        }
        rise_transition (arx_pll_drive) {
          values ("0.0715, 0.1058, 0.1297, 0.1691, 0.2352, 0.3454, 0.5290");
        }
        cell_fall (arx_pll_drive) {
          values ("0.2482, 0.2746, 0.2930, 0.3235, 0.3744, 0.4594, 0.6010");
        }
        fall_transition (arx_pll_drive) {
          values ("0.0680, 0.1005, 0.1232, 0.1607, 0.2235, 0.3281, 0.5026");
        }
      }
    }
    pin (CLK) {
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "REF";
        timing_sense : positive_unate;
        timing_type : combinational;
        cell_rise (arx_pll_drive) {
          values ("0.2606, 0.2745, 0.2842, 0.3002, 0.3271, 0.3718, 0.4463");
        }
        rise_transition (arx_pll_drive) {
          values ("0.0708, 0.0879, 0.0998, 0.1196, 0.1526, 0.2077, 0.2995");
        }
        cell_fall (arx_pll_drive) {
          values ("0.2476, 0.2608, 0.2700, 0.2852, 0.3107, 0.3532, 0.4240");
        }
        fall_transition (arx_pll_drive) {
          values ("0.0672, 0.0835, 0.0948, 0.1136, 0.1450, 0.1973, 0.2845");
        }
      }
    }
  }
}
