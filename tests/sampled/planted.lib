library (planted) {
  delay_model : table_lookup;
  time_unit : "1ps";
  cell (planted_macro) {
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (status) {
      direction : output;
    }
  }
}
