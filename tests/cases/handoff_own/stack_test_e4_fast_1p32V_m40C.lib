/* ============================================================================ */
/* stack_test_e4_fast_1p32V_m40C.lib  Fast view written at the slow corner */
/* ============================================================================ */

library (stack_test_e4_fast_1p32V_m40C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, pF);
  nom_voltage : 1.08;
  nom_temperature : 125;
  cell (stack_test_e4) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.02;
    }
    pin (a) {
      direction : input;
      capacitance : 0.005;
    }
    pin (y) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.5"); }
        cell_fall (scalar) { values ("1.5"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
