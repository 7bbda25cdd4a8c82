library (newquay_bin_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  cell ("newquay_bin") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("prim_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("20.0"); }
        fall_constraint(scalar) { values("20.0"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("5.0"); }
        fall_constraint(scalar) { values("5.0"); }
      }
    }
    pin("irq") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("300.0"); }
        cell_fall(scalar) { values("300.0"); }
        rise_transition(scalar) { values("20.0"); }
        fall_transition(scalar) { values("20.0"); }
      }
    }
  }
}
