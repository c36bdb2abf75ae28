module nsh_pipe_extractor
  import nsh_pkg::*;
#(
  localparam int SEGMENT_BYTES = 4 * SLOTS,
  localparam int WINDOW_BITS = 8 * (SEGMENT_BYTES + 1),
  localparam int INDEX_BITS = $clog2(64 / SLOTS + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          write,
  input  logic [12:0]                   write_entry,
  output logic [15:0]                   entry,
  input  logic                          present,
  input  logic [5:0]                    header_length,
  input  logic [INDEX_BITS-1:0]         segment_index,
  input  logic [PAIRS-1:0]              record_found,
  input  logic [PAIRS-1:0][5:0]         record_slot,
  input  logic [PAIRS-1:0][6:0]         record_length,
  input  logic                          capture_present,
  input  logic                          capture_first,
  input  logic [WINDOW_BITS-1:0]        window,
  output logic [15:0]                   field
);

  localparam int BYTE_BITS = $clog2(SEGMENT_BYTES);

  logic                 enable;
  logic                 source;
  logic [2:0]           pair;
  logic [7:0]           offset;
  logic                 tlv_found;
  logic [5:0]           tlv_slot;
  logic [6:0]           tlv_length;
  logic [8:0]           base;
  logic [8:0]           last_byte;
  logic                 bounded;
  logic                 usable;
  logic                 take_now;
  logic [BYTE_BITS-1:0] place;
  logic                 take;
  logic [BYTE_BITS-1:0] where;
  logic [SLOTS-1:0][39:0] spans;
  logic [39:0]          span;

  // extractor entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      source <= 1'b0;
      pair <= '0;
      offset <= '0;
    end else if (write) begin
      enable <= write_entry[12];
      source <= write_entry[11];
      pair <= write_entry[10:8];
      offset <= write_entry[7:0];
    end
  end

  assign entry = {enable, source, 3'b000, pair, offset};

  // place of the second byte of the field in the packet
  assign tlv_found = record_found[pair];
  assign tlv_slot = record_slot[pair];
  assign tlv_length = record_length[pair];
  assign base = source ? {1'b0, tlv_slot, 2'b00} : 9'd0;
  assign last_byte = base + {1'b0, offset} + 9'd1;

  // both bytes inside the tlv or the service path header, and below the header length
  assign bounded = source ? (tlv_found && ({1'b0, offset} <= {2'b00, tlv_length} + 9'd2)) : (offset <= 8'd6);
  assign usable = enable && bounded && (last_byte < {1'b0, header_length, 2'b00});
  assign take_now = present && usable && (last_byte[8:BYTE_BITS] == (9 - BYTE_BITS)'(segment_index));
  assign place = last_byte[BYTE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= take_now;
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      where <= place;
    end
  end

  // window byte 0 is the last byte of the segment before, so a field that straddles two segments is still whole
  for (genvar a = 0; a < SLOTS; a++) begin : g_span
    assign spans[a] = window[WINDOW_BITS-1-32*a -: 40];
  end

  assign span = spans[where[BYTE_BITS-1:2]];

  // field, cleared at the start of each packet
  always_ff @(posedge clk) begin
    if (capture_present && (capture_first || take)) begin
      field <= take ? span[39 - 8 * where[1:0] -: 16] : 16'd0;
    end
  end

endmodule
