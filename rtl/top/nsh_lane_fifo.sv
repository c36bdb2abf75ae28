module nsh_lane_fifo #(
  parameter int WIDTH = 522
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,

  input  logic             write,
  input  logic [WIDTH-1:0] write_entry,
  input  logic             pop,
  input  logic             pop_counted,
  input  logic             port_valid,
  input  logic             port_ready,

  output logic             head_valid,
  output logic [1:0]       head_present,
  output logic [WIDTH-1:0] head_entry,
  output logic             room
);

  // a head register and two slots; ready is decided a cycle ahead, so three entries keep a flit every cycle
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] slot0_q;
  logic [WIDTH-1:0] slot1_q;
  logic             head_valid_q;
  logic [1:0]       head_present_q;
  logic [1:0]       stored_q;
  logic             write_pointer_q;
  logic             read_pointer_q;
  logic             port_select_q;
  logic             slot_select_q;

  logic             head_free;
  logic             from_slot;
  logic             bypass;
  logic             to_slot;
  logic             head_load;
  logic [WIDTH-1:0] head_next;
  logic [1:0]       stored_next;
  logic             stored_one;
  logic             stored_two;
  logic             port_both;
  logic             port_none;
  logic             room_popped;
  logic             room_kept;
  logic             head_clk;
  logic             slot0_clk;
  logic             slot1_clk;

  // movement
  assign head_free = ~head_valid_q | pop;
  assign from_slot = head_free & (stored_q != 2'd0);
  assign bypass = head_free & (stored_q == 2'd0) & write;
  assign to_slot = write & ~bypass;
  assign head_load = from_slot | bypass;

  // the select comes from its own registers, so neither the write enable nor the count logic drives
  // the wide mux
  always_comb begin
    if (port_select_q) begin
      head_next = write_entry;
    end else if (slot_select_q) begin
      head_next = slot1_q;
    end else begin
      head_next = slot0_q;
    end
  end

  always_comb begin
    stored_next = stored_q;
    if (from_slot && !to_slot) begin
      stored_next = stored_q - 2'd1;
    end else if (to_slot && !from_slot) begin
      stored_next = stored_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid_q <= 1'b0;
      head_present_q <= 2'b00;
      stored_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      port_select_q <= 1'b1;
      slot_select_q <= 1'b0;
    end else begin
      head_valid_q <= ~head_free | head_load;
      head_present_q <= {2{~head_free | head_load}};
      stored_q <= stored_next;
      write_pointer_q <= write_pointer_q ^ to_slot;
      read_pointer_q <= read_pointer_q ^ from_slot;
      port_select_q <= stored_next == 2'd0;
      slot_select_q <= read_pointer_q ^ from_slot;
    end
  end

  // storage
  nsh_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  nsh_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (to_slot & ~write_pointer_q),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  nsh_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (to_slot & write_pointer_q),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_next;
  end

  always_ff @(posedge slot0_clk) begin
    slot0_q <= write_entry;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_q <= write_entry;
  end

  // room for one more flit after this edge, counting the port register and the ready already given
  assign stored_one = stored_q != 2'd0;
  assign stored_two = stored_q == 2'd2;
  assign port_both = port_valid & port_ready;
  assign port_none = ~port_valid & ~port_ready;
  assign room_kept = ~stored_two & (~stored_one | port_none) & (~head_valid_q | ~port_both);
  assign room_popped = (~stored_one | ~port_both) & (~stored_two | port_none);
  assign room = pop_counted ? room_popped : room_kept;

  // copies of the valid select the dispatch data, away from the ready path
  assign head_valid = head_valid_q;
  assign head_present = head_present_q;
  assign head_entry = head_q;

endmodule
