/* AND2x2 described as an OR, for the fault grade's model comparison */
library (fault_grade_wrong_and) {
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A + B)";
    }
  }
}
