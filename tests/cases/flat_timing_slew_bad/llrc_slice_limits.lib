library (llrc_slice_limits) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("llrc_slice") {
    pin("ix_valid") {
      direction : input;
      max_transition : 5;
    }
    pin("ix_last") {
      direction : input;
      max_transition : 5;
    }
    pin("ix_kind") {
      direction : input;
      max_transition : 5;
    }
  }
}
