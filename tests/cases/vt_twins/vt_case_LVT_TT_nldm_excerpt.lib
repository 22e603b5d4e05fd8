/* Hand-written Liberty excerpt for the Vt twin check failing case */
library (vt_case_LVT_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);

  cell (INVx1_ASAP7_75t_L) {
    area : 0.04374
    pg_pin (VDD) { pg_type : primary_power; voltage_name : "VDD"; }
    pg_pin (VSS) { pg_type : primary_ground; voltage_name : "VSS"; }
    leakage_power () { value : 1.0; related_pg_pin : VDD; }
    pin (A) { direction : input; capacitance : 0.5; related_power_pin : VDD; related_ground_pin : VSS; }
    pin (Y) {
      direction : output;
      function : "!A";
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (scalar) { values ("10"); }
      }
    }
  }

  cell (OR2x2_ASAP7_75t_L) {
    area : 0.08748;
    pg_pin (VDD) { pg_type : primary_power; voltage_name : "VDD"; }
    pg_pin (VSS) { pg_type : primary_ground; voltage_name : "VSS"; }
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "(A + B)"; }
  }

  cell (NAND2xp33_ASAP7_75t_L) {
    area : 0.08748;
    pg_pin (VDD) { pg_type : primary_power; voltage_name : "VDD"; }
    pg_pin (VSS) { pg_type : primary_ground; voltage_name : "VSS"; }
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) { direction : output; function : "(!A + !B)"; }
  }

}
