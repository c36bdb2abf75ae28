module nsh_pipe_priority
  import nsh_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0][RULES-1:0]    rows,
  input  logic                     lookup,
  input  logic                     token,
  input  logic                     enable_write,
  input  logic [RULES-1:0]         write_data,
  input  logic                     read_rows,
  input  logic                     half,
  input  logic [RULE_BITS-1:0]     action_index,
  output logic [ACTION_BITS-1:0]   readback,
  output logic                     hit,
  output logic [RULE_BITS-1:0]     address
);

  localparam int GROUPS = RULES / 8;

  logic [RULES-1:0]          rule_enable;
  logic [RULES-1:0]          matching;
  logic [RULES-1:0]          candidates;
  logic [GROUPS-1:0]         group_any;
  logic [GROUPS-1:0][2:0]    group_lowest;
  logic [3:0]                group;
  logic [RULES-1:0]          selected_row;

  // rule enable register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_enable <= '0;
    end else if (enable_write) begin
      rule_enable <= write_data;
    end
  end

  // last and level
  assign matching = rows[0] & rows[1] & rows[2] & rows[3];
  assign candidates = matching & rule_enable;

  // lowest enabled rule, in groups of eight
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] bits;

    assign bits = candidates[8*g +: 8];
    assign group_any[g] = |bits;
    assign group_lowest[g][2] = ~|bits[3:0];
    assign group_lowest[g][1] = group_lowest[g][2] ? ~|bits[5:4] : ~|bits[1:0];
    assign group_lowest[g][0] = group_lowest[g][2] ? (group_lowest[g][1] ? ~bits[6] : ~bits[4]) : (group_lowest[g][1] ? ~bits[2] : ~bits[0]);
  end

  assign group[3] = ~|group_any[7:0];
  assign group[2] = group[3] ? ~|group_any[11:8] : ~|group_any[3:0];
  assign group[1] = group[3] ? (group[2] ? ~|group_any[13:12] : ~|group_any[9:8]) : (group[2] ? ~|group_any[5:4] : ~|group_any[1:0]);
  assign group[0] = ~group_any[{group[3:1], 1'b0}];

  // configuration read of a match row or of the rule enable register
  assign selected_row = read_rows ? matching : rule_enable;
  assign readback = half ? selected_row[RULES-1 -: ACTION_BITS] : selected_row[ACTION_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else if (lookup || token) begin
      hit <= lookup && (|group_any);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup || token) begin
      address <= token ? action_index : {group, group_lowest[group]};
    end
  end

endmodule
