module nsh_pipe_locate
  import nsh_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(64 / SLOTS + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          present,
  input  logic                          first,
  input  logic [INDEX_BITS-1:0]         segment_index,
  input  logic [SLOTS-1:0]              start,
  input  logic [SLOTS-1:0][PAIRS-1:0]   match,
  input  logic [SLOTS-1:0][6:0]         tlv_length,
  output logic [PAIRS-1:0]              record_found,
  output logic [PAIRS-1:0][5:0]         record_slot,
  output logic [PAIRS-1:0][6:0]         record_length
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // lowest matching start of each pair in this segment
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    logic [SLOTS-1:0]     hits;
    logic [SLOTS-1:0]     lowest;
    logic [SLOT_BITS-1:0] slot_here;
    logic [6:0]           length_here;
    logic                 found_here;

    for (genvar s = 0; s < SLOTS; s++) begin : g_hit
      assign hits[s] = start[s] && match[s][j];
    end

    assign lowest = hits & (~hits + 1'b1);
    assign found_here = |hits;

    always_comb begin
      slot_here = '0;
      length_here = '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_here = slot_here | ({SLOT_BITS{lowest[s]}} & SLOT_BITS'(s));
        length_here = length_here | ({7{lowest[s]}} & tlv_length[s]);
      end
    end

    // the first match of the packet is kept
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_found[j] <= 1'b0;
      end else if (present && (first || !record_found[j])) begin
        record_found[j] <= found_here;
      end
    end

    always_ff @(posedge clk) begin
      if (present && (first || !record_found[j])) begin
        record_slot[j] <= 6'(segment_index * SLOTS + slot_here);
        record_length[j] <= length_here;
      end
    end
  end

endmodule
