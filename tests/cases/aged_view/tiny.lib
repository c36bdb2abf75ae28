library (tiny_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2, 4");
  }
  cell (BUFx1_TINY) {
    area : 0.1;
    pin (A) {
      direction : input;
      capacitance : 0.5;
      max_transition : 320;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 46.08;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x3) {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ( \
            "10, 20.5, 0.218", \
            "7, -3.25, 33.8184" \
          );
        }
        rise_transition (delay_2x3) {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ( \
            "1.5e-03, 100, 0", \
            "5.93363e-08, 0.009, 0.227" \
          );
        }
        cell_fall (scalar) { values ("12.5"); }
        fall_transition (delay_2x3)
        {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ("0.5, 1, 2", "3, 4, 250")
        }
      }
      internal_power () {
        related_pin : "A";
        rise_power (delay_2x3) {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ( \
            "0.6, 0.7, 0.8", \
            "0.9, 1.0, 1.1" \
          );
        }
      }
    }
  }
  cell (DFF_TINY) {
    pin (D) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (delay_2x3) {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ( \
            "13.0625, 9.19343, 5.56543", \
            "-9.12105, -17.8139, -33.8184" \
          );
        }
      }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_fall (delay_2x3) {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ( \
            "+2.0, 4.00, 1000", \
            "0.0001, 12345.6789, 99.99" \
          );
        }
      }
    }
  }
}
