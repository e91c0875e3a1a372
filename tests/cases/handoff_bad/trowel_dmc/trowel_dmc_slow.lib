/* The small top at the slow corner. */
library (trowel_dmc_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell (trowel_dmc) {
    area : 400;
    pin (ctl_clk) {
      direction : input;
      clock : true;
      capacitance : 0.010;
      timing () {
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("1.20"); }
        cell_fall (scalar) { values ("1.20"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("1.25"); }
        cell_fall (scalar) { values ("1.25"); }
      }
    }
    pin (ctl_rst_n) {
      direction : input;
      capacitance : 0.005;
    }
    pin (req_valid) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : "ctl_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.10"); }
        fall_constraint (scalar) { values ("0.10"); }
      }
      timing () {
        related_pin : "ctl_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.05"); }
        fall_constraint (scalar) { values ("0.05"); }
      }
    }
    pin (rret_valid) {
      direction : output;
      timing () {
        related_pin : "ctl_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("0.90"); }
        cell_fall (scalar) { values ("0.90"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
  }
}
