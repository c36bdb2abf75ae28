library (no_tables) {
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
  }
}
