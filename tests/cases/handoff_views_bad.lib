library (case_block_SS) {
  time_unit : "1ps";
  cell ("case_block") {
    area : 100.000;
    is_macro_cell : true;
    pin("data_in") {
      direction : input;
    }
    pin("data_out") {
      direction : output;
    }
  }
}
