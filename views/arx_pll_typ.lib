library (arx_pll_typ_1p20V_25C) {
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
  nom_temperature : 25;
  nom_voltage : 1.2;
  voltage_map (VDDA, 1.2);
  voltage_map (VSSA, 0);
  operating_conditions (typ_1p20V_25C) {
    process : 1;
    temperature : 25;
    voltage : 1.2;
  }
  default_operating_conditions : typ_1p20V_25C;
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
          values ("0.1809, 0.2000, 0.2134, 0.2354, 0.2724, 0.3340, 0.4367");
        }
        rise_transition (arx_pll_drive) {
          values ("0.0511, 0.0747, 0.0911, 0.1183, 0.1638, 0.2397, 0.3662");
        }
        cell_fall (arx_pll_drive) {
          values ("0.1718, 0.1900, 0.2027, 0.2237, 0.2588, 0.3173, 0.4148");
        }
        fall_transition (arx_pll_drive) {
          values ("0.0485, 0.0709, 0.0866, 0.1124, 0.1556, 0.2277, 0.3479");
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
          values ("0.1804, 0.1900, 0.1967, 0.2077, 0.2262, 0.2570, 0.3083");
        }
        rise_transition (arx_pll_drive) {
          values ("0.0505, 0.0623, 0.0706, 0.0841, 0.1069, 0.1449, 0.2081");
        }
        cell_fall (arx_pll_drive) {
          values ("0.1714, 0.1805, 0.1868, 0.1973, 0.2149, 0.2442, 0.2929");
        }
        fall_transition (arx_pll_drive) {
          values ("0.0480, 0.0592, 0.0670, 0.0799, 0.1016, 0.1376, 0.1977");
        }
      }
    }
  }
}
