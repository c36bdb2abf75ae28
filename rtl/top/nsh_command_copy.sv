module nsh_command_copy
  import nsh_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 load,
  input  logic [TAG_BITS-1:0]  tag,
  input  logic [FLIT_BITS-1:0] data,

  output logic [TAG_BITS-1:0]  copy_tag,
  output logic [FLIT_BITS-1:0] copy_data
);

  logic copy_clk;

  nsh_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_tag <= tag;
    copy_data <= data;
  end

endmodule
