`timescale 1ps / 100fs

module xreset_tb;
  import nsh_pkg::*;

  localparam realtime CORE_PERIOD = 689.6;
  localparam realtime BUF_PERIOD = 800.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUF_RESET_CYCLES = 8;
  localparam int ACTED_EDGES = 2;
  localparam int RUN_CYCLES = 60;
  localparam int WORDS = 4;

  logic                 core_clk = 1'b0;
  logic                 buf_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 buf_rst_n = 1'b0;
  logic [LANES-1:0]     hdr_valid = 'x;
  logic [LANES-1:0]     hdr_first = 'x;
  logic [LANES-1:0]     hdr_last = 'x;
  logic [TAG_BITS-1:0]  hdr_tag [LANES];
  logic [FLIT_BITS-1:0] hdr_data [LANES];
  logic [LANES-1:0]     hdr_ready;
  logic [LANES-1:0]     res_valid;
  logic                 pb_in_valid = 1'bx;
  logic [BUS_BITS-1:0]  pb_in_data = 'x;
  logic                 pb_out_valid;
  logic [PIPES-1:0]     pipe_valid;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(BUF_PERIOD / 2) buf_clk = ~buf_clk;

  nsh_classifier dut (
    .core_clk     (core_clk),
    .buf_clk      (buf_clk),
    .core_rst_n   (core_rst_n),
    .buf_rst_n    (buf_rst_n),
    .hdr0_valid   (hdr_valid[0]),
    .hdr0_first   (hdr_first[0]),
    .hdr0_last    (hdr_last[0]),
    .hdr0_tag     (hdr_tag[0]),
    .hdr0_data    (hdr_data[0]),
    .hdr0_ready   (hdr_ready[0]),
    .hdr1_valid   (hdr_valid[1]),
    .hdr1_first   (hdr_first[1]),
    .hdr1_last    (hdr_last[1]),
    .hdr1_tag     (hdr_tag[1]),
    .hdr1_data    (hdr_data[1]),
    .hdr1_ready   (hdr_ready[1]),
    .hdr2_valid   (hdr_valid[2]),
    .hdr2_first   (hdr_first[2]),
    .hdr2_last    (hdr_last[2]),
    .hdr2_tag     (hdr_tag[2]),
    .hdr2_data    (hdr_data[2]),
    .hdr2_ready   (hdr_ready[2]),
    .hdr3_valid   (hdr_valid[3]),
    .hdr3_first   (hdr_first[3]),
    .hdr3_last    (hdr_last[3]),
    .hdr3_tag     (hdr_tag[3]),
    .hdr3_data    (hdr_data[3]),
    .hdr3_ready   (hdr_ready[3]),
    .res0_valid   (res_valid[0]),
    .res0_hit     (),
    .res0_rule    (),
    .res0_action  (),
    .res0_tag     (),
    .res1_valid   (res_valid[1]),
    .res1_hit     (),
    .res1_rule    (),
    .res1_action  (),
    .res1_tag     (),
    .res2_valid   (res_valid[2]),
    .res2_hit     (),
    .res2_rule    (),
    .res2_action  (),
    .res2_tag     (),
    .res3_valid   (res_valid[3]),
    .res3_hit     (),
    .res3_rule    (),
    .res3_action  (),
    .res3_tag     (),
    .pb_in_valid  (pb_in_valid),
    .pb_in_data   (pb_in_data),
    .pb_out_valid (pb_out_valid),
    .pb_out_data  (),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // each pipe's result valid, at its ports
  assign pipe_valid = {dut.u_pipe7.res_valid, dut.u_pipe6.res_valid, dut.u_pipe5.res_valid,
                       dut.u_pipe4.res_valid, dut.u_pipe3.res_valid, dut.u_pipe2.res_valid,
                       dut.u_pipe1.res_valid, dut.u_pipe0.res_valid};

  // edges since power-up, both resets being low from time 0
  int core_edges = 0;
  int buf_edges = 0;
  int unknowns = 0;
  int results [LANES];
  int words = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge buf_clk) buf_edges <= buf_edges + 1;

  initial begin
    #(CORE_PERIOD * 400);
    $fatal(1, "time-out: the lanes never took their packets");
  end

  task automatic expect_known(string name, logic [PIPES-1:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (unknowns <= 40) begin
          $error("%s[%0d] is %b in core cycle %0d, bus cycle %0d", name, bit_index, value[bit_index], core_edges, buf_edges);
        end
      end
    end
  endtask

  // Ports are sampled mid-cycle. Lane outputs are 0 from the second core edge after the
  // reset falls, and every pipe has to be clear by the end of the minimum reset.
  always @(negedge core_clk) begin
    if (core_edges >= ACTED_EDGES) begin
      expect_known("hdr_ready", PIPES'(hdr_ready), LANES);
      expect_known("res_valid", PIPES'(res_valid), LANES);
    end
    if (core_edges >= CORE_RESET_CYCLES) begin
      expect_known("u_pipe.res_valid", pipe_valid, PIPES);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (res_valid[lane] === 1'b1) begin
        results[lane]++;
      end
    end
  end

  always @(negedge buf_clk) begin
    if (buf_edges >= ACTED_EDGES) begin
      expect_known("pb_out_valid", PIPES'(pb_out_valid), 1);
    end
    if (pb_out_valid === 1'b1) begin
      words++;
    end
  end

  // one single-flit data packet on each lane once it is ready
  task automatic send_packet(int lane);
    logic [FLIT_BITS-1:0] flit;
    flit = '0;
    flit[FLIT_BITS-1-8 -: 8] = 8'h02;
    flit[FLIT_BITS-1-16 -: 8] = 8'h01;
    flit[FLIT_BITS-1-32 -: 24] = 24'(lane + 1);
    @(negedge core_clk);
    hdr_valid[lane] = 1'b1;
    hdr_first[lane] = 1'b1;
    hdr_last[lane] = 1'b1;
    hdr_tag[lane] = 8'h10 + 8'(lane);
    hdr_data[lane] = flit;
    do begin
      @(posedge core_clk);
    end while (hdr_ready[lane] !== 1'b1);
    @(negedge core_clk);
    hdr_valid[lane] = 1'b0;
    hdr_first[lane] = 1'b0;
    hdr_last[lane] = 1'b0;
    hdr_tag[lane] = 'x;
    hdr_data[lane] = 'x;
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_tag[lane] = 'x;
      hdr_data[lane] = 'x;
      results[lane] = 0;
    end

    // Both resets for their minimum lengths, released off the edges. The senders' controls
    // are unknown until then, so that nothing taken in reset can outlast it.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
        hdr_valid = '0;
        hdr_first = '0;
        hdr_last = '0;
      end
      begin
        repeat (BUF_RESET_CYCLES) @(posedge buf_clk);
        #(BUF_PERIOD / 4);
        buf_rst_n = 1'b1;
        pb_in_valid = 1'b0;
      end
    join

    fork
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int index = lane;
        fork
          send_packet(index);
        join_none
      end
      begin
        @(negedge buf_clk);
        pb_in_valid = 1'b1;
        for (int word = 0; word < WORDS; word++) begin
          pb_in_data = {BUS_BITS / 32 {32'(word)}};
          @(negedge buf_clk);
        end
        pb_in_valid = 1'b0;
        pb_in_data = 'x;
      end
    join
    repeat (RUN_CYCLES) @(posedge core_clk);
    wait fork;

    for (int lane = 0; lane < LANES; lane++) begin
      if (results[lane] != 1) begin
        $error("lane %0d gave %0d results, expected 1", lane, results[lane]);
      end
    end
    if (words != WORDS) begin
      $error("bus gave %0d words, expected %0d", words, WORDS);
    end
    $display("xreset nsh_classifier: %0d unknown control bits after reset, results %0d %0d %0d %0d, bus words %0d",
             unknowns, results[0], results[1], results[2], results[3], words);
    $finish;
  end

endmodule

module xreset_pipe_tb;
  import nsh_pkg::*;

  localparam realtime CORE_PERIOD = 689.6;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 40;

  logic                   core_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'bx;
  logic                   in_token = 1'bx;
  logic                   in_respond = 1'bx;
  logic                   in_first = 1'bx;
  logic                   in_last = 1'bx;
  logic [1:0]             in_lane = 'x;
  logic [TAG_BITS-1:0]    in_tag = 'x;
  logic [FLIT_BITS-1:0]   in_data = 'x;
  logic                   res_valid;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  nsh_pipe dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_token   (in_token),
    .in_respond (in_respond),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_lane    (in_lane),
    .in_tag     (in_tag),
    .in_data    (in_data),
    .res_valid  (res_valid),
    .res_lane   (),
    .res_hit    (),
    .res_rule   (),
    .res_action (),
    .res_tag    (),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  int core_edges = 0;
  int unknowns = 0;
  int results = 0;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  // the pipe has to be clear by the end of the minimum reset
  always @(negedge core_clk) begin
    if (core_edges >= RESET_CYCLES && $isunknown(res_valid)) begin
      unknowns++;
      if (unknowns <= 40) begin
        $error("res_valid is %b in core cycle %0d", res_valid, core_edges);
      end
    end
    if (res_valid === 1'b1) begin
      results++;
    end
  end

  initial begin
    // controls unknown until the release
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_token = 1'b0;
    in_respond = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;

    // one single-flit data packet
    repeat (2) @(negedge core_clk);
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last = 1'b1;
    in_lane = 2'd1;
    in_tag = 8'h21;
    in_data = '0;
    in_data[FLIT_BITS-1-8 -: 8] = 8'h02;
    in_data[FLIT_BITS-1-16 -: 8] = 8'h01;
    @(negedge core_clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_lane = 'x;
    in_tag = 'x;
    in_data = 'x;

    repeat (RUN_CYCLES) @(posedge core_clk);
    if (results != 1) begin
      $error("the pipe gave %0d results, expected 1", results);
    end
    $display("xreset nsh_pipe: %0d unknown res_valid cycles after reset, results %0d", unknowns, results);
    $finish;
  end

endmodule
