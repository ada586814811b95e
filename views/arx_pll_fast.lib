library (arx_pll_fast_1p32V_m40C) {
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
  nom_temperature : -40;
  nom_voltage : 1.32;
  voltage_map (VDDA, 1.32);
  voltage_map (VSSA, 0);
  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;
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
          values ("0.1306, 0.1452, 0.1553, 0.1720, 0.2000, 0.2467, 0.3246");
        }
        rise_transition (arx_pll_drive) {
          values ("0.0388, 0.0567, 0.0692, 0.0898, 0.1243, 0.1818, 0.2777");
        }
        cell_fall (arx_pll_drive) {
          values ("0.1241, 0.1379, 0.1475, 0.1634, 0.1900, 0.2344, 0.3084");
        }
        fall_transition (arx_pll_drive) {
          values ("0.0369, 0.0539, 0.0657, 0.0853, 0.1181, 0.1727, 0.2638");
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
          values ("0.1303, 0.1376, 0.1426, 0.1510, 0.1650, 0.1884, 0.2273");
        }
        rise_transition (arx_pll_drive) {
          values ("0.0384, 0.0473, 0.0536, 0.0639, 0.0811, 0.1099, 0.1578");
        }
        cell_fall (arx_pll_drive) {
          values ("0.1238, 0.1307, 0.1355, 0.1435, 0.1568, 0.1790, 0.2159");
        }
        fall_transition (arx_pll_drive) {
          values ("0.0365, 0.0450, 0.0509, 0.0607, 0.0771, 0.1044, 0.1500");
        }
      }
    }
  }
}
