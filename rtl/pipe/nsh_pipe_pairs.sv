module nsh_pipe_pairs
  import nsh_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          present,
  input  logic [SLOTS-1:0][23:0]        header,
  input  logic                          write,
  input  logic [2:0]                    index,
  input  logic [24:0]                   write_entry,
  output logic [24:0]                   entry,
  output logic [SLOTS-1:0][PAIRS-1:0]   match
);

  logic [PAIRS-1:0]        pair_valid;
  logic [PAIRS-1:0][15:0]  pair_class;
  logic [PAIRS-1:0][7:0]   pair_type;
  logic [SLOTS-1:0][PAIRS-1:0] match_now;

  // pair table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_class <= '0;
      pair_type <= '0;
    end else if (write) begin
      pair_valid[index] <= write_entry[24];
      pair_class[index] <= write_entry[23:8];
      pair_type[index] <= write_entry[7:0];
    end
  end

  assign entry = {pair_valid[index], pair_class[index], pair_type[index]};

  // class and type of every slot against every pair
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar j = 0; j < PAIRS; j++) begin : g_pair
      assign match_now[s][j] = pair_valid[j] && (header[s] == {pair_class[j], pair_type[j]});
    end
  end

  nsh_pipe_gated_register #(
    .WIDTH (SLOTS * PAIRS)
  ) u_match (
    .clk     (clk),
    .load    (present),
    .scan_en (scan_en),
    .d       (match_now),
    .q       (match)
  );

endmodule
