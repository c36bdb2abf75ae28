module nsh_pipe_action
  import nsh_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     lookup,
  input  logic                     hit,
  input  logic [RULE_BITS-1:0]     address,
  input  logic                     config_read,
  input  logic                     config_write,
  input  logic [ACTION_BITS-1:0]   write_data,
  input  logic                     result_lookup,
  input  logic                     result_token,
  input  logic                     result_done,
  input  logic                     result_read,
  input  logic [ACTION_BITS-1:0]   result_value,
  input  logic [1:0]               result_lane,
  input  logic [TAG_BITS-1:0]      result_tag,
  output logic                     res_valid,
  output logic [1:0]               res_lane,
  output logic                     res_hit,
  output logic [RULE_BITS-1:0]     res_rule,
  output logic [ACTION_BITS-1:0]   res_action,
  output logic [TAG_BITS-1:0]      res_tag
);

  logic [ACTION_BITS-1:0] action;
  logic                   action_hit;
  logic                   action_read;
  logic [RULE_BITS-1:0]   rule;
  logic                   present;
  logic [ACTION_BITS-1:0] action_now;

  // action memory, read only for a hit
  nsh_sram_action u_sram (
    .clk   (clk),
    .read  ((lookup && hit) || config_read),
    .write (config_write),
    .addr  (address),
    .wdata (write_data),
    .rdata (action)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_hit <= 1'b0;
      action_read <= 1'b0;
    end else begin
      action_hit <= lookup && hit;
      action_read <= config_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      rule <= address;
    end
  end

  // result
  assign present = result_lookup || result_token;

  always_comb begin
    action_now = '0;
    if (action_hit || action_read) begin
      action_now = action;
    end else if (result_token && result_read) begin
      action_now = result_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= present;
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      res_lane <= result_lane;
      res_tag <= result_tag;
      res_hit <= result_token ? result_done : action_hit;
      res_rule <= action_hit ? rule : '0;
    end
  end

  nsh_pipe_gated_register #(
    .WIDTH (ACTION_BITS)
  ) u_action (
    .clk     (clk),
    .load    (present),
    .scan_en (scan_en),
    .d       (action_now),
    .q       (res_action)
  );

endmodule
