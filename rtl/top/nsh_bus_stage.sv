module nsh_bus_stage
  import nsh_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset_n,

  input  logic                in_valid,
  input  logic [BUS_BITS-1:0] in_data,
  output logic                out_valid,
  output logic [BUS_BITS-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  nsh_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
