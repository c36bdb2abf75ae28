library (bad_row) {
  cell (BUFx1_TINY) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_2x3) {
          index_1 ("5, 10");
          index_2 ("1, 2, 4");
          values ( \
            "10, 20.5, 0.218", \
            "7, 3.25.1, 33.8184" \
          );
        }
      }
    }
  }
}
