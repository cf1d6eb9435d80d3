/* ============================================================================
   bba_pll_ff.lib  Timing view of the PLL black box, FF corner
   ============================================================================
   Written from the specification's figures, not characterised. The same
   setup, hold, transition and power figures hold at every corner. clk_out
   and lock have no arc: the constraints create core_clk on clk_out, and lock
   is asynchronous. */

library (bba_pll_FF) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_PLL, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  type (bba_pll_mult) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (bba_pll_bw) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (bba_pll) {
    area : 1600;
    is_macro_cell : true;
    interface_timing : true;
    cell_leakage_power : 4000000000;
    pg_pin (VDD_PLL) {
      pg_type : primary_power;
      voltage_name : "VDD_PLL";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    /* 4 mW from VDD_PLL, taken as static */
    leakage_power () {
      value : 4000000000;
      related_pg_pin : VDD_PLL;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 25;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }

    /* settings, sampled on ref_clk */
    pin (pll_en) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }
    bus (pll_mult) {
      bus_type : bba_pll_mult;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }
    bus (pll_bw) {
      bus_type : bba_pll_bw;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50");
        }
        fall_constraint (scalar) {
          values ("50");
        }
      }
    }

    pin (clk_out) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
    pin (lock) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_PLL;
      related_ground_pin : VSS;
    }
  }
}
