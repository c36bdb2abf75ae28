module nsh_result_stage
  import nsh_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   res_valid,
  input  logic [1:0]             res_lane,
  input  logic                   res_hit,
  input  logic [RULE_BITS-1:0]   res_rule,
  input  logic [ACTION_BITS-1:0] res_action,
  input  logic [TAG_BITS-1:0]    res_tag,

  output logic [LANES-1:0]       valid,
  output logic                   hit,
  output logic [RULE_BITS-1:0]   rule,
  output logic [ACTION_BITS-1:0] action,
  output logic [TAG_BITS-1:0]    tag
);

  // valid per lane, decoded ahead of the register to keep the merge select one gate deep
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (!reset_n) begin
        valid[n] <= 1'b0;
      end else begin
        valid[n] <= res_valid & (res_lane == 2'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    hit <= res_hit;
    rule <= res_rule;
    action <= res_action;
    tag <= res_tag;
  end

endmodule
