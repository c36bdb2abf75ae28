module nsh_dispatch_stage
  import nsh_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0,
  parameter logic [2:0] PIPE = 3'd0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset_n,

  input  logic                 lane_present,
  input  logic                 lane_first,
  input  logic                 lane_last,
  input  logic [TAG_BITS-1:0]  lane_tag,
  input  logic [FLIT_BITS-1:0] lane_data,
  input  logic [TAG_BITS-1:0]  command_tag,
  input  logic [FLIT_BITS-1:0] command_data,
  input  logic                 send,
  input  logic                 token,

  output logic                 in_valid,
  output logic                 in_token,
  output logic                 in_respond,
  output logic                 in_first,
  output logic                 in_last,
  output logic [1:0]           in_lane,
  output logic [TAG_BITS-1:0]  in_tag,
  output logic [FLIT_BITS-1:0] in_data
);

  logic load;
  logic respond;
  logic data_clk;

  assign load = send | token;

  // a read answers from the addressed pipe, a write from pipe 0
  assign respond = command_data[FLIT_BITS-65 -: 8] == OP_READ ? command_data[FLIT_BITS-78 -: 3] == PIPE : PIPE == 3'd0;

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_token <= 1'b0;
      in_respond <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_lane <= 2'd0;
    end else begin
      in_valid <= load;
      in_token <= token;
      in_respond <= token & respond;
      in_first <= send & lane_first;
      in_last <= send & lane_last;
      in_lane <= token ? 2'd0 : LANE;
    end
  end

  // flit or command; the lane is empty whenever a token goes
  nsh_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (lane_present) begin
      in_tag <= lane_tag;
      in_data <= lane_data;
    end else begin
      in_tag <= command_tag;
      in_data <= command_data;
    end
  end

endmodule
