`timescale 1ns / 1ps

module nsh_classifier_tb;

  import nsh_pkg::*;
  import nsh_model_pkg::*;
  import nsh_stimulus_pkg::*;
  import nsh_bench_pkg::*;

  // ports, with the resets driven by the bench class through the interface
  nsh_bench_if control ();
  logic core_clk = 1'b0;
  logic buf_clk = 1'b0;
  wire core_rst_n = control.core_rst_n;
  wire buf_rst_n = control.buf_rst_n;
  assign control.core_clk = core_clk;
  assign control.buf_clk = buf_clk;

  logic [LANES-1:0] hdr_valid = '0;
  logic [LANES-1:0] hdr_first = '0;
  logic [LANES-1:0] hdr_last = '0;
  logic [LANES*TAG_BITS-1:0] hdr_tag = '0;
  logic [LANES*FLIT_BITS-1:0] hdr_data = '0;
  wire [LANES-1:0] hdr_ready;

  wire [LANES-1:0] res_valid;
  wire [LANES-1:0] res_hit;
  wire [LANES*RULE_BITS-1:0] res_rule;
  wire [LANES*ACTION_BITS-1:0] res_action;
  wire [LANES*TAG_BITS-1:0] res_tag;

  logic pb_in_valid = 1'b0;
  logic [BUS_BITS-1:0] pb_in_data = '0;
  wire pb_out_valid;
  wire [BUS_BITS-1:0] pb_out_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  nsh_classifier dut (
    .core_clk     (core_clk),
    .buf_clk      (buf_clk),
    .core_rst_n   (core_rst_n),
    .buf_rst_n    (buf_rst_n),
    .hdr0_valid   (hdr_valid[0]),
    .hdr0_first   (hdr_first[0]),
    .hdr0_last    (hdr_last[0]),
    .hdr0_tag     (hdr_tag[0*TAG_BITS +: TAG_BITS]),
    .hdr0_data    (hdr_data[0*FLIT_BITS +: FLIT_BITS]),
    .hdr0_ready   (hdr_ready[0]),
    .hdr1_valid   (hdr_valid[1]),
    .hdr1_first   (hdr_first[1]),
    .hdr1_last    (hdr_last[1]),
    .hdr1_tag     (hdr_tag[1*TAG_BITS +: TAG_BITS]),
    .hdr1_data    (hdr_data[1*FLIT_BITS +: FLIT_BITS]),
    .hdr1_ready   (hdr_ready[1]),
    .hdr2_valid   (hdr_valid[2]),
    .hdr2_first   (hdr_first[2]),
    .hdr2_last    (hdr_last[2]),
    .hdr2_tag     (hdr_tag[2*TAG_BITS +: TAG_BITS]),
    .hdr2_data    (hdr_data[2*FLIT_BITS +: FLIT_BITS]),
    .hdr2_ready   (hdr_ready[2]),
    .hdr3_valid   (hdr_valid[3]),
    .hdr3_first   (hdr_first[3]),
    .hdr3_last    (hdr_last[3]),
    .hdr3_tag     (hdr_tag[3*TAG_BITS +: TAG_BITS]),
    .hdr3_data    (hdr_data[3*FLIT_BITS +: FLIT_BITS]),
    .hdr3_ready   (hdr_ready[3]),
    .res0_valid   (res_valid[0]),
    .res0_hit     (res_hit[0]),
    .res0_rule    (res_rule[0*RULE_BITS +: RULE_BITS]),
    .res0_action  (res_action[0*ACTION_BITS +: ACTION_BITS]),
    .res0_tag     (res_tag[0*TAG_BITS +: TAG_BITS]),
    .res1_valid   (res_valid[1]),
    .res1_hit     (res_hit[1]),
    .res1_rule    (res_rule[1*RULE_BITS +: RULE_BITS]),
    .res1_action  (res_action[1*ACTION_BITS +: ACTION_BITS]),
    .res1_tag     (res_tag[1*TAG_BITS +: TAG_BITS]),
    .res2_valid   (res_valid[2]),
    .res2_hit     (res_hit[2]),
    .res2_rule    (res_rule[2*RULE_BITS +: RULE_BITS]),
    .res2_action  (res_action[2*ACTION_BITS +: ACTION_BITS]),
    .res2_tag     (res_tag[2*TAG_BITS +: TAG_BITS]),
    .res3_valid   (res_valid[3]),
    .res3_hit     (res_hit[3]),
    .res3_rule    (res_rule[3*RULE_BITS +: RULE_BITS]),
    .res3_action  (res_action[3*ACTION_BITS +: ACTION_BITS]),
    .res3_tag     (res_tag[3*TAG_BITS +: TAG_BITS]),
    .pb_in_valid  (pb_in_valid),
    .pb_in_data   (pb_in_data),
    .pb_out_valid (pb_out_valid),
    .pb_out_data  (pb_out_data),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  nsh_bench bench;
  real buf_offset = 0.0;
  bit clocks_started = 1'b0;

  // clocks
  task automatic run_core_clock();
    longint half_cycles = 0;
    realtime next;
    forever begin
      half_cycles++;
      next = half_cycles * bench.core_period / 2.0;
      #(next - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_buf_clock();
    longint half_cycles = 0;
    realtime next;
    forever begin
      half_cycles++;
      next = buf_offset + half_cycles * bench.buf_period / 2.0;
      #(next - $realtime);
      buf_clk = ~buf_clk;
    end
  endtask

  always @(posedge core_clk) begin
    if (clocks_started) begin
      bench.core_edge(core_rst_n, hdr_ready, res_valid, res_hit, res_rule, res_action, res_tag);
      hdr_valid <= bench.drive_valid;
      hdr_first <= bench.drive_first;
      hdr_last <= bench.drive_last;
      hdr_tag <= bench.drive_tag;
      hdr_data <= bench.drive_data;
    end
  end

  always @(negedge core_clk) begin
    if (clocks_started) begin
      bench.top_up();
    end
  end

  always @(posedge buf_clk) begin
    if (clocks_started) begin
      bench.buf_edge(buf_rst_n, pb_out_valid, pb_out_data);
      pb_in_valid <= bench.bus_valid;
      pb_in_data <= bench.bus_data;
    end
  end

  initial begin
    string text;
    bench = new();
    bench.vif = control;
    if ($value$plusargs("test=%s", text)) begin
      bench.test_name = text;
    end
    void'($value$plusargs("seed=%d", bench.seed));
    bench.verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", bench.core_period));
    random_seed(bench.seed ^ bench.test_hash(bench.test_name));
    buf_offset = bench.buf_period * random_range(0, 999) / 1000.0;
    $display("test %s seed %0d core_clk %0.4f ns buf_clk %0.4f ns", bench.test_name, bench.seed, bench.core_period, bench.buf_period);
    clocks_started = 1'b1;
    fork
      run_core_clock();
      run_buf_clock();
    join_none
    bench.run_test();
    bench.finish_run();
  end

  // watchdog
  always @(posedge core_clk) begin
    if (clocks_started && bench.cycle > bench.watchdog_cycles) begin
      bench.fail($sformatf("watchdog: run still going after %0d cycles", bench.watchdog_cycles));
      bench.finish_run();
    end
  end

endmodule
