module nsh_pipe
  import nsh_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_token,
  input  logic                     in_respond,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [1:0]               in_lane,
  input  logic [TAG_BITS-1:0]      in_tag,
  input  logic [FLIT_BITS-1:0]     in_data,
  output logic                     res_valid,
  output logic [1:0]               res_lane,
  output logic                     res_hit,
  output logic [RULE_BITS-1:0]     res_rule,
  output logic [ACTION_BITS-1:0]   res_action,
  output logic [TAG_BITS-1:0]      res_tag,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [PIPE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PIPE_SCAN_CHAINS-1:0] scan_out
);

  localparam int SEGMENTS = FLIT_PERIOD;
  localparam int SEGMENT_BITS = 32 * SLOTS;
  localparam int INDEX_BITS = $clog2(64 / SLOTS + 1);

  // command table bits
  localparam int PAIR = 0;
  localparam int EXTRACT = 1;
  localparam int ENABLE = 2;
  localparam int MATCH = 3;
  localparam int ACTION = 4;

  // chains are stitched after placement
  assign scan_out = '0;

  // port registers
  logic                   reset_port_n;
  logic                   reset_n;
  logic                   flit_valid;
  logic                   flit_token;
  logic                   flit_respond;
  logic                   flit_first;
  logic                   flit_last;
  logic [1:0]             flit_lane;
  logic [TAG_BITS-1:0]    flit_tag;
  logic [FLIT_BITS-1:0]   flit_data;

  // the reset input is registered like every other, then fanned out. in test mode the port drives the
  // reset directly, so that the tester controls it during capture.
  always_ff @(posedge core_clk) begin
    reset_port_n <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : reset_port_n;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    flit_token <= in_token;
    flit_respond <= in_respond;
    flit_first <= in_first;
    flit_last <= in_last;
    flit_lane <= in_lane;
    flit_tag <= in_tag;
  end

  nsh_pipe_gated_register #(
    .WIDTH (FLIT_BITS)
  ) u_flit (
    .clk     (core_clk),
    .load    (in_valid),
    .scan_en (scan_en),
    .d       (in_data),
    .q       (flit_data)
  );

  // segments of SLOTS slots, one a cycle
  logic                    segment_valid;
  logic                    segment_token;
  logic                    segment_first;
  logic                    segment_last;
  logic [SEGMENT_BITS-1:0] segment_data;
  logic                    segment_respond;
  logic [1:0]              segment_lane;
  logic [TAG_BITS-1:0]     segment_tag;

  assign segment_token = flit_valid && flit_token;

  if (SEGMENTS == 1) begin : g_whole
    assign segment_valid = flit_valid && !flit_token;
    assign segment_first = flit_first;
    assign segment_last = flit_last;
    assign segment_data = flit_data;
    assign segment_respond = flit_respond;
    assign segment_lane = flit_lane;
    assign segment_tag = flit_tag;
  end else begin : g_split
    logic [$clog2(SEGMENTS)-1:0] part;
    logic [$clog2(SEGMENTS)-1:0] part_now;
    logic                        last_held;
    logic [1:0]                  lane_held;
    logic [TAG_BITS-1:0]         tag_held;

    // the port registers change every cycle, so the later segments take their controls from a copy
    always_ff @(posedge core_clk) begin
      if (flit_valid) begin
        last_held <= flit_last;
        lane_held <= flit_lane;
        tag_held <= flit_tag;
      end
    end

    assign part_now = flit_valid ? '0 : part;
    assign segment_valid = (flit_valid && !flit_token) || (part != '0);
    assign segment_first = flit_valid && flit_first;
    assign segment_last = (flit_valid ? flit_last : last_held) && (part_now == $clog2(SEGMENTS)'(SEGMENTS - 1));
    assign segment_data = flit_data[FLIT_BITS-1-SEGMENT_BITS*part_now -: SEGMENT_BITS];
    assign segment_respond = flit_respond;
    assign segment_lane = flit_valid ? flit_lane : lane_held;
    assign segment_tag = flit_valid ? flit_tag : tag_held;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        part <= '0;
      end else if (segment_valid) begin
        part <= part_now + 1'b1;
      end
    end
  end

  // command of a configuration token
  logic        command_done;
  logic        command_write;
  logic        command_read;
  logic [4:0]  command_select;

  nsh_pipe_command u_command (
    .opcode         (segment_data[SEGMENT_BITS-1-8*8 -: 8]),
    .table_id       (segment_data[SEGMENT_BITS-1-8*10 -: 8]),
    .index          (segment_data[SEGMENT_BITS-1-8*12 -: 16]),
    .done           (command_done),
    .write          (command_write),
    .read           (command_read),
    .select_pair    (command_select[PAIR]),
    .select_extract (command_select[EXTRACT]),
    .select_enable  (command_select[ENABLE]),
    .select_match   (command_select[MATCH]),
    .select_action  (command_select[ACTION])
  );

  // stage controls, indexed by the register stage
  logic [12:2]            valid;
  logic [12:2]            token;
  logic [6:2]             first;
  logic [12:2]            last;
  logic [12:2]            respond;
  logic [12:2][1:0]       lane;
  logic [12:2][TAG_BITS-1:0] tag;
  logic [12:2]            done;
  logic [11:2]            write;
  logic [12:2]            read;
  logic [11:2][4:0]       select;
  logic [10:2]            half;
  logic [10:2][11:0]      index;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid <= '0;
      token <= '0;
    end else begin
      valid <= {valid[11:2], segment_valid};
      token <= {token[11:2], segment_token};
    end
  end

  always_ff @(posedge core_clk) begin
    first <= {first[5:2], segment_first};
    last <= {last[11:2], segment_last};
    respond <= {respond[11:2], segment_respond};
    lane <= {lane[11:2], segment_lane};
    tag <= {tag[11:2], segment_tag};
    done <= {done[11:2], command_done};
    write <= {write[10:2], command_write};
    read <= {read[11:2], command_read};
    select <= {select[10:2], command_select};
    half <= {half[9:2], segment_data[SEGMENT_BITS-1-8*11-7]};
    index <= {index[9:2], segment_data[SEGMENT_BITS-1-8*12-4 -: 12]};
  end

  // segment data through the stages ahead of extraction
  logic [6:2][SEGMENT_BITS-1:0] data;

  nsh_pipe_gated_register #(
    .WIDTH (SEGMENT_BITS)
  ) u_data2 (
    .clk     (core_clk),
    .load    (segment_valid || segment_token),
    .scan_en (scan_en),
    .d       (segment_data),
    .q       (data[2])
  );

  for (genvar k = 3; k <= 6; k++) begin : g_data
    nsh_pipe_gated_register #(
      .WIDTH (SEGMENT_BITS)
    ) u_data (
      .clk     (core_clk),
      .load    (valid[k-1] || token[k-1]),
      .scan_en (scan_en),
      .d       (data[k-1]),
      .q       (data[k])
    );
  end

  // tlv header fields of every slot
  logic [SLOTS-1:0][6:0]  segment_length;
  logic [SLOTS-1:0][23:0] slot_header;
  logic [SLOTS-1:0][6:0]  slot_length;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign segment_length[s] = segment_data[SEGMENT_BITS-1-32*s-25 -: 7];
    assign slot_header[s] = data[3][SEGMENT_BITS-1-32*s -: 24];
    assign slot_length[s] = data[4][SEGMENT_BITS-1-32*s-25 -: 7];
  end

  // decode
  logic [SLOTS-1:0][SLOTS-1:0] land_near;
  logic [SLOTS-1:0][5:0]     exit_near;
  logic [SLOTS-1:0][SLOTS-1:0] reach_near;
  logic [5:2][5:0]           header_length;
  logic [3:2]                md_type2;
  logic [5:2][INDEX_BITS-1:0] segment_index;

  nsh_pipe_decode u_decode (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .present       (segment_valid),
    .first         (segment_first),
    .length_field  (segment_data[SEGMENT_BITS-11 -: 6]),
    .md_type       (segment_data[SEGMENT_BITS-21 -: 4]),
    .tlv_length    (segment_length),
    .land          (land_near),
    .exit_slot     (exit_near),
    .reach         (reach_near),
    .header_length (header_length[2]),
    .md_type2      (md_type2[2]),
    .segment_index (segment_index[2])
  );

  always_ff @(posedge core_clk) begin
    header_length[5:3] <= header_length[4:2];
    md_type2[3] <= md_type2[2];
    segment_index[5:3] <= segment_index[4:2];
  end

  // doubling
  logic [SLOTS-1:0][SLOTS-1:0] land_far;
  logic [SLOTS-1:0][5:0]       exit_far;
  logic [SLOTS-1:0][SLOTS-1:0] reach_far;

  nsh_pipe_double u_double (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .present   (valid[2]),
    .land      (land_near),
    .exit_slot (exit_near),
    .reach     (reach_near),
    .land_far  (land_far),
    .exit_far  (exit_far),
    .reach_far (reach_far)
  );

  // walker and pair compare
  logic [SLOTS-1:0]            start;
  logic [SLOTS-1:0][PAIRS-1:0] match;
  logic [24:0]                 pair_entry;
  logic [5:4][24:0]            pair_readback;

  nsh_pipe_walker u_walker (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .present       (valid[3]),
    .first         (first[3]),
    .land          (land_far),
    .exit_near     (exit_far),
    .reach         (reach_far),
    .header_length (header_length[3]),
    .md_type2      (md_type2[3]),
    .segment_index (segment_index[3]),
    .start         (start)
  );

  nsh_pipe_pairs u_pairs (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .present     (valid[3]),
    .header      (slot_header),
    .write       (token[3] && write[3] && select[3][PAIR]),
    .index       (index[3][2:0]),
    .write_entry (data[3][SEGMENT_BITS-1-128-103 -: 25]),
    .entry       (pair_entry),
    .match       (match)
  );

  always_ff @(posedge core_clk) begin
    if (token[3]) begin
      pair_readback[4] <= pair_entry;
    end
    if (token[4]) begin
      pair_readback[5] <= pair_readback[4];
    end
  end

  // first matching tlv of each pair
  logic [PAIRS-1:0]        record_found;
  logic [PAIRS-1:0][5:0]   record_slot;
  logic [PAIRS-1:0][6:0]   record_length;

  nsh_pipe_locate u_locate (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .present       (valid[4]),
    .first         (first[4]),
    .segment_index (segment_index[4]),
    .start         (start),
    .match         (match),
    .tlv_length    (slot_length),
    .record_found  (record_found),
    .record_slot   (record_slot),
    .record_length (record_length)
  );

  // extractors
  logic [7:0]                    previous_byte;
  logic [FIELDS-1:0][15:0]       extract_entry;
  logic [FIELDS-1:0][15:0]       field;
  logic [127:0]                  command_data;

  always_ff @(posedge core_clk) begin
    if (valid[6]) begin
      previous_byte <= data[6][7:0];
    end
  end

  assign command_data = data[5][SEGMENT_BITS-1-128 -: 128];

  for (genvar e = 0; e < FIELDS; e++) begin : g_extract
    nsh_pipe_extractor u_extractor (
      .clk             (core_clk),
      .rst_n           (reset_n),
      .write           (token[5] && write[5] && select[5][EXTRACT] && (index[5][2:0] == 3'(e))),
      .write_entry     ({command_data[15:14], command_data[10:0]}),
      .entry           (extract_entry[e]),
      .present         (valid[5]),
      .header_length   (header_length[5]),
      .segment_index   (segment_index[5]),
      .record_found    (record_found),
      .record_slot     (record_slot),
      .record_length   (record_length),
      .capture_present (valid[6]),
      .capture_first   (first[6]),
      .window          ({previous_byte, data[6]}),
      .field           (field[e])
    );
  end

  // configuration value: write data, or the value read so far
  logic [10:6][127:0]        value;
  logic [12:11][63:0]        value_low;
  logic [127:0]              value_now;
  logic [ACTION_BITS-1:0]    readback;

  always_comb begin
    value_now = command_data;
    if (read[5] && select[5][PAIR]) begin
      value_now = {103'd0, pair_readback[5]};
    end
    if (read[5] && select[5][EXTRACT]) begin
      value_now = {112'd0, extract_entry[index[5][2:0]]};
    end
  end

  nsh_pipe_gated_register #(
    .WIDTH (128)
  ) u_value6 (
    .clk     (core_clk),
    .load    (token[5]),
    .scan_en (scan_en),
    .d       (value_now),
    .q       (value[6])
  );

  for (genvar k = 7; k <= 10; k++) begin : g_value
    nsh_pipe_gated_register #(
      .WIDTH (128)
    ) u_value (
      .clk     (core_clk),
      .load    (token[k-1]),
      .scan_en (scan_en),
      .d       (value[k-1]),
      .q       (value[k])
    );
  end

  nsh_pipe_gated_register #(
    .WIDTH (64)
  ) u_value11 (
    .clk     (core_clk),
    .load    (token[10]),
    .scan_en (scan_en),
    .d       ((read[10] && (select[10][MATCH] || select[10][ENABLE])) ? readback : value[10][63:0]),
    .q       (value_low[11])
  );

  nsh_pipe_gated_register #(
    .WIDTH (64)
  ) u_value12 (
    .clk     (core_clk),
    .load    (token[11]),
    .scan_en (scan_en),
    .d       (value_low[11]),
    .q       (value_low[12])
  );

  // match
  logic [3:0][RULES-1:0] rows;

  nsh_pipe_match u_match (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .key_load     ((valid[7] && last[7]) || (token[7] && select[7][MATCH])),
    .key_token    (token[7]),
    .key_row      (index[7][7:0]),
    .fields       (field),
    .lookup       (valid[8] && last[8]),
    .config_read  (token[8] && read[8] && select[8][MATCH]),
    .config_write (token[8] && write[8] && select[8][MATCH]),
    .config_bank  (index[8][11:8]),
    .write_data   (value[8]),
    .rows         (rows)
  );

  // priority
  logic                 hit;
  logic [RULE_BITS-1:0] address;

  nsh_pipe_priority u_priority (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .rows         (rows),
    .lookup       (valid[10] && last[10]),
    .token        (token[10]),
    .enable_write (token[10] && write[10] && select[10][ENABLE]),
    .write_data   (value[10]),
    .read_rows    (select[10][MATCH]),
    .half         (half[10]),
    .action_index (index[10][6:0]),
    .readback     (readback),
    .hit          (hit),
    .address      (address)
  );

  // action and result
  nsh_pipe_action u_action (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lookup        (valid[11] && last[11]),
    .hit           (hit),
    .address       (address),
    .config_read   (token[11] && read[11] && select[11][ACTION]),
    .config_write  (token[11] && write[11] && select[11][ACTION]),
    .write_data    (value_low[11]),
    .result_lookup (valid[12] && last[12]),
    .result_token  (token[12] && respond[12]),
    .result_done   (done[12]),
    .result_read   (read[12]),
    .result_value  (value_low[12]),
    .result_lane   (lane[12]),
    .result_tag    (tag[12]),
    .res_valid     (res_valid),
    .res_lane      (res_lane),
    .res_hit       (res_hit),
    .res_rule      (res_rule),
    .res_action    (res_action),
    .res_tag       (res_tag)
  );

endmodule
