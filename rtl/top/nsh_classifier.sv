module nsh_classifier
  import nsh_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         buf_clk,
  input  logic                         core_rst_n,
  input  logic                         buf_rst_n,

  input  logic                         hdr0_valid,
  input  logic                         hdr0_first,
  input  logic                         hdr0_last,
  input  logic [TAG_BITS-1:0]          hdr0_tag,
  input  logic [FLIT_BITS-1:0]         hdr0_data,
  output logic                         hdr0_ready,

  input  logic                         hdr1_valid,
  input  logic                         hdr1_first,
  input  logic                         hdr1_last,
  input  logic [TAG_BITS-1:0]          hdr1_tag,
  input  logic [FLIT_BITS-1:0]         hdr1_data,
  output logic                         hdr1_ready,

  input  logic                         hdr2_valid,
  input  logic                         hdr2_first,
  input  logic                         hdr2_last,
  input  logic [TAG_BITS-1:0]          hdr2_tag,
  input  logic [FLIT_BITS-1:0]         hdr2_data,
  output logic                         hdr2_ready,

  input  logic                         hdr3_valid,
  input  logic                         hdr3_first,
  input  logic                         hdr3_last,
  input  logic [TAG_BITS-1:0]          hdr3_tag,
  input  logic [FLIT_BITS-1:0]         hdr3_data,
  output logic                         hdr3_ready,

  output logic                         res0_valid,
  output logic                         res0_hit,
  output logic [RULE_BITS-1:0]         res0_rule,
  output logic [ACTION_BITS-1:0]       res0_action,
  output logic [TAG_BITS-1:0]          res0_tag,

  output logic                         res1_valid,
  output logic                         res1_hit,
  output logic [RULE_BITS-1:0]         res1_rule,
  output logic [ACTION_BITS-1:0]       res1_action,
  output logic [TAG_BITS-1:0]          res1_tag,

  output logic                         res2_valid,
  output logic                         res2_hit,
  output logic [RULE_BITS-1:0]         res2_rule,
  output logic [ACTION_BITS-1:0]       res2_action,
  output logic [TAG_BITS-1:0]          res2_tag,

  output logic                         res3_valid,
  output logic                         res3_hit,
  output logic [RULE_BITS-1:0]         res3_rule,
  output logic [ACTION_BITS-1:0]       res3_action,
  output logic [TAG_BITS-1:0]          res3_tag,

  input  logic                         pb_in_valid,
  input  logic [BUS_BITS-1:0]          pb_in_data,
  output logic                         pb_out_valid,
  output logic [BUS_BITS-1:0]          pb_out_data,

  input  logic                         scan_mode,
  input  logic                         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int ENTRY_BITS = FLIT_BITS + TAG_BITS + 2;

  logic                              core_reset_n;
  logic [1:0]                        lane_reset_n;
  logic [1:0]                        result_reset_n;
  logic                              bus_reset_n;
  logic                              bus_port_reset_n;
  logic [PIPES-1:0]                  pipe_reset_n;
  logic                              port_reset_n;
  logic                              spine_reset_n;
  logic                              lanes_released;

  logic [LANES-1:0]                  hdr_valid;
  logic [LANES-1:0]                  hdr_first;
  logic [LANES-1:0]                  hdr_last;
  logic [LANES-1:0][TAG_BITS-1:0]    hdr_tag;
  logic [LANES-1:0][FLIT_BITS-1:0]   hdr_data;
  logic [LANES-1:0]                  hdr_ready;

  logic [LANES-1:0]                  port_valid;
  logic [LANES-1:0]                  port_first;
  logic [LANES-1:0]                  port_last;
  logic [LANES-1:0][TAG_BITS-1:0]    port_tag;
  logic [LANES-1:0][FLIT_BITS-1:0]   port_data;
  logic [LANES-1:0]                  port_ready;
  logic [LANES-1:0]                  room;
  logic                              port_reserved;
  logic                              hold;
  logic                              config_last;
  logic                              config_hold;

  logic                              write0;
  logic                              write0_config;
  logic                              write0_first;
  logic                              write0_last;
  logic [TAG_BITS-1:0]               write0_tag;
  logic [FLIT_BITS-1:0]              write0_data;

  logic [LANES-1:0]                  head_valid;
  logic [LANES-1:0][1:0]             head_present;
  logic [LANES-1:0]                  head_first;
  logic [LANES-1:0]                  head_last;
  logic [LANES-1:0][TAG_BITS-1:0]    head_tag;
  logic [LANES-1:0][FLIT_BITS-1:0]   head_data;
  logic                              head_config;

  logic [PIPES-1:0]                  send;
  logic [LANES-1:0]                  pop;
  logic [LANES-1:0]                  pop_counted;
  logic [LANES-1:0]                  column_token;
  logic [TAG_BITS-1:0]               east_tag;
  logic [FLIT_BITS-1:0]              east_data;

  logic [PIPES-1:0]                  in_valid;
  logic [PIPES-1:0]                  in_token;
  logic [PIPES-1:0]                  in_respond;
  logic [PIPES-1:0]                  in_first;
  logic [PIPES-1:0]                  in_last;
  logic [PIPES-1:0][1:0]             in_lane;
  logic [PIPES-1:0][TAG_BITS-1:0]    in_tag;
  logic [PIPES-1:0][FLIT_BITS-1:0]   in_data;

  logic [PIPES-1:0]                  res_valid;
  logic [PIPES-1:0][1:0]             res_lane;
  logic [PIPES-1:0]                  res_hit;
  logic [PIPES-1:0][RULE_BITS-1:0]   res_rule;
  logic [PIPES-1:0][ACTION_BITS-1:0] res_action;
  logic [PIPES-1:0][TAG_BITS-1:0]    res_tag;

  logic [PIPES-1:0][LANES-1:0]       result_valid;
  logic [PIPES-1:0]                  result_hit;
  logic [PIPES-1:0][RULE_BITS-1:0]   result_rule;
  logic [PIPES-1:0][ACTION_BITS-1:0] result_action;
  logic [PIPES-1:0][TAG_BITS-1:0]    result_tag;

  logic [LANES-1:0]                  merge_valid;
  logic [LANES-1:0]                  merge_hit;
  logic [LANES-1:0][RULE_BITS-1:0]   merge_rule;
  logic [LANES-1:0][ACTION_BITS-1:0] merge_action;
  logic [LANES-1:0][TAG_BITS-1:0]    merge_tag;

  logic                              bus_valid;
  logic [BUS_BITS-1:0]               bus_data;
  logic                              bus_out_valid;

  // resets
  // the port gates take their own synchronisers, placed at the ports, so that no reset net crosses the die
  // into a port path; a one-cycle difference between synchronisers is covered by the release delays
  nsh_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // one lane and one result synchroniser for each lane channel: west for lanes 0 and 1, east for 2 and 3
  nsh_reset_sync u_lane_reset_sync_west (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (lane_reset_n[0])
  );

  nsh_reset_sync u_lane_reset_sync_east (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (lane_reset_n[1])
  );

  nsh_reset_sync u_result_reset_sync_west (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (result_reset_n[0])
  );

  nsh_reset_sync u_result_reset_sync_east (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (result_reset_n[1])
  );

  nsh_reset_sync u_bus_reset_sync (
    .clk       (buf_clk),
    .rst_n_in  (buf_rst_n),
    .rst_n_out (bus_reset_n)
  );

  nsh_reset_sync u_bus_port_reset_sync (
    .clk       (buf_clk),
    .rst_n_in  (buf_rst_n),
    .rst_n_out (bus_port_reset_n)
  );

  nsh_reset_tree u_reset_tree (
    .clk            (core_clk),
    .sync_reset_n   (core_reset_n),
    .pipe_reset_n   (pipe_reset_n),
    .port_reset_n   (port_reset_n),
    .spine_reset_n  (spine_reset_n),
    .lanes_released (lanes_released)
  );

  // lane ports
  assign hdr_valid = {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign hdr_first = {hdr3_first, hdr2_first, hdr1_first, hdr0_first};
  assign hdr_last = {hdr3_last, hdr2_last, hdr1_last, hdr0_last};
  assign hdr_tag = {hdr3_tag, hdr2_tag, hdr1_tag, hdr0_tag};
  assign hdr_data = {hdr3_data, hdr2_data, hdr1_data, hdr0_data};

  assign hdr0_ready = hdr_ready[0];
  assign hdr1_ready = hdr_ready[1];
  assign hdr2_ready = hdr_ready[2];
  assign hdr3_ready = hdr_ready[3];

  nsh_lane_port #(
    .CONFIG_LANE (1'b1)
  ) u_port0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .sync_reset_n  (lane_reset_n[0]),
    .reset_n       (port_reset_n),
    .release_lane  (lanes_released),
    .room          (room[0]),
    .hold          (hold),
    .config_hold   (config_hold),
    .hdr_valid     (hdr_valid[0]),
    .hdr_first     (hdr_first[0]),
    .hdr_last      (hdr_last[0]),
    .hdr_tag       (hdr_tag[0]),
    .hdr_data      (hdr_data[0]),
    .hdr_ready     (hdr_ready[0]),
    .port_valid    (port_valid[0]),
    .port_first    (port_first[0]),
    .port_last     (port_last[0]),
    .port_tag      (port_tag[0]),
    .port_data     (port_data[0]),
    .port_reserved (port_reserved),
    .port_ready    (port_ready[0]),
    .config_last   (config_last)
  );

  nsh_lane_port #(
    .CONFIG_LANE (1'b0)
  ) u_port1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .sync_reset_n  (lane_reset_n[0]),
    .reset_n       (port_reset_n),
    .release_lane  (lanes_released),
    .room          (room[1]),
    .hold          (hold),
    .config_hold   (config_hold),
    .hdr_valid     (hdr_valid[1]),
    .hdr_first     (hdr_first[1]),
    .hdr_last      (hdr_last[1]),
    .hdr_tag       (hdr_tag[1]),
    .hdr_data      (hdr_data[1]),
    .hdr_ready     (hdr_ready[1]),
    .port_valid    (port_valid[1]),
    .port_first    (port_first[1]),
    .port_last     (port_last[1]),
    .port_tag      (port_tag[1]),
    .port_data     (port_data[1]),
    .port_reserved (),
    .port_ready    (port_ready[1]),
    .config_last   ()
  );

  nsh_lane_port #(
    .CONFIG_LANE (1'b0)
  ) u_port2 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .sync_reset_n  (lane_reset_n[1]),
    .reset_n       (port_reset_n),
    .release_lane  (lanes_released),
    .room          (room[2]),
    .hold          (hold),
    .config_hold   (config_hold),
    .hdr_valid     (hdr_valid[2]),
    .hdr_first     (hdr_first[2]),
    .hdr_last      (hdr_last[2]),
    .hdr_tag       (hdr_tag[2]),
    .hdr_data      (hdr_data[2]),
    .hdr_ready     (hdr_ready[2]),
    .port_valid    (port_valid[2]),
    .port_first    (port_first[2]),
    .port_last     (port_last[2]),
    .port_tag      (port_tag[2]),
    .port_data     (port_data[2]),
    .port_reserved (),
    .port_ready    (port_ready[2]),
    .config_last   ()
  );

  nsh_lane_port #(
    .CONFIG_LANE (1'b0)
  ) u_port3 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .sync_reset_n  (lane_reset_n[1]),
    .reset_n       (port_reset_n),
    .release_lane  (lanes_released),
    .room          (room[3]),
    .hold          (hold),
    .config_hold   (config_hold),
    .hdr_valid     (hdr_valid[3]),
    .hdr_first     (hdr_first[3]),
    .hdr_last      (hdr_last[3]),
    .hdr_tag       (hdr_tag[3]),
    .hdr_data      (hdr_data[3]),
    .hdr_ready     (hdr_ready[3]),
    .port_valid    (port_valid[3]),
    .port_first    (port_first[3]),
    .port_last     (port_last[3]),
    .port_tag      (port_tag[3]),
    .port_data     (port_data[3]),
    .port_reserved (),
    .port_ready    (port_ready[3]),
    .config_last   ()
  );

  // Every lane's ready falls in the cycle after lane 0 takes a configuration packet's last flit.
  // The hold is registered once, midway between the two lane channels, because lane 0's identifier
  // compare cannot reach the ready registers at channel C's foot within the cycle.
  always_ff @(posedge core_clk) begin
    if (!port_reset_n) begin
      config_hold <= 1'b0;
    end else begin
      config_hold <= config_last;
    end
  end

  // configuration decoder on lane 0
  nsh_config_decoder u_config (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .reset_n       (spine_reset_n),
    .port_valid    (port_valid[0]),
    .port_first    (port_first[0]),
    .port_reserved (port_reserved),
    .port_last     (port_last[0]),
    .port_tag      (port_tag[0]),
    .port_data     (port_data[0]),
    .write         (write0),
    .write_config  (write0_config),
    .write_first   (write0_first),
    .write_last    (write0_last),
    .write_tag     (write0_tag),
    .write_data    (write0_data)
  );

  // lane fifos
  nsh_lane_fifo #(
    .WIDTH (ENTRY_BITS + 1)
  ) u_fifo0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (spine_reset_n),
    .write        (write0),
    .write_entry  ({write0_config, write0_first, write0_last, write0_tag, write0_data}),
    .pop          (pop[0]),
    .pop_counted  (pop_counted[0]),
    .port_valid   (port_valid[0]),
    .port_ready   (port_ready[0]),
    .head_valid   (head_valid[0]),
    .head_present (head_present[0]),
    .head_entry   ({head_config, head_first[0], head_last[0], head_tag[0], head_data[0]}),
    .room         (room[0])
  );

  nsh_lane_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_fifo1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (spine_reset_n),
    .write        (port_valid[1]),
    .write_entry  ({port_first[1], port_last[1], port_tag[1], port_data[1]}),
    .pop          (pop[1]),
    .pop_counted  (pop_counted[1]),
    .port_valid   (port_valid[1]),
    .port_ready   (port_ready[1]),
    .head_valid   (head_valid[1]),
    .head_present (head_present[1]),
    .head_entry   ({head_first[1], head_last[1], head_tag[1], head_data[1]}),
    .room         (room[1])
  );

  nsh_lane_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_fifo2 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (spine_reset_n),
    .write        (port_valid[2]),
    .write_entry  ({port_first[2], port_last[2], port_tag[2], port_data[2]}),
    .pop          (pop[2]),
    .pop_counted  (pop_counted[2]),
    .port_valid   (port_valid[2]),
    .port_ready   (port_ready[2]),
    .head_valid   (head_valid[2]),
    .head_present (head_present[2]),
    .head_entry   ({head_first[2], head_last[2], head_tag[2], head_data[2]}),
    .room         (room[2])
  );

  nsh_lane_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_fifo3 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (spine_reset_n),
    .write        (port_valid[3]),
    .write_entry  ({port_first[3], port_last[3], port_tag[3], port_data[3]}),
    .pop          (pop[3]),
    .pop_counted  (pop_counted[3]),
    .port_valid   (port_valid[3]),
    .port_ready   (port_ready[3]),
    .head_valid   (head_valid[3]),
    .head_present (head_present[3]),
    .head_entry   ({head_first[3], head_last[3], head_tag[3], head_data[3]}),
    .room         (room[3])
  );

  // dispatcher
  nsh_dispatcher u_dispatcher (
    .clk            (core_clk),
    .reset_n        (spine_reset_n),
    .head_valid     (head_valid),
    .head_last      (head_last),
    .head_config    (head_config),
    .port_valid     (port_valid[LANES-1:1]),
    .config_written (write0 & write0_config),
    .send           (send),
    .pop            (pop),
    .pop_counted    (pop_counted),
    .column_token   (column_token),
    .hold           (hold)
  );

  // command for the pipes of columns 2 and 3, loaded while it waits at lane 0's head
  nsh_command_copy u_command_east (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .load      (head_valid[0] & head_config),
    .tag       (head_tag[0]),
    .data      (head_data[0]),
    .copy_tag  (east_tag),
    .copy_data (east_data)
  );

  // dispatch registers at the pipe inputs
  nsh_dispatch_stage #(
    .LANE (2'd0),
    .PIPE (3'd0)
  ) u_dispatch0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[0]),
    .lane_present (head_present[0][0]),
    .lane_first   (head_first[0]),
    .lane_last    (head_last[0]),
    .lane_tag     (head_tag[0]),
    .lane_data    (head_data[0]),
    .command_tag  (head_tag[0]),
    .command_data (head_data[0]),
    .send         (send[0]),
    .token        (column_token[0]),
    .in_valid     (in_valid[0]),
    .in_token     (in_token[0]),
    .in_respond   (in_respond[0]),
    .in_first     (in_first[0]),
    .in_last      (in_last[0]),
    .in_lane      (in_lane[0]),
    .in_tag       (in_tag[0]),
    .in_data      (in_data[0])
  );

  nsh_dispatch_stage #(
    .LANE (2'd1),
    .PIPE (3'd1)
  ) u_dispatch1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[1]),
    .lane_present (head_present[1][0]),
    .lane_first   (head_first[1]),
    .lane_last    (head_last[1]),
    .lane_tag     (head_tag[1]),
    .lane_data    (head_data[1]),
    .command_tag  (head_tag[0]),
    .command_data (head_data[0]),
    .send         (send[1]),
    .token        (column_token[1]),
    .in_valid     (in_valid[1]),
    .in_token     (in_token[1]),
    .in_respond   (in_respond[1]),
    .in_first     (in_first[1]),
    .in_last      (in_last[1]),
    .in_lane      (in_lane[1]),
    .in_tag       (in_tag[1]),
    .in_data      (in_data[1])
  );

  nsh_dispatch_stage #(
    .LANE (2'd2),
    .PIPE (3'd2)
  ) u_dispatch2 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[2]),
    .lane_present (head_present[2][0]),
    .lane_first   (head_first[2]),
    .lane_last    (head_last[2]),
    .lane_tag     (head_tag[2]),
    .lane_data    (head_data[2]),
    .command_tag  (east_tag),
    .command_data (east_data),
    .send         (send[2]),
    .token        (column_token[2]),
    .in_valid     (in_valid[2]),
    .in_token     (in_token[2]),
    .in_respond   (in_respond[2]),
    .in_first     (in_first[2]),
    .in_last      (in_last[2]),
    .in_lane      (in_lane[2]),
    .in_tag       (in_tag[2]),
    .in_data      (in_data[2])
  );

  nsh_dispatch_stage #(
    .LANE (2'd3),
    .PIPE (3'd3)
  ) u_dispatch3 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[3]),
    .lane_present (head_present[3][0]),
    .lane_first   (head_first[3]),
    .lane_last    (head_last[3]),
    .lane_tag     (head_tag[3]),
    .lane_data    (head_data[3]),
    .command_tag  (east_tag),
    .command_data (east_data),
    .send         (send[3]),
    .token        (column_token[3]),
    .in_valid     (in_valid[3]),
    .in_token     (in_token[3]),
    .in_respond   (in_respond[3]),
    .in_first     (in_first[3]),
    .in_last      (in_last[3]),
    .in_lane      (in_lane[3]),
    .in_tag       (in_tag[3]),
    .in_data      (in_data[3])
  );

  nsh_dispatch_stage #(
    .LANE (2'd0),
    .PIPE (3'd4)
  ) u_dispatch4 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[4]),
    .lane_present (head_present[0][1]),
    .lane_first   (head_first[0]),
    .lane_last    (head_last[0]),
    .lane_tag     (head_tag[0]),
    .lane_data    (head_data[0]),
    .command_tag  (head_tag[0]),
    .command_data (head_data[0]),
    .send         (send[4]),
    .token        (column_token[0]),
    .in_valid     (in_valid[4]),
    .in_token     (in_token[4]),
    .in_respond   (in_respond[4]),
    .in_first     (in_first[4]),
    .in_last      (in_last[4]),
    .in_lane      (in_lane[4]),
    .in_tag       (in_tag[4]),
    .in_data      (in_data[4])
  );

  nsh_dispatch_stage #(
    .LANE (2'd1),
    .PIPE (3'd5)
  ) u_dispatch5 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[5]),
    .lane_present (head_present[1][1]),
    .lane_first   (head_first[1]),
    .lane_last    (head_last[1]),
    .lane_tag     (head_tag[1]),
    .lane_data    (head_data[1]),
    .command_tag  (head_tag[0]),
    .command_data (head_data[0]),
    .send         (send[5]),
    .token        (column_token[1]),
    .in_valid     (in_valid[5]),
    .in_token     (in_token[5]),
    .in_respond   (in_respond[5]),
    .in_first     (in_first[5]),
    .in_last      (in_last[5]),
    .in_lane      (in_lane[5]),
    .in_tag       (in_tag[5]),
    .in_data      (in_data[5])
  );

  nsh_dispatch_stage #(
    .LANE (2'd2),
    .PIPE (3'd6)
  ) u_dispatch6 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[6]),
    .lane_present (head_present[2][1]),
    .lane_first   (head_first[2]),
    .lane_last    (head_last[2]),
    .lane_tag     (head_tag[2]),
    .lane_data    (head_data[2]),
    .command_tag  (east_tag),
    .command_data (east_data),
    .send         (send[6]),
    .token        (column_token[2]),
    .in_valid     (in_valid[6]),
    .in_token     (in_token[6]),
    .in_respond   (in_respond[6]),
    .in_first     (in_first[6]),
    .in_last      (in_last[6]),
    .in_lane      (in_lane[6]),
    .in_tag       (in_tag[6]),
    .in_data      (in_data[6])
  );

  nsh_dispatch_stage #(
    .LANE (2'd3),
    .PIPE (3'd7)
  ) u_dispatch7 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .reset_n      (pipe_reset_n[7]),
    .lane_present (head_present[3][1]),
    .lane_first   (head_first[3]),
    .lane_last    (head_last[3]),
    .lane_tag     (head_tag[3]),
    .lane_data    (head_data[3]),
    .command_tag  (east_tag),
    .command_data (east_data),
    .send         (send[7]),
    .token        (column_token[3]),
    .in_valid     (in_valid[7]),
    .in_token     (in_token[7]),
    .in_respond   (in_respond[7]),
    .in_first     (in_first[7]),
    .in_last      (in_last[7]),
    .in_lane      (in_lane[7]),
    .in_tag       (in_tag[7]),
    .in_data      (in_data[7])
  );

  // pipes; scan chains are stitched in layout
  nsh_pipe u_pipe0 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[0]),
    .in_valid   (in_valid[0]),
    .in_token   (in_token[0]),
    .in_respond (in_respond[0]),
    .in_first   (in_first[0]),
    .in_last    (in_last[0]),
    .in_lane    (in_lane[0]),
    .in_tag     (in_tag[0]),
    .in_data    (in_data[0]),
    .res_valid  (res_valid[0]),
    .res_lane   (res_lane[0]),
    .res_hit    (res_hit[0]),
    .res_rule   (res_rule[0]),
    .res_action (res_action[0]),
    .res_tag    (res_tag[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe1 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[1]),
    .in_valid   (in_valid[1]),
    .in_token   (in_token[1]),
    .in_respond (in_respond[1]),
    .in_first   (in_first[1]),
    .in_last    (in_last[1]),
    .in_lane    (in_lane[1]),
    .in_tag     (in_tag[1]),
    .in_data    (in_data[1]),
    .res_valid  (res_valid[1]),
    .res_lane   (res_lane[1]),
    .res_hit    (res_hit[1]),
    .res_rule   (res_rule[1]),
    .res_action (res_action[1]),
    .res_tag    (res_tag[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe2 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[2]),
    .in_valid   (in_valid[2]),
    .in_token   (in_token[2]),
    .in_respond (in_respond[2]),
    .in_first   (in_first[2]),
    .in_last    (in_last[2]),
    .in_lane    (in_lane[2]),
    .in_tag     (in_tag[2]),
    .in_data    (in_data[2]),
    .res_valid  (res_valid[2]),
    .res_lane   (res_lane[2]),
    .res_hit    (res_hit[2]),
    .res_rule   (res_rule[2]),
    .res_action (res_action[2]),
    .res_tag    (res_tag[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe3 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[3]),
    .in_valid   (in_valid[3]),
    .in_token   (in_token[3]),
    .in_respond (in_respond[3]),
    .in_first   (in_first[3]),
    .in_last    (in_last[3]),
    .in_lane    (in_lane[3]),
    .in_tag     (in_tag[3]),
    .in_data    (in_data[3]),
    .res_valid  (res_valid[3]),
    .res_lane   (res_lane[3]),
    .res_hit    (res_hit[3]),
    .res_rule   (res_rule[3]),
    .res_action (res_action[3]),
    .res_tag    (res_tag[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe4 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[4]),
    .in_valid   (in_valid[4]),
    .in_token   (in_token[4]),
    .in_respond (in_respond[4]),
    .in_first   (in_first[4]),
    .in_last    (in_last[4]),
    .in_lane    (in_lane[4]),
    .in_tag     (in_tag[4]),
    .in_data    (in_data[4]),
    .res_valid  (res_valid[4]),
    .res_lane   (res_lane[4]),
    .res_hit    (res_hit[4]),
    .res_rule   (res_rule[4]),
    .res_action (res_action[4]),
    .res_tag    (res_tag[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe5 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[5]),
    .in_valid   (in_valid[5]),
    .in_token   (in_token[5]),
    .in_respond (in_respond[5]),
    .in_first   (in_first[5]),
    .in_last    (in_last[5]),
    .in_lane    (in_lane[5]),
    .in_tag     (in_tag[5]),
    .in_data    (in_data[5]),
    .res_valid  (res_valid[5]),
    .res_lane   (res_lane[5]),
    .res_hit    (res_hit[5]),
    .res_rule   (res_rule[5]),
    .res_action (res_action[5]),
    .res_tag    (res_tag[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe6 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[6]),
    .in_valid   (in_valid[6]),
    .in_token   (in_token[6]),
    .in_respond (in_respond[6]),
    .in_first   (in_first[6]),
    .in_last    (in_last[6]),
    .in_lane    (in_lane[6]),
    .in_tag     (in_tag[6]),
    .in_data    (in_data[6]),
    .res_valid  (res_valid[6]),
    .res_lane   (res_lane[6]),
    .res_hit    (res_hit[6]),
    .res_rule   (res_rule[6]),
    .res_action (res_action[6]),
    .res_tag    (res_tag[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  nsh_pipe u_pipe7 (
    .core_clk   (core_clk),
    .rst_n      (pipe_reset_n[7]),
    .in_valid   (in_valid[7]),
    .in_token   (in_token[7]),
    .in_respond (in_respond[7]),
    .in_first   (in_first[7]),
    .in_last    (in_last[7]),
    .in_lane    (in_lane[7]),
    .in_tag     (in_tag[7]),
    .in_data    (in_data[7]),
    .res_valid  (res_valid[7]),
    .res_lane   (res_lane[7]),
    .res_hit    (res_hit[7]),
    .res_rule   (res_rule[7]),
    .res_action (res_action[7]),
    .res_tag    (res_tag[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  // result registers at the pipe outputs
  nsh_result_stage u_result0 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[0]),
    .res_valid  (res_valid[0]),
    .res_lane   (res_lane[0]),
    .res_hit    (res_hit[0]),
    .res_rule   (res_rule[0]),
    .res_action (res_action[0]),
    .res_tag    (res_tag[0]),
    .valid      (result_valid[0]),
    .hit        (result_hit[0]),
    .rule       (result_rule[0]),
    .action     (result_action[0]),
    .tag        (result_tag[0])
  );

  nsh_result_stage u_result1 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[1]),
    .res_valid  (res_valid[1]),
    .res_lane   (res_lane[1]),
    .res_hit    (res_hit[1]),
    .res_rule   (res_rule[1]),
    .res_action (res_action[1]),
    .res_tag    (res_tag[1]),
    .valid      (result_valid[1]),
    .hit        (result_hit[1]),
    .rule       (result_rule[1]),
    .action     (result_action[1]),
    .tag        (result_tag[1])
  );

  nsh_result_stage u_result2 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[2]),
    .res_valid  (res_valid[2]),
    .res_lane   (res_lane[2]),
    .res_hit    (res_hit[2]),
    .res_rule   (res_rule[2]),
    .res_action (res_action[2]),
    .res_tag    (res_tag[2]),
    .valid      (result_valid[2]),
    .hit        (result_hit[2]),
    .rule       (result_rule[2]),
    .action     (result_action[2]),
    .tag        (result_tag[2])
  );

  nsh_result_stage u_result3 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[3]),
    .res_valid  (res_valid[3]),
    .res_lane   (res_lane[3]),
    .res_hit    (res_hit[3]),
    .res_rule   (res_rule[3]),
    .res_action (res_action[3]),
    .res_tag    (res_tag[3]),
    .valid      (result_valid[3]),
    .hit        (result_hit[3]),
    .rule       (result_rule[3]),
    .action     (result_action[3]),
    .tag        (result_tag[3])
  );

  nsh_result_stage u_result4 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[4]),
    .res_valid  (res_valid[4]),
    .res_lane   (res_lane[4]),
    .res_hit    (res_hit[4]),
    .res_rule   (res_rule[4]),
    .res_action (res_action[4]),
    .res_tag    (res_tag[4]),
    .valid      (result_valid[4]),
    .hit        (result_hit[4]),
    .rule       (result_rule[4]),
    .action     (result_action[4]),
    .tag        (result_tag[4])
  );

  nsh_result_stage u_result5 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[5]),
    .res_valid  (res_valid[5]),
    .res_lane   (res_lane[5]),
    .res_hit    (res_hit[5]),
    .res_rule   (res_rule[5]),
    .res_action (res_action[5]),
    .res_tag    (res_tag[5]),
    .valid      (result_valid[5]),
    .hit        (result_hit[5]),
    .rule       (result_rule[5]),
    .action     (result_action[5]),
    .tag        (result_tag[5])
  );

  nsh_result_stage u_result6 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[6]),
    .res_valid  (res_valid[6]),
    .res_lane   (res_lane[6]),
    .res_hit    (res_hit[6]),
    .res_rule   (res_rule[6]),
    .res_action (res_action[6]),
    .res_tag    (res_tag[6]),
    .valid      (result_valid[6]),
    .hit        (result_hit[6]),
    .rule       (result_rule[6]),
    .action     (result_action[6]),
    .tag        (result_tag[6])
  );

  nsh_result_stage u_result7 (
    .clk        (core_clk),
    .reset_n    (pipe_reset_n[7]),
    .res_valid  (res_valid[7]),
    .res_lane   (res_lane[7]),
    .res_hit    (res_hit[7]),
    .res_rule   (res_rule[7]),
    .res_action (res_action[7]),
    .res_tag    (res_tag[7]),
    .valid      (result_valid[7]),
    .hit        (result_hit[7]),
    .rule       (result_rule[7]),
    .action     (result_action[7]),
    .tag        (result_tag[7])
  );

  // lane merge
  nsh_result_merge u_merge (
    .clk         (core_clk),
    .reset_n     (spine_reset_n),
    .pipe_valid  (result_valid),
    .pipe_hit    (result_hit),
    .pipe_rule   (result_rule),
    .pipe_action (result_action),
    .pipe_tag    (result_tag),
    .valid       (merge_valid),
    .hit         (merge_hit),
    .rule        (merge_rule),
    .action      (merge_action),
    .tag         (merge_tag)
  );

  // result ports; the synchroniser clears the valid on the second edge of a reset
  assign res0_valid = merge_valid[0] & result_reset_n[0];
  assign res0_hit = merge_hit[0];
  assign res0_rule = merge_rule[0];
  assign res0_action = merge_action[0];
  assign res0_tag = merge_tag[0];

  assign res1_valid = merge_valid[1] & result_reset_n[0];
  assign res1_hit = merge_hit[1];
  assign res1_rule = merge_rule[1];
  assign res1_action = merge_action[1];
  assign res1_tag = merge_tag[1];

  assign res2_valid = merge_valid[2] & result_reset_n[1];
  assign res2_hit = merge_hit[2];
  assign res2_rule = merge_rule[2];
  assign res2_action = merge_action[2];
  assign res2_tag = merge_tag[2];

  assign res3_valid = merge_valid[3] & result_reset_n[1];
  assign res3_hit = merge_hit[3];
  assign res3_rule = merge_rule[3];
  assign res3_action = merge_action[3];
  assign res3_tag = merge_tag[3];

  // pass-through bus
  nsh_bus_stage u_bus_west (
    .clk       (buf_clk),
    .scan_en   (scan_en),
    .reset_n   (bus_reset_n),
    .in_valid  (pb_in_valid),
    .in_data   (pb_in_data),
    .out_valid (bus_valid),
    .out_data  (bus_data)
  );

  nsh_bus_stage u_bus_east (
    .clk       (buf_clk),
    .scan_en   (scan_en),
    .reset_n   (bus_reset_n),
    .in_valid  (bus_valid),
    .in_data   (bus_data),
    .out_valid (bus_out_valid),
    .out_data  (pb_out_data)
  );

  assign pb_out_valid = bus_out_valid & bus_port_reset_n;

  // scan outputs come from the chains stitched in layout
  assign scan_out = '0;

endmodule
