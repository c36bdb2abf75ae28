module nsh_reset_tree
  import nsh_pkg::*;
(
  input  logic             clk,
  input  logic             sync_reset_n,

  output logic [PIPES-1:0] pipe_reset_n,
  output logic             port_reset_n,
  output logic             spine_reset_n,
  output logic             lanes_released
);

  localparam int RELEASE_DELAY = 4;

  logic                     root_q;
  logic [PIPES-1:0]         pipe_q;
  logic                     port_q;
  logic                     spine_q;
  logic [RELEASE_DELAY-1:0] release_q;

  // every pipe and every part of the top logic is two registers from the synchroniser. The copies are
  // kept apart, one beside each pipe, one for the lane ports and one for the spine.
  always_ff @(posedge clk) begin
    root_q <= sync_reset_n;
    pipe_q <= {PIPES{root_q}};
    port_q <= root_q;
    spine_q <= root_q;
  end

  // lanes open a few cycles after the pipes leave reset
  always_ff @(posedge clk) begin
    if (!spine_q) begin
      release_q <= '0;
    end else begin
      release_q <= {release_q[RELEASE_DELAY-2:0], 1'b1};
    end
  end

  assign pipe_reset_n = pipe_q;
  assign port_reset_n = port_q;
  assign spine_reset_n = spine_q;
  assign lanes_released = release_q[RELEASE_DELAY-1];

endmodule
