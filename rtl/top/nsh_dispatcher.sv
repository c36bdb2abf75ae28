module nsh_dispatcher
  import nsh_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [LANES-1:0]     head_valid,
  input  logic [LANES-1:0]     head_last,
  input  logic                 head_config,

  input  logic [LANES-1:1]     port_valid,
  input  logic                 config_written,

  output logic [PIPES-1:0]     send,
  output logic [LANES-1:0]     pop,
  output logic [LANES-1:0]     pop_counted,
  output logic [LANES-1:0]     column_token,
  output logic                 hold
);

  // lane N streams into pipe N or pipe N + LANES; select 0 is the first of the two
  logic [LANES-1:0] lane_open_q;
  logic [LANES-1:0] lane_select_q;
  logic [LANES-1:0] next_select;
  logic [LANES-1:0] target;
  logic [LANES-1:0] head_flit;
  logic [PIPES-1:0] pipe_ready;
  logic [PIPES-1:0] pipe_ready_next;
  logic [LANES-1:1] lane_quiet;
  logic             token;
  logic             token_next;
  logic             token_q;
  logic [LANES-1:0] column_token_q;
  logic             hold_q;

  // pipe pacing below 16 slots
  if (FLIT_PERIOD > 1) begin : g_pace
    logic [PIPES-1:0][1:0] wait_q;

    for (genvar p = 0; p < PIPES; p++) begin : g_pipe
      assign pipe_ready[p] = wait_q[p] == 2'd0;
      assign pipe_ready_next[p] = ~send[p] & ~token & wait_q[p] <= 2'd1;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          wait_q[p] <= 2'd0;
        end else if (send[p] || token) begin
          wait_q[p] <= 2'(FLIT_PERIOD - 1);
        end else if (wait_q[p] != 2'd0) begin
          wait_q[p] <= wait_q[p] - 2'd1;
        end
      end
    end

    // alternate, unless only the pipe used last is ready
    for (genvar n = 0; n < LANES; n++) begin : g_choice
      logic same_ready;
      logic other_ready;

      assign same_ready = lane_select_q[n] ? pipe_ready[n + LANES] : pipe_ready[n];
      assign other_ready = lane_select_q[n] ? pipe_ready[n] : pipe_ready[n + LANES];
      assign next_select[n] = lane_select_q[n] ^ (other_ready | ~same_ready);
    end
  end else begin : g_no_pace
    assign pipe_ready = '1;
    assign pipe_ready_next = '1;
    assign next_select = ~lane_select_q;
  end

  // flit dispatch, a packet stays on its pipe
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    assign target[n] = lane_open_q[n] ? lane_select_q[n] : next_select[n];
    assign send[n] = head_flit[n] & ~target[n] & pipe_ready[n];
    assign send[n + LANES] = head_flit[n] & target[n] & pipe_ready[n + LANES];
    assign pop_counted[n] = send[n] | send[n + LANES];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_open_q[n] <= 1'b0;
        lane_select_q[n] <= 1'b1;
      end else if (pop_counted[n]) begin
        lane_open_q[n] <= ~head_last[n];
        lane_select_q[n] <= target[n];
      end
    end
  end

  assign head_flit[0] = head_valid[0] & ~head_config;
  assign head_flit[LANES-1:1] = head_valid[LANES-1:1];

  // token drain: lanes 1 to 3 with nothing buffered and no packet streaming, so their last flits have gone.
  // A lane stays so for the next cycle, apart from a new first flit that then follows the token. The token
  // is decided a cycle ahead and registered, with one more copy for each pipe column, so that it reaches
  // the dispatch stages' clock-gate enables from nearby registers.
  assign lane_quiet = ~port_valid & ~head_valid[LANES-1:1] & ~lane_open_q[LANES-1:1];
  assign token_next = head_valid[0] & head_config & ~token & (&lane_quiet) & (&pipe_ready_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_q <= 1'b0;
      column_token_q <= '0;
    end else begin
      token_q <= token_next;
      column_token_q <= {LANES{token_next}};
    end
  end

  assign token = token_q;
  assign column_token = column_token_q;

  assign pop = {pop_counted[LANES-1:1], pop_counted[0] | token};

  // a command written and not yet sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 1'b0;
    end else if (config_written) begin
      hold_q <= 1'b1;
    end else if (token) begin
      hold_q <= 1'b0;
    end
  end

  assign hold = hold_q;

endmodule
