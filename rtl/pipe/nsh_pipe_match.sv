module nsh_pipe_match
  import nsh_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          key_load,
  input  logic                          key_token,
  input  logic [7:0]                    key_row,
  input  logic [KEY_BITS-1:0]           fields,
  input  logic                          lookup,
  input  logic                          config_read,
  input  logic                          config_write,
  input  logic [3:0]                    config_bank,
  input  logic [RULES-1:0]              write_data,
  output logic [3:0][RULES-1:0]         rows
);

  logic [KEY_BITS-1:0]              key;
  logic [KEY_BYTES-1:0][RULES-1:0]  bank_rows;
  logic                             row_lookup;
  logic                             row_read;
  logic [KEY_BYTES-1:0]             row_force;
  logic [3:0][RULES-1:0]            rows_now;

  // key register, or the row address of a configuration access
  nsh_pipe_gated_register #(
    .WIDTH (KEY_BITS)
  ) u_key (
    .clk     (clk),
    .load    (key_load),
    .scan_en (scan_en),
    .d       (key_token ? {KEY_BYTES{key_row}} : fields),
    .q       (key)
  );

  // key byte k addresses bank k
  for (genvar k = 0; k < KEY_BYTES; k++) begin : g_bank
    logic selected;

    assign selected = config_bank == 4'(k);

    nsh_sram_match u_sram (
      .clk   (clk),
      .read  (lookup || (config_read && selected)),
      .write (config_write && selected),
      .addr  (key[8*k +: 8]),
      .wdata (write_data),
      .rdata (bank_rows[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_lookup <= 1'b0;
      row_read <= 1'b0;
    end else begin
      row_lookup <= lookup;
      row_read <= config_read;
    end
  end

  // a configuration read passes its own bank alone through the and
  always_ff @(posedge clk) begin
    if (config_read) begin
      for (int k = 0; k < KEY_BYTES; k++) begin
        row_force[k] <= config_bank != 4'(k);
      end
    end else if (lookup) begin
      row_force <= '0;
    end
  end

  // first and level, four banks to a channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    always_comb begin
      rows_now[c] = '1;
      for (int i = 4 * c; i < 4 * c + 4; i++) begin
        rows_now[c] = rows_now[c] & (bank_rows[i] | {RULES{row_force[i]}});
      end
    end
  end

  nsh_pipe_gated_register #(
    .WIDTH (4 * RULES)
  ) u_rows (
    .clk     (clk),
    .load    (row_lookup || row_read),
    .scan_en (scan_en),
    .d       (rows_now),
    .q       (rows)
  );

endmodule
