library (hummock_slow) {
  comment : "";
  date : "Fri Dec 25 09:14:29 2026";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell ("hummock") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0045;
    }
  }
}
