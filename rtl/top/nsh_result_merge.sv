module nsh_result_merge
  import nsh_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic [PIPES-1:0][LANES-1:0]       pipe_valid,
  input  logic [PIPES-1:0]                  pipe_hit,
  input  logic [PIPES-1:0][RULE_BITS-1:0]   pipe_rule,
  input  logic [PIPES-1:0][ACTION_BITS-1:0] pipe_action,
  input  logic [PIPES-1:0][TAG_BITS-1:0]    pipe_tag,

  output logic [LANES-1:0]                  valid,
  output logic [LANES-1:0]                  hit,
  output logic [LANES-1:0][RULE_BITS-1:0]   rule,
  output logic [LANES-1:0][ACTION_BITS-1:0] action,
  output logic [LANES-1:0][TAG_BITS-1:0]    tag
);

  // at most one pipe holds a result for a lane in any cycle, so an or of the selected pipes is enough
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [PIPES-1:0]       select;
    logic                   hit_next;
    logic [RULE_BITS-1:0]   rule_next;
    logic [ACTION_BITS-1:0] action_next;
    logic [TAG_BITS-1:0]    tag_next;

    // Pipe p takes flits from lane p mod 4 alone, and tokens as lane 0, so lanes 1 to 3
    // merge only their own two pipes. The results then stay beside their lane's channel.
    for (genvar p = 0; p < PIPES; p++) begin : g_select
      if (n == 0 || p % LANES == n) begin : g_source
        assign select[p] = pipe_valid[p][n];
      end else begin : g_none
        assign select[p] = 1'b0;
      end
    end

    always_comb begin
      hit_next = 1'b0;
      rule_next = '0;
      action_next = '0;
      tag_next = '0;
      for (int p = 0; p < PIPES; p++) begin
        hit_next = hit_next | (select[p] & pipe_hit[p]);
        rule_next = rule_next | ({RULE_BITS{select[p]}} & pipe_rule[p]);
        action_next = action_next | ({ACTION_BITS{select[p]}} & pipe_action[p]);
        tag_next = tag_next | ({TAG_BITS{select[p]}} & pipe_tag[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[n] <= 1'b0;
      end else begin
        valid[n] <= |select;
      end
    end

    always_ff @(posedge clk) begin
      hit[n] <= hit_next;
      rule[n] <= rule_next;
      action[n] <= action_next;
      tag[n] <= tag_next;
    end
  end

endmodule
