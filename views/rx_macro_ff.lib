/* Receive macro, fast corner (0.77 V, 0 C) */
library (rx_macro_ff) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  type (smp_data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 768;
    bit_from : 767;
    bit_to : 0;
    downto : true;
  }
  type (smp_valid_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (rx_macro) {
    area : 10800;
    is_macro_cell : true;

    /* The whole 80 mW draw is given as leakage on VDDA, so power and drop analysis see it at any activity */
    cell_leakage_power : 80000000000;
    leakage_power () {
      related_pg_pin : VDDA;
      value : 80000000000;
    }

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (refclk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }

    /* Equal rise and fall delays keep refclk's 50% duty cycle */
    pin (clk_out) {
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "refclk";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("20"); }
        cell_fall (scalar) { values ("20"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }

    bus (smp_data) {
      bus_type : smp_data_bus;
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "refclk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        /* Samples launch from refclk, because the timer ignores arcs that start at an output pin. The
           delays are clk_out's 20 ps plus 355 ps and 60 ps, and since every bit can rise or fall,
           setup takes the rise as the last change and hold takes the fall as the first. */
        cell_rise (scalar) { values ("375"); }
        cell_fall (scalar) { values ("80"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }

    bus (smp_valid) {
      bus_type : smp_valid_bus;
      direction : output;
      max_capacitance : 40;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
      timing () {
        related_pin : "refclk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("375"); }
        cell_fall (scalar) { values ("80"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
