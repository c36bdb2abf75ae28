module nsh_pipe_hop
  import nsh_pkg::*;
(
  input  logic [SLOTS-1:0][SLOTS-1:0]  near_land,
  input  logic [SLOTS-1:0][5:0]        near_exit,
  input  logic [SLOTS-1:0][SLOTS-1:0]  near_reach,
  output logic [SLOTS-1:0][SLOTS-1:0]  far_land,
  output logic [SLOTS-1:0][5:0]        far_exit,
  output logic [SLOTS-1:0][SLOTS-1:0]  far_reach
);

  // land is one-hot on the slot reached inside the segment, and zero once the chain has left it, where exit
  // gives the position. a tlv always ends past its own start, so slot s only looks at later slots.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [SLOTS-1:0] later;
    logic [SLOTS-1:0] land;
    logic [5:0]       leave;
    logic [SLOTS-1:0] reach;

    assign later = ~((SLOTS'(2) << s) - 1'b1);

    always_comb begin
      land = '0;
      leave = '0;
      reach = near_reach[s];
      for (int t = s + 1; t < SLOTS; t++) begin
        land = land | ({SLOTS{near_land[s][t]}} & near_land[t]);
        leave = leave | ({6{near_land[s][t]}} & near_exit[t]);
        reach = reach | ({SLOTS{near_land[s][t]}} & near_reach[t]);
      end
    end

    assign far_land[s] = land;
    assign far_exit[s] = (|(near_land[s] & later)) ? leave : near_exit[s];
    assign far_reach[s] = reach;
  end

endmodule
