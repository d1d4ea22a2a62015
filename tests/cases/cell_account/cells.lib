library (account_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  default_max_transition : 320;
  cell (BUFx4_ASAP7_75t_L) {
    pin (A) {
      direction : input;
      capacitance : 0.6;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 184.32;
      timing () {
        related_pin : "A";
        cell_rise (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "26, 31, 39, 54, 84, 143, 261", \
            "27, 32, 40, 55, 85, 144, 262", \
            "30, 35, 43, 58, 88, 147, 265", \
            "36, 41, 49, 64, 94, 153, 271", \
            "44, 49, 57, 73, 102, 161, 279", \
            "55, 60, 68, 84, 113, 172, 290", \
            "68, 73, 82, 98, 127, 186, 303" \
          );
        }
        rise_transition (delay_template_7x7_x1) {
          index_1 ("5, 10, 20, 40, 80, 160, 320");
          index_2 ("2.88, 5.76, 11.52, 23.04, 46.08, 92.16, 184.32");
          values ( \
            "17, 25, 41, 74, 140, 275, 546", \
            "17, 25, 41, 74, 140, 275, 546", \
            "17, 25, 41, 74, 140, 275, 546", \
            "18, 26, 41, 74, 140, 275, 546", \
            "20, 28, 43, 75, 141, 275, 546", \
            "24, 31, 46, 77, 142, 276, 546", \
            "30, 37, 52, 81, 146, 278, 547" \
          );
        }
      }
    }
  }
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
  }
}
