module nsh_pipe_decode
  import nsh_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(64 / SLOTS + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       present,
  input  logic                       first,
  input  logic [5:0]                 length_field,
  input  logic [3:0]                 md_type,
  input  logic [SLOTS-1:0][6:0]      tlv_length,
  output logic [SLOTS-1:0][SLOTS-1:0] land,
  output logic [SLOTS-1:0][5:0]      exit_slot,
  output logic [SLOTS-1:0][SLOTS-1:0] reach,
  output logic [5:0]                 header_length,
  output logic                       md_type2,
  output logic [INDEX_BITS-1:0]      segment_index
);

  localparam int SEGMENT_LIMIT = 64 / SLOTS;

  logic [5:0]            length_held;
  logic                  md_type2_held;
  logic [INDEX_BITS-1:0] index_count;
  logic [5:0]            length_now;
  logic                  md_type2_now;
  logic [INDEX_BITS-1:0] index_now;
  logic [SLOTS-1:0][5:0] next_now;
  logic [SLOTS-1:0][SLOTS-1:0] next_land;
  logic [SLOTS-1:0][SLOTS-1:0] self_reach;
  logic [SLOTS-1:0][SLOTS-1:0] land_now;
  logic [SLOTS-1:0][5:0] exit_now;
  logic [SLOTS-1:0][SLOTS-1:0] reach_now;

  // header fields from the first segment
  assign length_now = first ? length_field : length_held;
  assign md_type2_now = first ? (md_type == 4'd2) : md_type2_held;
  assign index_now = first ? '0 : index_count;

  always_ff @(posedge clk) begin
    if (present) begin
      length_held <= length_now;
      md_type2_held <= md_type2_now;
    end
  end

  // segment count, held at the limit so that later flits are ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_count <= '0;
    end else if (present) begin
      if (index_now < INDEX_BITS'(SEGMENT_LIMIT)) begin
        index_count <= index_now + 1'b1;
      end else begin
        index_count <= index_now;
      end
    end
  end

  // slot of the next tlv, relative to this segment
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [5:0] words;

    assign words = {1'b0, tlv_length[s][6:2]} + {5'd0, |tlv_length[s][1:0]};
    assign next_now[s] = 6'(s + 1) + words;

    // the same as a one-hot slot, taken from the length so that it skips the sum
    for (genvar t = 0; t < SLOTS; t++) begin : g_land
      if (t > s) begin : g_later
        assign next_land[s][t] = words == 6'(t - s - 1);
      end else begin : g_earlier
        assign next_land[s][t] = 1'b0;
      end
    end
  end

  // first doubling level: two tlvs on, and the starts up to there
  for (genvar s = 0; s < SLOTS; s++) begin : g_self
    assign self_reach[s] = SLOTS'(1) << s;
  end

  nsh_pipe_hop u_hop (
    .near_land  (next_land),
    .near_exit  (next_now),
    .near_reach (self_reach),
    .far_land   (land_now),
    .far_exit   (exit_now),
    .far_reach  (reach_now)
  );

  nsh_pipe_gated_register #(
    .WIDTH (2 * SLOTS * SLOTS + 6 * SLOTS)
  ) u_hops (
    .clk     (clk),
    .load    (present),
    .scan_en (scan_en),
    .d       ({land_now, exit_now, reach_now}),
    .q       ({land, exit_slot, reach})
  );

  always_ff @(posedge clk) begin
    if (present) begin
      header_length <= length_now;
      md_type2 <= md_type2_now;
      segment_index <= index_now;
    end
  end

endmodule
