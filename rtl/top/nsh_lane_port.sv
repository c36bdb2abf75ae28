module nsh_lane_port
  import nsh_pkg::*;
#(
  parameter bit CONFIG_LANE = 1'b0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 sync_reset_n,
  input  logic                 reset_n,
  input  logic                 release_lane,
  input  logic                 room,
  input  logic                 hold,
  input  logic                 config_hold,

  input  logic                 hdr_valid,
  input  logic                 hdr_first,
  input  logic                 hdr_last,
  input  logic [TAG_BITS-1:0]  hdr_tag,
  input  logic [FLIT_BITS-1:0] hdr_data,
  output logic                 hdr_ready,

  output logic                 port_valid,
  output logic                 port_first,
  output logic                 port_last,
  output logic [TAG_BITS-1:0]  port_tag,
  output logic [FLIT_BITS-1:0] port_data,
  output logic                 port_reserved,
  output logic                 port_ready,
  output logic                 config_last
);

  logic ready_q;
  logic open_q;
  logic accept;
  logic keep;
  logic open_next;
  logic pace_ok;
  logic ready_next;
  logic port_clk;

  // The synchroniser output closes the port on the second edge, before the distributed reset
  // arrives. The configuration hold closes the port between packets in the cycle after lane 0
  // takes a configuration packet's last flit.
  assign hdr_ready = ready_q & sync_reset_n & (open_q | ~config_hold);
  assign accept = hdr_valid & hdr_ready;

  // packet framing, flits before a first flit are dropped
  assign keep = open_q | hdr_first;
  assign open_next = accept ? keep & ~hdr_last : open_q;

  // flit pacing below 16 slots
  if (FLIT_PERIOD > 1) begin : g_pace
    logic [1:0] pace_q;
    logic [1:0] pace_next;

    always_comb begin
      if (accept && !hdr_last) begin
        pace_next = 2'(FLIT_PERIOD - 1);
      end else if (pace_q != 2'd0) begin
        pace_next = pace_q - 2'd1;
      end else begin
        pace_next = 2'd0;
      end
    end

    assign pace_ok = pace_next == 2'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pace_q <= 2'd0;
      end else begin
        pace_q <= pace_next;
      end
    end
  end else begin : g_no_pace
    assign pace_ok = 1'b1;
  end

  // ready, held low between packets while a token waits
  assign ready_next = release_lane & room & pace_ok & (~(hold | config_hold) | open_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      open_q <= open_next;
      port_valid <= accept & keep;
    end
  end

  // port register
  nsh_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_first <= ~open_q;
    port_last <= hdr_last;
    port_tag <= hdr_tag;
    port_data <= hdr_data;
  end

  // configuration path identifier, compared ahead of the port register
  if (CONFIG_LANE) begin : g_config
    logic reserved;
    logic config_open_q;
    logic config_packet;

    assign reserved = hdr_data[FLIT_BITS-33 -: 24] == CONFIG_SPI;

    always_ff @(posedge port_clk) begin
      port_reserved <= reserved;
    end

    // a command waits from the cycle after its last flit is taken
    assign config_packet = open_q ? config_open_q : hdr_first & reserved;
    assign config_last = accept & hdr_last & config_packet;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        config_open_q <= 1'b0;
      end else if (accept) begin
        config_open_q <= config_packet & ~hdr_last;
      end
    end
  end else begin : g_data
    assign port_reserved = 1'b0;
    assign config_last = 1'b0;
  end

  assign port_ready = ready_q;

endmodule
