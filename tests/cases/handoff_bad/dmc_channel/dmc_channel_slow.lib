/* The two-flop channel at the slow corner, cut off after its first pin opens. */
library (dmc_channel_slow) {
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

  cell (dmc_channel) {
    area : 400;
    pin (ctl_clk) {
      direction : input;
      clock : true;
      capacitance : 0.010;
