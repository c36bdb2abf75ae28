module nsh_pipe_walker
  import nsh_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(64 / SLOTS + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          present,
  input  logic                          first,
  input  logic [SLOTS-1:0][SLOTS-1:0]   land,
  input  logic [SLOTS-1:0][5:0]         exit_near,
  input  logic [SLOTS-1:0][SLOTS-1:0]   reach,
  input  logic [5:0]                    header_length,
  input  logic                          md_type2,
  input  logic [INDEX_BITS-1:0]         segment_index,
  output logic [SLOTS-1:0]              start
);

  localparam int SEGMENT_LIMIT = 64 / SLOTS;

  logic [SLOTS-1:0][SLOTS-1:0] land_later;
  logic [SLOTS-1:0][SLOTS-1:0] reach_low;
  logic [SLOTS-1:0][5:0]       exit_slot;
  logic [SLOTS-1:0][SLOTS-1:0] reach_all;
  logic [5:0]                  carry;
  logic [5:0]                  entry;
  logic [SLOTS-1:0]            entry_select;
  logic [5:0]                  leave;
  logic [SLOTS-1:0]            chain;
  logic [SLOTS-1:0]            bound;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign land_later[s] = land[s] & ~((SLOTS'(2) << s) - 1'b1);
    assign reach_low[s] = reach[s] & ~((SLOTS'(1) << s) - 1'b1);
  end

  // last doubling level: where each entry leaves the segment, and every start on the way. nothing lands
  // inside the segment after SLOTS steps, so the land output is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  nsh_pipe_hop u_hop (
    .near_land  (land_later),
    .near_exit  (exit_near),
    .near_reach (reach_low),
    .far_land   (),
    .far_exit   (exit_slot),
    .far_reach  (reach_all)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the walker loop: first tlv of the next segment, relative to its start
  assign entry = first ? 6'd2 : carry;

  logic [5:0] exit_entry;

  always_comb begin
    exit_entry = '0;
    chain = '0;
    for (int s = 0; s < SLOTS; s++) begin
      entry_select[s] = entry == 6'(s);
      exit_entry = exit_entry | ({6{entry_select[s]}} & exit_slot[s]);
      chain = chain | ({SLOTS{entry_select[s]}} & reach_all[s]);
    end
  end

  assign leave = (|entry_select) ? exit_entry : entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (present) begin
      carry <= leave - 6'(SLOTS);
    end
  end

  // starts inside the header of an md type 2 packet
  for (genvar s = 0; s < SLOTS; s++) begin : g_bound
    logic [6:0] slot_number;

    assign slot_number = 7'(segment_index * SLOTS + s);
    assign bound[s] = md_type2 && (segment_index < INDEX_BITS'(SEGMENT_LIMIT)) && (slot_number < {1'b0, header_length});
  end

  nsh_pipe_gated_register #(
    .WIDTH (SLOTS)
  ) u_start (
    .clk     (clk),
    .load    (present),
    .scan_en (scan_en),
    .d       (chain & bound),
    .q       (start)
  );

endmodule
