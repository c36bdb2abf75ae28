module nsh_config_decoder
  import nsh_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 reset_n,

  input  logic                 port_valid,
  input  logic                 port_first,
  input  logic                 port_reserved,
  input  logic                 port_last,
  input  logic [TAG_BITS-1:0]  port_tag,
  input  logic [FLIT_BITS-1:0] port_data,

  output logic                 write,
  output logic                 write_config,
  output logic                 write_first,
  output logic                 write_last,
  output logic [TAG_BITS-1:0]  write_tag,
  output logic [FLIT_BITS-1:0] write_data
);

  logic                 config_start;
  logic                 config_open_q;
  logic [FLIT_BITS-1:0] command_q;
  logic                 command_clk;

  assign config_start = port_valid & port_first & port_reserved;

  // a configuration packet becomes one entry at its last flit, carrying the first flit and the last tag
  assign write = port_valid & (config_open_q ? port_last : ~config_start | port_last);
  assign write_config = config_open_q | config_start;
  assign write_first = config_open_q | port_first;
  assign write_last = port_last;
  assign write_tag = port_tag;
  assign write_data = config_open_q ? command_q : port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_open_q <= 1'b0;
    end else if (port_valid) begin
      config_open_q <= (config_open_q | config_start) & ~port_last;
    end
  end

  // first flit of a longer configuration packet
  nsh_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (config_start & ~port_last),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_q <= port_data;
  end

endmodule
