module nsh_pipe_double
  import nsh_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          present,
  input  logic [SLOTS-1:0][SLOTS-1:0]   land,
  input  logic [SLOTS-1:0][5:0]         exit_slot,
  input  logic [SLOTS-1:0][SLOTS-1:0]   reach,
  output logic [SLOTS-1:0][SLOTS-1:0]   land_far,
  output logic [SLOTS-1:0][5:0]         exit_far,
  output logic [SLOTS-1:0][SLOTS-1:0]   reach_far
);

  localparam int HOPS = $clog2(SLOTS) - 2;

  logic [HOPS:0][SLOTS-1:0][SLOTS-1:0]  land_level;
  logic [HOPS:0][SLOTS-1:0][5:0]        exit_level;
  logic [HOPS:0][SLOTS-1:0][SLOTS-1:0]  reach_level;

  // slot s never lands on or reaches a slot before it
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign land_level[0][s] = land[s] & ~((SLOTS'(2) << s) - 1'b1);
    assign exit_level[0][s] = exit_slot[s];
    assign reach_level[0][s] = reach[s] & ~((SLOTS'(1) << s) - 1'b1);
  end

  for (genvar k = 0; k < HOPS; k++) begin : g_hop
    nsh_pipe_hop u_hop (
      .near_land  (land_level[k]),
      .near_exit  (exit_level[k]),
      .near_reach (reach_level[k]),
      .far_land   (land_level[k+1]),
      .far_exit   (exit_level[k+1]),
      .far_reach  (reach_level[k+1])
    );
  end

  nsh_pipe_gated_register #(
    .WIDTH (2 * SLOTS * SLOTS + 6 * SLOTS)
  ) u_far (
    .clk     (clk),
    .load    (present),
    .scan_en (scan_en),
    .d       ({land_level[HOPS], exit_level[HOPS], reach_level[HOPS]}),
    .q       ({land_far, exit_far, reach_far})
  );

endmodule
