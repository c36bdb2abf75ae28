package nsh_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import nsh_pkg::*;
  import nsh_model_pkg::*;
  import nsh_stimulus_pkg::*;

  // a result may wait behind configuration commands and long gaps
  localparam int RESULT_TIMEOUT = 600;
  localparam int CONFIG_WINDOW = 8;
  localparam int LATENCY_LIMIT = 20;
  localparam int CONFIG_LATENCY = 19;
  localparam int READY_LEAD = 14;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int BUF_RESET_CYCLES = 8;
  localparam int READY_TIMEOUT = 64;
  localparam int TLV132_CASES = 14;
  localparam int CHAIN_ROUNDS = 12;
  localparam int CHAIN_PACKETS = 120;
  localparam int STREAM_PACKETS = 32;

  // reset phases, as seen at the clock edges
  typedef enum int {PHASE_RUN, PHASE_FALL, PHASE_HELD, PHASE_RISE} phase_e;

  class nsh_bench;

    virtual nsh_bench_if vif;
    real core_period = 0.6896;
    real buf_period = 0.8;
    longint watchdog_cycles = 20000;

    // ports as sampled at the last edge, and what the bench drives next
    logic core_rst_n;
    logic [LANES-1:0] hdr_ready;
    logic [LANES-1:0] res_valid;
    logic [LANES-1:0] res_hit;
    logic [LANES*RULE_BITS-1:0] res_rule;
    logic [LANES*ACTION_BITS-1:0] res_action;
    logic [LANES*TAG_BITS-1:0] res_tag;
    logic buf_rst_n;
    logic pb_out_valid;
    logic [BUS_BITS-1:0] pb_out_data;
    bit [LANES-1:0] drive_valid;
    bit [LANES-1:0] drive_first;
    bit [LANES-1:0] drive_last;
    bit [LANES*TAG_BITS-1:0] drive_tag;
    bit [LANES*FLIT_BITS-1:0] drive_data;
    bit bus_valid;
    bit [BUS_BITS-1:0] bus_data;

    // run settings
    string test_name = "workload";
    int unsigned seed = 1;
    bit verbose;

    // bookkeeping
    int errors = 0;
    longint cycle = 0;
    longint buf_cycle = 0;
    nsh_tables model = new();
    write_c history [$];
    expect_c expected [LANES][$];
    packet_c packets [int];
    int next_packet = 1;

    // lane senders
    flit_c send_queue [LANES][$];
    flit_c next_flit [LANES];
    flit_c offered [LANES];
    int wait_left [LANES];

    // lane monitors
    bit monitor_active [LANES];
    bit monitor_discard [LANES];
    header_t monitor_header [LANES];
    int monitor_flits [LANES];
    longint monitor_first [LANES];
    int monitor_packet [LANES];
    bit monitor_config [LANES];
    command_t monitor_command [LANES];
    write_c monitor_write [LANES];

    // reset phases
    phase_e core_phase = PHASE_FALL;
    int core_phase_edges = 0;
    bit core_judged = 1'b0;
    longint core_rise_cycle = 0;
    bit ready_since_rise;
    int core_resets = 0;
    phase_e buf_phase = PHASE_FALL;
    int buf_phase_edges = 0;
    bit buf_judged = 1'b0;
    longint buf_rise_cycle = 0;

    // figures
    bit measuring = 1'b0;
    bit strict_latency = 1'b0;
    int worst_latency = 0;
    int measured_results = 0;
    bit window = 1'b0;
    longint window_flits = 0;
    longint window_cycles = 0;
    longint window_stalls = 0;
    longint results_checked = 0;
    longint results_either = 0;
    longint flits_accepted = 0;
    longint flits_discarded = 0;
    longint packets_dropped = 0;
    longint bus_words = 0;

    // lane transfers of the last core edge, and the latency and cycle of every checked result
    bit [LANES-1:0] edge_offered;
    bit [LANES-1:0] edge_taken;
    bit [LANES-1:0] edge_first;
    int edge_packet [LANES];
    int result_latency [int];
    longint result_cycle [int];

    // background traffic
    bit traffic_on [LANES];
    shape_c traffic_shape [LANES];
    int traffic_gap [LANES];
    plan_c plan;
    nsh_tables shadow;

    function new();
      for (int i = 0; i < LANES; i++) begin
        monitor_discard[i] = 1'b1;
        traffic_on[i] = 1'b0;
        traffic_shape[i] = null;
        traffic_gap[i] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
      if (errors >= 20) begin
        finish_run();
      end
    endfunction

    function void finish_run();
      $display("summary %s seed %0d: %0d cycles in %0.1f ns, %0d flits accepted, %0d discarded, %0d results checked (%0d with a choice of tables), %0d core resets dropping %0d packets, %0d bus words",
               test_name, seed, cycle, $realtime, flits_accepted, flits_discarded, results_checked, results_either, core_resets, packets_dropped, bus_words);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      $finish;
    endfunction

    function string lane_text(int lane, int packet);
      string label;
      label = (packets.exists(packet) && packets[packet].label != "") ? {" (", packets[packet].label, ")"} : "";
      return $sformatf("lane %0d packet %0d%s", lane, packet, label);
    endfunction

    // sender side
    function int send(packet_c p, int lane);
      p.id = next_packet;
      p.lane = lane;
      next_packet++;
      packets[p.id] = p;
      for (int f = 0; f < p.flits; f++) begin
        flit_c flit;
        flit = new();
        flit.data = p.flit_data(f);
        flit.first = p.firsts[f];
        flit.last = (f == p.flits - 1);
        flit.tag = p.tags[f];
        flit.gap = p.gaps[f];
        flit.packet = p.id;
        send_queue[lane].push_back(flit);
      end
      return p.id;
    endfunction

    function bit lane_idle(int lane);
      return send_queue[lane].size() == 0 && next_flit[lane] == null && offered[lane] == null
             && !monitor_active[lane] && expected[lane].size() == 0;
    endfunction

    function bit lanes_idle(bit [LANES-1:0] mask);
      for (int i = 0; i < LANES; i++) begin
        if (mask[i] && !lane_idle(i)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // configuration packets on lane 0
    function int config_command(bit [7:0] opcode, int pipe, int table_id, int index, bit half, bit [127:0] data);
      packet_c p;
      p = config_packet(opcode, pipe, table_id, index, half, data);
      p.label = $sformatf("%s %s %0d pipe %0d half %0d", (opcode == OP_WRITE) ? "write" : (opcode == OP_READ) ? "read" : "command",
                          table_name(table_id), index, pipe, half);
      return send(p, 0);
    endfunction

    function void config_write(int table_id, int index, bit [127:0] data);
      void'(config_command(OP_WRITE, random_range(0, 7), table_id, index, 1'(random32()), data));
    endfunction

    function void config_read(int pipe, int table_id, int index, bit half);
      void'(config_command(OP_READ, pipe, table_id, index, half, random128()));
    endfunction

    // pairs, extractors and rule enable are cleared by a core reset
    function void write_registers(plan_c p, bit with_enable);
      for (int j = 0; j < PAIRS; j++) begin
        config_write(T_PAIR, j, {random128() & ~128'h1FF_FFFF} | 128'(p.pair[j]));
      end
      for (int e = 0; e < FIELDS; e++) begin
        config_write(T_EXTRACT, e, {random128() & ~128'hC7FF} | 128'(p.extractor[e]));
      end
      if (with_enable) begin
        config_write(T_ENABLE, 0, p.enable);
      end
    endfunction

    function void write_plan(plan_c p);
      write_registers(p, 1'b0);
      for (int k = 0; k < KEY_BYTES; k++) begin
        for (int i = 0; i < p.values[k].size(); i++) begin
          config_write(T_MATCH, 256 * k + int'(p.values[k][i]), p.row(k, p.values[k][i]));
        end
      end
      for (int r = 0; r < RULES; r++) begin
        if (p.enable[r]) begin
          config_write(T_ACTION, r, {random64(), p.action[r]});
        end
      end
      config_write(T_ENABLE, 0, p.enable);
    endfunction

    // the tables as the plan leaves them, for choosing packets whose result is decided
    function nsh_tables shadow_of(plan_c p);
      nsh_tables t;
      t = new();
      for (int j = 0; j < PAIRS; j++) begin
        t.pair[j] = p.pair[j];
      end
      for (int e = 0; e < FIELDS; e++) begin
        t.extractor[e] = p.extractor[e] & 16'hC7FF;
      end
      t.enable = p.enable;
      for (int k = 0; k < KEY_BYTES; k++) begin
        for (int i = 0; i < p.values[k].size(); i++) begin
          t.match[256 * k + int'(p.values[k][i])] = p.row(k, p.values[k][i]);
          t.match_known[256 * k + int'(p.values[k][i])] = 1'b1;
        end
      end
      for (int r = 0; r < RULES; r++) begin
        if (p.enable[r]) begin
          t.action[r] = p.action[r];
          t.action_known[r] = 1'b1;
        end
      end
      return t;
    endfunction

    function void use_plan(plan_c p);
      plan = p;
      shadow = shadow_of(p);
    endfunction

    function bit decided(packet_c p);
      outcome_t outcome;
      return shadow.classify(p.header(), p.flits, outcome);
    endfunction

    function packet_c traffic_packet(int lane, shape_c shape);
      packet_c p;
      shape.config_spi = (lane != 0);
      for (int tries = 0; tries < 50; tries++) begin
        p = data_packet(plan, shape);
        if (decided(p)) begin
          return p;
        end
      end
      fail($sformatf("bench: no packet with a decided result for lane %0d after 50 tries", lane));
      return p;
    endfunction

    function shape_c mixed_shape(int gap_max);
      shape_c s;
      s = new();
      s.gap_max = gap_max;
      s.forge = chance(20);
      s.long_tlvs = chance(20);
      if (chance(10)) begin
        s.extra_flits = random_range(1, 2);
      end
      return s;
    endfunction

    // model side of an accepted flit
    function void data_options(int lane, expect_c e);
      int newest;
      int oldest;
      bit known;
      outcome_t outcome;
      header_t header;
      int flits;

      header = monitor_header[lane];
      flits = monitor_flits[lane];
      newest = history.size();
      oldest = newest;
      if (lane != 0) begin
        oldest = 0;
        for (int i = newest - 1; i >= 0; i--) begin
          if (history[i].last_cycle >= 0 && history[i].last_cycle + CONFIG_WINDOW <= e.first_cycle) begin
            oldest = i + 1;
            break;
          end
        end
      end

      known = model.classify(header, flits, outcome);
      e.add(outcome);
      for (int v = newest - 1; v >= oldest; v--) begin
        model.poke(history[v].table_id, history[v].index, history[v].old_value, history[v].old_known);
        known &= model.classify(header, flits, outcome);
        e.add(outcome);
      end
      for (int v = oldest; v < newest; v++) begin
        model.poke(history[v].table_id, history[v].index, history[v].new_value, 1'b1);
      end
      if (!known) begin
        fail($sformatf("bench: %s reads table entries of unknown contents", lane_text(lane, e.packet)));
      end
    endfunction

    function void complete_packet(int lane, bit [TAG_BITS-1:0] tag);
      expect_c e;
      outcome_t outcome;
      e = new();
      e.packet = monitor_packet[lane];
      e.first_cycle = monitor_first[lane];
      e.last_cycle = cycle;
      e.tag = tag;
      e.measure = measuring;
      if (monitor_config[lane]) begin
        command_t c;
        c = monitor_command[lane];
        e.is_config = 1'b1;
        e.write = monitor_write[lane];
        if (e.write != null) begin
          e.write.last_cycle = cycle;
        end
        outcome = '0;
        outcome.hit = c.carried_out;
        if (c.is_read && !c.read_known) begin
          bit [127:0] values [$];
          e.lazy = 1'b1;
          e.lazy_table = c.table_id;
          e.lazy_index = c.index;
          e.lazy_half = c.half;
          e.lazy_epoch = model.epoch(c.table_id, c.index);
          model.choices(c.table_id, c.index, values);
          e.any_value = (values.size() == 0);
          foreach (values[i]) begin
            outcome.action = nsh_tables::read_half(c.table_id, values[i], c.half);
            e.add(outcome);
          end
        end else begin
          outcome.action = c.is_read ? c.read_value : '0;
          e.add(outcome);
        end
      end else begin
        data_options(lane, e);
      end
      expected[lane].push_back(e);
      monitor_active[lane] = 1'b0;
    endfunction

    function void monitor_accept(int lane, flit_c f);
      if (!monitor_active[lane]) begin
        if (!f.first) begin
          if (!monitor_discard[lane]) begin
            fail($sformatf("bench: %s flit without hdr_first outside a packet", lane_text(lane, f.packet)));
          end
          flits_discarded++;
          return;
        end
        monitor_active[lane] = 1'b1;
        monitor_discard[lane] = 1'b0;
        monitor_header[lane] = '0;
        monitor_flits[lane] = 0;
        monitor_first[lane] = cycle;
        monitor_packet[lane] = f.packet;
        monitor_config[lane] = 1'b0;
        monitor_write[lane] = null;
        if (lane == 0 && f.data[FLIT_BITS-33 -: 24] == CONFIG_SPI) begin
          header_t header;
          command_t c;
          header = '0;
          header[HEADER_BITS-1 -: FLIT_BITS] = f.data;
          c = model.command(header);
          monitor_config[lane] = 1'b1;
          monitor_command[lane] = c;
          if (c.is_write && c.carried_out) begin
            write_c w;
            w = new();
            w.first_cycle = cycle;
            w.table_id = c.table_id;
            w.index = c.index;
            w.old_value = c.old_value;
            w.old_known = c.old_known;
            w.new_value = c.new_value;
            history.push_back(w);
            monitor_write[lane] = w;
          end
        end
      end
      if (monitor_flits[lane] < HEADER_FLITS) begin
        monitor_header[lane][HEADER_BITS-1-FLIT_BITS*monitor_flits[lane] -: FLIT_BITS] = f.data;
      end
      monitor_flits[lane]++;
      if (f.last) begin
        complete_packet(lane, f.tag);
      end
    endfunction

    // result side
    function void check_result(int lane);
      expect_c e;
      outcome_t got;
      bit [TAG_BITS-1:0] tag;
      int latency;

      got.hit = res_hit[lane];
      got.rule = res_rule[lane*RULE_BITS +: RULE_BITS];
      got.action = res_action[lane*ACTION_BITS +: ACTION_BITS];
      tag = res_tag[lane*TAG_BITS +: TAG_BITS];
      // the action may be unknown only for a read of an entry that was never written
      if ($isunknown({res_hit[lane], res_rule[lane*RULE_BITS +: RULE_BITS], res_tag[lane*TAG_BITS +: TAG_BITS]})
          || ($isunknown(res_action[lane*ACTION_BITS +: ACTION_BITS]) && !(expected[lane].size() > 0 && expected[lane][0].any_value))) begin
        fail($sformatf("lane %0d result has unknown bits: hit %b rule %b tag %b action %h", lane, res_hit[lane],
                       res_rule[lane*RULE_BITS +: RULE_BITS], res_tag[lane*TAG_BITS +: TAG_BITS], res_action[lane*ACTION_BITS +: ACTION_BITS]));
      end
      if (expected[lane].size() == 0) begin
        fail($sformatf("lane %0d result with no packet outstanding: tag %02h %s", lane, tag, outcome_text(got)));
        return;
      end
      e = expected[lane].pop_front();
      results_checked++;
      latency = int'(cycle - e.last_cycle);
      result_latency[e.packet] = latency;
      result_cycle[e.packet] = cycle;

      // a read of an SRAM entry that a reset left old or new
      if (e.lazy && model.epoch(e.lazy_table, e.lazy_index) == e.lazy_epoch) begin
        bit [127:0] values [$];
        outcome_t outcome;
        model.choices(e.lazy_table, e.lazy_index, values);
        e.options.delete();
        e.any_value = (values.size() == 0);
        outcome = '0;
        outcome.hit = 1'b1;
        foreach (values[i]) begin
          outcome.action = nsh_tables::read_half(e.lazy_table, values[i], e.lazy_half);
          e.add(outcome);
        end
      end

      if (e.options.size() > 1) begin
        results_either++;
      end
      if (verbose) begin
        $display("cycle %0d %s tag %02h: %s, %0d cycles after its last flit", cycle, lane_text(lane, e.packet), tag, outcome_text(got), latency);
      end
      if (tag != e.tag) begin
        fail($sformatf("%s: tag %02h, expected %02h (result %s; expected %s)", lane_text(lane, e.packet), tag, e.tag,
                       outcome_text(got), e.text()));
      end else if (!e.allows(got)) begin
        fail($sformatf("%s tag %02h: got %s, expected %s", lane_text(lane, e.packet), tag, outcome_text(got), e.text()));
      end
      if (e.lazy) begin
        model.narrow(e.lazy_table, e.lazy_index, e.lazy_half, got.action);
      end
      if (e.write != null) begin
        e.write.confirmed = 1'b1;
      end

      if (e.measure) begin
        measured_results++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (strict_latency && latency > LATENCY_LIMIT) begin
          fail($sformatf("%s: result %0d cycles after its last flit, beyond the limit of %0d", lane_text(lane, e.packet), latency, LATENCY_LIMIT));
        end else if (strict_latency && latency != TOP_LATENCY) begin
          fail($sformatf("%s: result %0d cycles after its last flit, specified %0d", lane_text(lane, e.packet), latency, TOP_LATENCY));
        end
      end
    endfunction

    // a core reset has acted: in-flight packets are gone, SRAM writes in flight may or may not have landed
    function void core_reset_acts();
      bit [127:0] values [int][$];
      bit unknown_old [int];
      for (int i = 0; i < LANES; i++) begin
        packets_dropped += expected[i].size();
        if (monitor_active[i]) begin
          packets_dropped++;
        end
        expected[i].delete();
        monitor_active[i] = 1'b0;
        monitor_discard[i] = 1'b1;
      end
      foreach (history[i]) begin
        write_c w;
        int slot;
        w = history[i];
        if (!w.confirmed && (w.table_id == T_MATCH || w.table_id == T_ACTION)) begin
          slot = w.table_id * 65536 + w.index;
          if (!values.exists(slot)) begin
            values[slot] = {};
            if (w.old_known) begin
              values[slot].push_back(w.old_value);
            end else begin
              unknown_old[slot] = 1'b1;
            end
          end
          values[slot].push_back(w.new_value);
        end
      end
      foreach (values[slot]) begin
        if (unknown_old.exists(slot)) begin
          model.put(slot / 65536, slot % 65536, '0, 1'b0);
        end else begin
          model.make_uncertain(slot / 65536, slot % 65536, values[slot]);
        end
      end
      model.reset();
      history.delete();
      core_resets++;
    endfunction

    function void next_phase(bit reset_n, ref phase_e phase, ref int edges);
      case (phase)
        PHASE_RUN: begin
          if (!reset_n) begin
            phase = PHASE_FALL;
            edges = 1;
          end
        end
        PHASE_FALL: begin
          edges++;
          if (edges >= 3) begin
            phase = PHASE_HELD;
          end
        end
        PHASE_HELD: begin
          if (reset_n) begin
            phase = PHASE_RISE;
            edges = 1;
          end
        end
        default: begin
          if (!reset_n) begin
            phase = PHASE_FALL;
            edges = 1;
          end else begin
            edges++;
            if (edges >= 3) begin
              phase = PHASE_RUN;
            end
          end
        end
      endcase
    endfunction

    // core clock edge: outputs as they were before the edge, then the next inputs
    function void core_edge(logic reset_n, logic [LANES-1:0] ready_port, logic [LANES-1:0] valid_port, logic [LANES-1:0] hit_port,
                           logic [LANES*RULE_BITS-1:0] rule_port, logic [LANES*ACTION_BITS-1:0] action_port, logic [LANES*TAG_BITS-1:0] tag_port);
      bit [LANES-1:0] ready;
      bit [LANES-1:0] accepted;
      phase_e previous;

      core_rst_n = reset_n;
      hdr_ready = ready_port;
      res_valid = valid_port;
      res_hit = hit_port;
      res_rule = rule_port;
      res_action = action_port;
      res_tag = tag_port;
      cycle++;
      previous = core_phase;
      if (core_phase == PHASE_FALL && core_rst_n !== 1'b0) begin
        fail("bench: core reset shorter than three edges");
      end
      next_phase(core_rst_n === 1'b1, core_phase, core_phase_edges);
      if (previous == PHASE_FALL && core_phase == PHASE_HELD) begin
        if (core_judged) begin
          core_reset_acts();
        end
        core_judged = 1'b1;
      end
      if (previous == PHASE_HELD && core_phase == PHASE_RISE) begin
        core_rise_cycle = cycle;
        ready_since_rise = 1'b0;
      end

      if (core_judged && ($isunknown(hdr_ready) || $isunknown(res_valid))) begin
        fail($sformatf("unknown control output: hdr_ready %b res_valid %b", hdr_ready, res_valid));
      end
      ready = hdr_ready;
      for (int i = 0; i < LANES; i++) begin
        accepted[i] = drive_valid[i] && ready[i] && offered[i] != null;
        edge_offered[i] = drive_valid[i] && offered[i] != null;
        edge_first[i] = offered[i] != null && offered[i].first;
        edge_packet[i] = (offered[i] != null) ? offered[i].packet : 0;
      end
      edge_taken = (core_phase == PHASE_RUN) ? accepted : '0;

      if (core_judged) begin
        if (core_phase == PHASE_HELD || core_phase == PHASE_RISE) begin
          if (ready != 0 || res_valid !== 0) begin
            fail($sformatf("core reset: hdr_ready %b res_valid %b, expected 0", ready, res_valid));
          end
        end
        if (core_phase == PHASE_RUN && ready != 0) begin
          ready_since_rise = 1'b1;
        end
        if (core_phase == PHASE_RUN && core_rise_cycle > 0 && cycle - core_rise_cycle == READY_TIMEOUT && !ready_since_rise) begin
          fail($sformatf("no lane ready %0d cycles after core reset release", READY_TIMEOUT));
        end

        // lanes in order, so lane 0's configuration comes first
        for (int i = 0; i < LANES; i++) begin
          if (accepted[i]) begin
            flits_accepted++;
            accepted_flits[offered[i].packet] = accepted_flits.exists(offered[i].packet) ? accepted_flits[offered[i].packet] + 1 : 1;
            if (i == 0) begin
              lane0_flits++;
            end
            if (core_phase == PHASE_RUN) begin
              monitor_accept(i, offered[i]);
            end else begin
              flits_discarded++;
            end
          end
        end

        if (core_phase == PHASE_RUN || core_phase == PHASE_FALL) begin
          for (int i = 0; i < LANES; i++) begin
            if (res_valid[i] === 1'b1) begin
              check_result(i);
            end
            if (expected[i].size() > 0 && cycle - expected[i][0].last_cycle > RESULT_TIMEOUT) begin
              fail($sformatf("%s tag %02h: no result %0d cycles after its last flit", lane_text(i, expected[i][0].packet),
                             expected[i][0].tag, RESULT_TIMEOUT));
              void'(expected[i].pop_front());
            end
          end
        end
      end

      if (window) begin
        window_cycles++;
        for (int i = 0; i < LANES; i++) begin
          if (accepted[i]) begin
            window_flits++;
          end else if (drive_valid[i]) begin
            window_stalls++;
          end
        end
      end

      // senders
      for (int i = 0; i < LANES; i++) begin
        if (accepted[i]) begin
          offered[i] = null;
        end
        if (offered[i] == null) begin
          if (next_flit[i] == null && send_queue[i].size() > 0) begin
            next_flit[i] = send_queue[i].pop_front();
            wait_left[i] = next_flit[i].gap;
          end
          if (next_flit[i] != null) begin
            if (wait_left[i] <= 0) begin
              offered[i] = next_flit[i];
              next_flit[i] = null;
            end else begin
              wait_left[i]--;
            end
          end
        end
        if (offered[i] != null) begin
          drive_valid[i] = 1'b1;
          drive_first[i] = offered[i].first;
          drive_last[i] = offered[i].last;
          drive_tag[i*TAG_BITS +: TAG_BITS] = offered[i].tag;
          drive_data[i*FLIT_BITS +: FLIT_BITS] = offered[i].data;
        end else begin
          bit [63:0] noise;
          noise = random64();
          drive_valid[i] = 1'b0;
          drive_first[i] = noise[0];
          drive_last[i] = noise[1];
          drive_tag[i*TAG_BITS +: TAG_BITS] = noise[15:8];
          if (noise[7:4] == 0) begin
            drive_data[i*FLIT_BITS +: FLIT_BITS] = random512();
          end
        end
      end
    endfunction

    // pass-through bus: two stages, emptied by its reset
    bit in_valid_history [4];
    bit [BUS_BITS-1:0] in_data_history [4];

    function void buf_edge(logic reset_n, logic out_valid, logic [BUS_BITS-1:0] out_data);
      phase_e previous;
      longint source;
      bit exact;
      bit lenient;
      bit zero;

      buf_rst_n = reset_n;
      pb_out_valid = out_valid;
      pb_out_data = out_data;
      buf_cycle++;
      previous = buf_phase;
      if (buf_phase == PHASE_FALL && buf_rst_n !== 1'b0) begin
        fail("bench: bus reset shorter than three edges");
      end
      next_phase(buf_rst_n === 1'b1, buf_phase, buf_phase_edges);
      if (previous == PHASE_FALL && buf_phase == PHASE_HELD) begin
        buf_judged = 1'b1;
      end
      if (previous == PHASE_HELD && buf_phase == PHASE_RISE) begin
        buf_rise_cycle = buf_cycle;
      end

      in_valid_history[buf_cycle % 4] = bus_valid;
      in_data_history[buf_cycle % 4] = bus_data;
      source = buf_cycle - 2;

      if (buf_judged) begin
        exact = 1'b0;
        lenient = 1'b0;
        zero = 1'b0;
        case (buf_phase)
          PHASE_FALL: lenient = 1'b1;
          PHASE_HELD: zero = 1'b1;
          default: begin
            // words taken before the synchronised release must never come out
            if (source < buf_rise_cycle + 2) begin
              zero = 1'b1;
            end else if (source == buf_rise_cycle + 2) begin
              lenient = 1'b1;
            end else begin
              exact = 1'b1;
            end
          end
        endcase
        if ($isunknown(pb_out_valid)) begin
          fail("pb_out_valid unknown");
        end else if (zero && pb_out_valid) begin
          fail($sformatf("bus reset: pb_out_valid 1 at bus edge %0d", buf_cycle));
        end else if ((exact || lenient) && pb_out_valid) begin
          if (!in_valid_history[source % 4]) begin
            fail($sformatf("pb_out_valid 1 at bus edge %0d, no word two cycles before", buf_cycle));
          end else if (pb_out_data !== in_data_history[source % 4]) begin
            fail($sformatf("pb_out_data at bus edge %0d differs from the word of edge %0d", buf_cycle, source));
          end else begin
            bus_words++;
          end
        end else if (exact && !pb_out_valid && in_valid_history[source % 4]) begin
          fail($sformatf("bus word of edge %0d lost", source));
        end
      end

      // a word in every cycle around a bus reset
      bus_valid = (buf_phase != PHASE_RUN || buf_cycle - buf_rise_cycle < 8) ? 1'b1 : chance(80);
      bus_data = {random512(), random512()};
    endfunction

    function plan_c default_plan(int rules);
      plan_c p;
      bit [KEY_BITS-1:0] samples [$];
      p = new();
      p.default_pairs();
      p.default_extractors();
      plan = p;
      shadow = shadow_of(p);
      for (int i = 0; i < rules; i++) begin
        packet_c x;
        x = data_packet(p, mixed_shape(0));
        samples.push_back(shadow.key(x.header(), x.flits));
      end
      p.default_rules(rules, samples);
      return p;
    endfunction

    function void traffic(bit [LANES-1:0] mask, int gap_max);
      for (int i = 0; i < LANES; i++) begin
        traffic_shape[i] = null;
        traffic_gap[i] = gap_max;
        traffic_on[i] = mask[i];
      end
    endfunction

    function int unsigned test_hash(string name);
      int unsigned h;
      h = 32'd2166136261;
      for (int i = 0; i < name.len(); i++) begin
        h = (h ^ 32'(name[i])) * 32'd16777619;
      end
      return h;
    endfunction

    // a write that software tracks, so that traffic keeps to table entries of known contents
    function void tracked_write(int table_id, int index, bit [127:0] value);
      bit [127:0] kept;
      kept = value & nsh_tables::write_mask(table_id);
      config_write(table_id, index, value);
      shadow.put(table_id, index, kept, 1'b1);
      if (table_id == T_PAIR) begin
        plan.pair[index] = kept[24:0];
      end else if (table_id == T_EXTRACT) begin
        plan.extractor[index] = kept[15:0];
      end else if (table_id == T_ENABLE) begin
        plan.enable = kept;
      end
    endfunction

    // extractors that read only bytes drawn from the alphabet
    function bit [15:0] plain_extractor();
      int kind;
      kind = random_range(0, 9);
      if (kind < 3) begin
        return plan_c::extract_entry(1, 0, 0, random_range(4, 8));
      end else if (kind < 9) begin
        return plan_c::extract_entry(1, 1, random_range(0, 7), random_range(4, 140));
      end
      return plan_c::extract_entry(0, 1'(random32()), random_range(0, 7), random_range(0, 255));
    endfunction

    function bit [24:0] random_pair();
      return {1'(chance(85)), 16'h0100 + 16'(random_range(0, 3)) * 16'h0111 + 16'(random_range(0, 7)), 8'h10 + 8'(random_range(0, 7))};
    endfunction

    // scratch SRAM entries that traffic never reads: key byte 15 rows off the alphabet, and unused rules
    int scratch_rows [$] = '{256 * 15 + 8'h70, 256 * 15 + 8'h71, 256 * 15 + 8'h72, 256 * 15 + 8'h73};
    int scratch_actions [$] = '{125, 126, 127};

    function void scratch_write(int n);
      if (n % 2 == 0) begin
        config_write(T_MATCH, scratch_rows[(n / 2) % scratch_rows.size()], random128());
      end else begin
        config_write(T_ACTION, scratch_actions[(n / 2) % scratch_actions.size()], random128());
      end
    endfunction

    // register writes that keep traffic decided
    function void register_write(int n);
      case (n % 3)
        0: tracked_write(T_PAIR, random_range(0, PAIRS - 1), {random128() & ~128'h1FF_FFFF} | 128'(random_pair()));
        1: tracked_write(T_EXTRACT, random_range(0, FIELDS - 1), {random128() & ~128'hC7FF} | 128'(plain_extractor()));
        default: tracked_write(T_ENABLE, 0, plan_enable_all & random128());
      endcase
    endfunction

    bit [RULES-1:0] plan_enable_all;

    // every pipe's registers and the scratch entries
    function void read_every_pipe(bit all_registers, bit scratch);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (all_registers) begin
          for (int j = 0; j < PAIRS; j++) begin
            config_read(pipe, T_PAIR, j, 1'(random32()));
          end
          for (int e = 0; e < FIELDS; e++) begin
            config_read(pipe, T_EXTRACT, e, 1'(random32()));
          end
        end else begin
          config_read(pipe, T_PAIR, (pipe + random_range(0, 7)) % PAIRS, 1'(random32()));
          config_read(pipe, T_EXTRACT, (pipe + random_range(0, 7)) % FIELDS, 1'(random32()));
        end
        config_read(pipe, T_ENABLE, 0, 1'b0);
        config_read(pipe, T_ENABLE, 0, 1'b1);
        if (scratch) begin
          foreach (scratch_rows[i]) begin
            config_read(pipe, T_MATCH, scratch_rows[i], 1'(pipe + i));
          end
          foreach (scratch_actions[i]) begin
            config_read(pipe, T_ACTION, scratch_actions[i], 1'(random32()));
          end
        end
      end
    endfunction

    int accepted_flits [int];

    longint lane0_flits = 0;

    // malformed headers, each with a rule that takes exactly its key
    packet_c directed [$];

    function packet_c header_only(int length_field, int md, int flits);
      packet_c p;
      p = new(flits);
      p.set_length(length_field);
      p.set_md(md, 4'h0);
      p.set_spi({random_letter(), random_letter(), 8'h5A});
      return p;
    endfunction

    function void add_directed(packet_c p, string label);
      p.label = label;
      directed.push_back(p);
    endfunction

    function void rules_for_directed(plan_c p, int first_rule, int end_rule);
      nsh_tables t;
      bit [KEY_BITS-1:0] keys [$];
      int r;
      t = shadow_of(p);
      r = first_rule;
      foreach (directed[i]) begin
        bit [KEY_BITS-1:0] key;
        bit seen;
        key = t.key(directed[i].header(), directed[i].flits);
        seen = 1'b0;
        foreach (keys[j]) begin
          if (keys[j] == key) begin
            seen = 1'b1;
          end
        end
        if (!seen && r < end_rule) begin
          keys.push_back(key);
          p.exact_rule(r, key);
          r++;
        end
      end
    endfunction

    function void forge_after(packet_c packet, plan_c p, int start);
      for (int position = start; position + 4 <= packet.bytes.size(); position += 4) begin
        int j;
        j = random_range(0, 6);
        void'(packet.put_tlv(position, p.pair[j][23:8], p.pair[j][7:0], random_range(4, 12), 1'b0));
        position += 8;
      end
    endfunction

    function void malformed_set(plan_c p);
      packet_c x;
      int t;

      // length 0 and 1, pairs forged in the bytes after
      for (int length = 0; length < 3; length++) begin
        x = header_only(length, 2, 1);
        forge_after(x, p, 8);
        add_directed(x, $sformatf("length %0d, pairs forged after the header", length));
      end

      // pairs forged at the header length, at several lengths and across flit ends
      for (int i = 0; i < 10; i++) begin
        int lengths [10] = '{3, 5, 9, 15, 16, 17, 31, 32, 47, 48};
        int length;
        length = lengths[i];
        x = header_only(length, 2, (4 * length) / 64 + 1);
        t = 8;
        while (t + 4 < 4 * length) begin
          int n;
          int j;
          n = 4 * length - t - 4;
          n = (n > 16) ? random_range(0, 16) : n;
          j = random_range(0, 6);
          t = x.put_tlv(t, p.pair[j][23:8], p.pair[j][7:0], n, 1'(random32()));
        end
        forge_after(x, p, t);
        add_directed(x, $sformatf("length %0d, pairs forged from byte %0d", length, t));
      end

      // header length beyond the flits delivered
      for (int flits = 1; flits <= 3; flits++) begin
        x = header_only(63, 2, flits);
        t = 8;
        while (t < 4 * 63) begin
          int j;
          j = random_range(0, 6);
          t = x.put_tlv(t, p.pair[j][23:8], p.pair[j][7:0], random_range(0, 40), 1'b0);
        end
        add_directed(x, $sformatf("length 63 in %0d flits", flits));
      end

      // tlv running past the header length
      for (int length = 6; length < 20; length += 3) begin
        x = header_only(length, 2, 2);
        t = x.put_tlv(8, p.pair[0][23:8], p.pair[0][7:0], 2, 1'b0);
        t = x.put_tlv(t, p.pair[3][23:8], p.pair[3][7:0], 60, 1'b0);
        add_directed(x, $sformatf("length %0d, tlv of pair 3 runs past it", length));
      end

      // md type other than 2, context bytes that look like programmed pairs
      for (int i = 0; i < 6; i++) begin
        int mds [6] = '{0, 1, 3, 15, 1, 1};
        x = header_only(random_range(6, 40), mds[i], 2);
        t = 8;
        while (t < 120) begin
          int j;
          j = random_range(0, 6);
          t = x.put_tlv(t, p.pair[j][23:8], p.pair[j][7:0], random_range(2, 12), 1'b0);
        end
        add_directed(x, $sformatf("md type %0d with pairs in its context bytes", mds[i]));
      end

      // md type 2 with the upper bits of its byte set
      x = header_only(20, 2, 2);
      x.set_md(2, 4'hF);
      t = x.put_tlv(8, p.pair[0][23:8], p.pair[0][7:0], 6, 1'b1);
      t = x.put_tlv(t, p.pair[1][23:8], p.pair[1][7:0], 6, 1'b0);
      add_directed(x, "md byte F2");

      // short matched tlv followed by another: fields past its unpadded end are 0
      for (int n = 0; n < 8; n++) begin
        x = header_only(16, 2, 1);
        t = x.put_tlv(8, p.pair[0][23:8], p.pair[0][7:0], n, 1'(n % 2));
        t = x.put_tlv(t, p.pair[1][23:8], p.pair[1][7:0], 8, 1'b0);
        t = x.put_tlv(t, p.pair[2][23:8], p.pair[2][7:0], 4, 1'b0);
        add_directed(x, $sformatf("short tlv of length %0d then another", n));
      end

      // the same pair twice, a near miss, the invalid pair
      x = header_only(30, 2, 2);
      t = x.put_tlv(8, p.pair[0][23:8], p.pair[0][7:0] ^ 8'h01, 8, 1'b0);
      t = x.put_tlv(t, p.pair[7][23:8], p.pair[7][7:0], 8, 1'b0);
      t = x.put_tlv(t, p.pair[0][23:8], p.pair[0][7:0], 8, 1'b0);
      t = x.put_tlv(t, p.pair[0][23:8], p.pair[0][7:0], 8, 1'b0);
      add_directed(x, "near miss, invalid pair, pair 0 twice");

      // more than four flits, tags differ in every flit
      for (int flits = 5; flits <= 7; flits++) begin
        x = header_only(random_range(48, 63), 2, flits);
        t = 8;
        while (t < 4 * 48) begin
          int j;
          j = random_range(0, 6);
          t = x.put_tlv(t, p.pair[j][23:8], p.pair[j][7:0], random_range(0, 30), 1'b0);
        end
        forge_after(x, p, 256);
        add_directed(x, $sformatf("%0d flits", flits));
      end

      // hdr_first set in the middle of a packet
      for (int flits = 2; flits <= 4; flits++) begin
        x = header_only(random_range(16 * flits - 15, 16 * flits - 1), 2, flits);
        t = 8;
        while (t < 4 * (16 * flits - 16)) begin
          int j;
          j = random_range(0, 6);
          t = x.put_tlv(t, p.pair[j][23:8], p.pair[j][7:0], random_range(0, 30), 1'b0);
        end
        for (int f = 1; f < flits; f++) begin
          x.firsts[f] = 1'b1;
        end
        add_directed(x, $sformatf("%0d flits, hdr_first on every flit", flits));
      end
    endfunction

    // a configuration write waits for a packet with a long gap, and packets see a write wholly or not at all
    function packet_c split_packet(plan_c p, bit [24:0] early, bit [24:0] late, int lane);
      packet_c x;
      int t;
      x = new(HEADER_FLITS);
      x.set_length(63);
      x.set_md(2, 4'h0);
      x.set_spi({random_letter(), random_letter(), (lane == 0) ? 8'h00 : random_letter()});
      t = x.put_tlv(8, early[23:8], early[7:0], 8, 1'b0);
      x.put16(12, (early == p.pair[0]) ? 16'h3CC3 : 16'h5AA5);
      t = x.put_tlv(t, 16'h7E7E, 8'h7E, 112, 1'b0);
      t = x.put_tlv(t, late[23:8], late[7:0], 8, 1'b0);
      x.put16(140, (late == p.pair[0]) ? 16'h3CC3 : 16'h5AA5);
      void'(x.put_tlv(t, 16'h7E7E, 8'h7E, 100, 1'b0));
      return x;
    endfunction

    // rule swap through the rule-enable register, staged at a free index of the same priority
    function void stage_rule(plan_c p, int index, bit [7:0] high [$], bit [7:0] low [$]);
      for (int k = 0; k < KEY_BYTES; k++) begin
        p.constrained[index][k] = 1'b0;
        p.accepted[index][k] = '1;
      end
      p.constrained[index][1] = 1'b1;
      p.accepted[index][1] = '0;
      foreach (high[i]) begin
        p.accepted[index][1][high[i]] = 1'b1;
      end
      p.constrained[index][0] = 1'b1;
      p.accepted[index][0] = '0;
      foreach (low[i]) begin
        p.accepted[index][0][low[i]] = 1'b1;
      end
      p.prepared[index] = 1'b1;
      for (int k = 0; k < 2; k++) begin
        for (int i = 0; i < p.values[k].size(); i++) begin
          tracked_write(T_MATCH, 256 * k + int'(p.values[k][i]), p.row(k, p.values[k][i]));
        end
      end
      p.action[index] = random64();
      tracked_write(T_ACTION, index, 128'(p.action[index]));
    endfunction

    function void stage_rule_plan(plan_c p, int index, bit [7:0] high [$], bit [7:0] low [$]);
      for (int k = 0; k < KEY_BYTES; k++) begin
        p.constrained[index][k] = 1'b0;
        p.accepted[index][k] = '1;
      end
      p.constrained[index][1] = 1'b1;
      p.accepted[index][1] = '0;
      foreach (high[i]) begin
        p.accepted[index][1][high[i]] = 1'b1;
      end
      p.constrained[index][0] = 1'b1;
      p.accepted[index][0] = '0;
      foreach (low[i]) begin
        p.accepted[index][0][low[i]] = 1'b1;
      end
    endfunction

    // background traffic, topped up between edges
    function void top_up();

      for (int i = 0; i < LANES; i++) begin
        if (traffic_on[i] && send_queue[i].size() < 6) begin
          void'(send(traffic_packet(i, (traffic_shape[i] != null) ? traffic_shape[i] : mixed_shape(traffic_gap[i])), i));
        end
      end
    endfunction

    task wait_cycles(int count);
      repeat (count) @(negedge vif.core_clk);
    endtask

    task wait_idle(bit [LANES-1:0] mask);
      @(negedge vif.core_clk);
      while (!lanes_idle(mask)) begin
        @(negedge vif.core_clk);
      end
    endtask

    // resets at arbitrary times, held for their minimum length
    task core_reset_pulse();
      #(core_period * (0.05 + 0.9 * random_range(0, 999) / 1000.0));
      vif.core_rst_n = 1'b0;
      #(core_period * CORE_RESET_CYCLES);
      vif.core_rst_n = 1'b1;
    endtask

    task buf_reset_pulse();
      #(buf_period * (0.05 + 0.9 * random_range(0, 999) / 1000.0));
      vif.buf_rst_n = 1'b0;
      #(buf_period * BUF_RESET_CYCLES);
      vif.buf_rst_n = 1'b1;
    endtask

    task wait_core_running();
      @(negedge vif.core_clk);
      while (core_phase != PHASE_RUN || hdr_ready !== {LANES{1'b1}}) begin
        @(negedge vif.core_clk);
      end
    endtask

    // power-up: both resets low from time 0 for their minimum length
    task bring_up();
      fork
        begin
          #(core_period * (CORE_RESET_CYCLES + 0.05 + 0.9 * random_range(0, 999) / 1000.0));
          vif.core_rst_n = 1'b1;
        end
        begin
          #(buf_period * (BUF_RESET_CYCLES + 0.05 + 0.9 * random_range(0, 999) / 1000.0));
          vif.buf_rst_n = 1'b1;
        end
      join
      wait_core_running();
    endtask

    task program_tables(plan_c p);
      use_plan(p);
      write_plan(p);
      wait_idle(4'b0001);
    endtask

    task wait_flits(int packet, int count);
      @(negedge vif.core_clk);
      while (!accepted_flits.exists(packet) || accepted_flits[packet] < count) begin
        @(negedge vif.core_clk);
      end
    endtask

    task wait_lane0_accepts(int count);
      longint target;
      target = lane0_flits + count;
      @(negedge vif.core_clk);
      while (lane0_flits < target) begin
        @(negedge vif.core_clk);
      end
    endtask

    // latency: one packet at a time on each lane, every header length
    task latency_lane(int lane);
      for (int n = 0; n < 24; n++) begin
        shape_c s;
        packet_c p;
        s = new();
        if (n < 16) begin
          s.length = 4 * n + lane;
          s.md = 2;
          s.long_tlvs = (n % 3 == 0);
          s.forge = (n % 4 == 1);
        end else begin
          case (n)
            16: s.md = 1;
            17: s.extra_flits = 2;
            18: s.gap_max = 4;
            19: begin
              s.length = random_range(40, 63);
              s.flits = 1;
            end
            20: begin
              s.length = 63;
              s.long_tlvs = 1;
            end
            21: begin
              s.length = 63;
              s.gap_max = 2;
              s.extra_flits = 1;
            end
            22: s.md = random_range(3, 15);
            default: s.forge = 1;
          endcase
        end
        p = traffic_packet(lane, s);
        p.label = $sformatf("latency %0d", n);
        void'(send(p, lane));
        wait_idle(4'(1 << lane));
        wait_cycles(random_range(0, 2));
      end
    endtask

    task test_latency();
      watchdog_cycles = 6000;
      bring_up();
      program_tables(default_plan(40));
      measuring = 1'b1;
      strict_latency = 1'b1;
      fork
        latency_lane(0);
        latency_lane(1);
        latency_lane(2);
        latency_lane(3);
      join
      measuring = 1'b0;
      if (measured_results < 4 * 24) begin
        fail($sformatf("latency: %0d results measured", measured_results));
      end
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // workload: all lanes back to back, no configuration while measured
    task test_workload();
      realtime start;
      int span;
      watchdog_cycles = 8000;
      span = 1500;
      bring_up();
      program_tables(default_plan(60));
      traffic(4'b1111, 0);
      wait_cycles(40);
      window = 1'b1;
      start = $realtime;
      wait_cycles(span);
      window = 1'b0;
      traffic(4'b0000, 0);
      $display("FIGURE flits_per_cycle %0.3f", real'(window_flits) / real'(window_cycles));
      $display("FIGURE window_start_ns %0.1f", start);
      $display("FIGURE window_end_ns %0.1f", $realtime);
      if (window_stalls > 0) begin
        fail($sformatf("workload: %0d offered flits not taken while no configuration command waited", window_stalls));
      end
      wait_idle(4'b1111);
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        config_read(pipe, T_ENABLE, 0, 1'(pipe));
      end
    endtask

    // configuration writes and reads of every table kind in mid-traffic
    task config_step(int n);
      if (n % 4 == 3) begin
        void'(send(traffic_packet(0, mixed_shape(2)), 0));
      end
    endtask

    task test_config();
      plan_c p;
      int n;
      bit [127:0] value;
      watchdog_cycles = 14000;
      bring_up();
      p = default_plan(40);
      program_tables(p);
      traffic(4'b1110, 4);
      n = 0;

      // every action, then read back from every pipe in turn
      for (int r = 0; r < RULES; r++) begin
        tracked_write(T_ACTION, r, random128());
        config_step(n++);
      end
      plan_enable_all = '1;
      for (int r = 0; r < RULES; r++) begin
        config_read(r % PIPES, T_ACTION, r, 1'(random32()));
        config_step(n++);
      end

      // pairs, extractors, rule enable: write with noise in the unused bits, read from two pipes
      for (int j = 0; j < PAIRS; j++) begin
        tracked_write(T_PAIR, j, {random128() & ~128'h1FF_FFFF} | 128'(random_pair()));
        config_read(j, T_PAIR, j, 1'(random32()));
        config_read((j + 3) % PIPES, T_PAIR, j, 1'(random32()));
        config_step(n++);
      end
      for (int e = 0; e < FIELDS; e++) begin
        tracked_write(T_EXTRACT, e, {random128() & ~128'hC7FF} | 128'(plain_extractor()));
        config_read(e, T_EXTRACT, e, 1'(random32()));
        config_read((e + 5) % PIPES, T_EXTRACT, e, 1'(random32()));
        config_step(n++);
      end
      for (int i = 0; i < 4; i++) begin
        tracked_write(T_ENABLE, 0, random128());
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          config_read(pipe, T_ENABLE, 0, 1'(pipe + i));
        end
        config_step(n++);
      end

      // match rows of every key byte, each read as two halves, the first read right behind its write
      for (int i = 0; i < 24; i++) begin
        int k;
        int row;
        k = (i < KEY_BYTES) ? i : random_range(0, KEY_BYTES - 1);
        row = 256 * k + int'(plan.values[k][random_range(0, plan.values[k].size() - 1)]);
        tracked_write(T_MATCH, row, random128());
        config_read(i % PIPES, T_MATCH, row, 1'b0);
        config_read((i + 1) % PIPES, T_MATCH, row, 1'b1);
        config_step(n++);
      end

      // commands that must change nothing
      begin
        int bad_tables [$] = '{5, 6, 8'h80, 8'hFF};
        bit [7:0] bad_opcodes [$] = '{8'h00, 8'h03, 8'h81, 8'hFF};
        int sizes [5] = '{PAIRS, FIELDS, 1, MATCH_ROWS, RULES};
        foreach (bad_opcodes[i]) begin
          void'(config_command(bad_opcodes[i], 0, random_range(0, 4), 0, 1'b0, random128()));
        end
        foreach (bad_tables[i]) begin
          void'(config_command(OP_WRITE, 0, bad_tables[i], 0, 1'b0, random128()));
          void'(config_command(OP_READ, 1, bad_tables[i], 0, 1'b0, random128()));
        end
        for (int t = 0; t < 5; t++) begin
          void'(config_command(OP_WRITE, 0, t, sizes[t], 1'b0, random128()));
          void'(config_command(OP_WRITE, 0, t, 16'hFFFF, 1'b0, random128()));
          void'(config_command(OP_READ, 2, t, sizes[t], 1'b1, random128()));
          config_step(n++);
        end
        config_read(3, T_PAIR, 0, 1'b0);
        config_read(4, T_EXTRACT, 0, 1'b0);
        config_read(5, T_ENABLE, 0, 1'b0);
        config_read(6, T_ACTION, 0, 1'b0);
      end

      // each pipe's copy of every table kind
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int k;
        k = random_range(0, KEY_BYTES - 1);
        config_read(pipe, T_PAIR, pipe, 1'b0);
        config_read(pipe, T_EXTRACT, 7 - pipe, 1'b1);
        config_read(pipe, T_ENABLE, 0, 1'(pipe));
        config_read(pipe, T_MATCH, 256 * k + int'(plan.values[k][pipe % plan.values[k].size()]), 1'(pipe >> 1));
        config_read(pipe, T_ACTION, 16 * pipe + random_range(0, 15), 1'b0);
        config_step(n++);
      end

      // registers again in mid-traffic, with lanes 1 to 3 in long packets
      for (int lane = 1; lane < LANES; lane++) begin
        shape_c s;
        s = new();
        s.length = random_range(40, 63);
        s.gap_max = 3;
        traffic_shape[lane] = s;
      end
      for (int i = 0; i < 24; i++) begin
        register_write(i);
        config_step(n++);
      end
      wait_idle(4'b0001);
      traffic(4'b0000, 0);
      wait_idle(4'b1111);
      read_every_pipe(1'b1, 1'b0);
    endtask

    task send_directed(int gap_max);
      foreach (directed[i]) begin
        int lane;
        lane = i % LANES;
        for (int f = 1; f < directed[i].flits; f++) begin
          directed[i].gaps[f] = random_range(0, gap_max);
        end
        void'(send(directed[i], lane));
      end
      wait_idle(4'b1111);
    endtask

    task test_malformed();
      plan_c p;
      plan_c q;
      packet_c first_pass [$];
      watchdog_cycles = 8000;
      bring_up();
      p = new();
      p.default_pairs();
      p.extractor[0] = plan_c::extract_entry(1, 0, 0, 4);
      p.extractor[1] = plan_c::extract_entry(1, 0, 0, 6);
      p.extractor[2] = plan_c::extract_entry(1, 1, 0, 4);
      p.extractor[3] = plan_c::extract_entry(1, 1, 1, 2);
      p.extractor[4] = plan_c::extract_entry(1, 1, 2, 0);
      p.extractor[5] = plan_c::extract_entry(1, 1, 3, 12);
      p.extractor[6] = plan_c::extract_entry(1, 1, 0, 5);
      p.extractor[7] = plan_c::extract_entry(1, 1, 7, 4);
      p.scatter_decoys(4);
      malformed_set(p);
      rules_for_directed(p, 0, 60);
      first_pass = directed;

      // second pass with header fields at and past byte 7, and the last extractor on pair 6
      q = new();
      q.copy_registers(p);
      q.extractor[0] = plan_c::extract_entry(1, 0, 0, 2);
      q.extractor[1] = plan_c::extract_entry(1, 0, 0, 7);
      q.extractor[7] = plan_c::extract_entry(1, 1, 6, 4);
      directed.delete();
      malformed_set(p);
      rules_for_directed(q, 60, 120);
      p.take_rules(q, 60, 120);

      program_tables(p);
      begin
        packet_c second_pass [$];
        second_pass = directed;
        directed = first_pass;
        send_directed(3);
        program_extractors(q);
        directed = second_pass;
        send_directed(0);
      end
    endtask

    task program_extractors(plan_c q);
      for (int e = 0; e < FIELDS; e++) begin
        tracked_write(T_EXTRACT, e, 128'(q.extractor[e]));
      end
      wait_idle(4'b0001);
    endtask

    task test_tlv132();
      bit [7:0] case_bytes [0:TLV132_CASES*HEADER_BYTES-1];
      bit [KEY_BITS-1:0] case_keys [0:TLV132_CASES-1];
      plan_c p;
      nsh_tables t;
      watchdog_cycles = 6000;
      for (int i = 0; i < TLV132_CASES * HEADER_BYTES; i++) begin
        case_bytes[i] = 8'h00;
      end
      for (int c = 0; c < TLV132_CASES; c++) begin
        case_keys[c] = '0;
      end
      $readmemh("tests/cases/tlv132_headers.hex", case_bytes);
      $readmemh("tests/cases/tlv132_keys.hex", case_keys);
      if (case_bytes[1] == 8'h00 || case_keys[0] == '0) begin
        fail("tlv132: case files not read");
      end
      bring_up();

      p = new();
      p.default_pairs();
      p.pair[0] = {1'b1, 16'h0A01, 8'h21};
      p.pair[1] = {1'b1, 16'h0A02, 8'h22};
      p.pair[2] = {1'b1, 16'h0A03, 8'h23};
      p.extractor[0] = plan_c::extract_entry(1, 0, 0, 4);
      p.extractor[1] = plan_c::extract_entry(1, 0, 0, 6);
      p.extractor[2] = plan_c::extract_entry(1, 1, 0, 129);
      p.extractor[3] = plan_c::extract_entry(1, 1, 1, 4);
      p.extractor[4] = plan_c::extract_entry(1, 1, 0, 130);
      p.extractor[5] = plan_c::extract_entry(1, 1, 0, 4);
      p.extractor[6] = plan_c::extract_entry(1, 1, 2, 4);
      p.extractor[7] = plan_c::extract_entry(0, 1, 0, 128);
      p.scatter_decoys(4);
      t = shadow_of(p);

      directed.delete();
      for (int c = 0; c < TLV132_CASES; c++) begin
        for (int copy = 0; copy < LANES; copy++) begin
          packet_c x;
          x = new(HEADER_FLITS);
          for (int i = 0; i < HEADER_BYTES; i++) begin
            x.bytes[i] = case_bytes[c * HEADER_BYTES + i];
          end
          x.label = $sformatf("132-byte tlv at slot %0d", c + 2);
          if (copy == 0 && t.key(x.header(), x.flits) != case_keys[c]) begin
            fail($sformatf("tlv132: model key %032h for slot %0d, case file says %032h", t.key(x.header(), x.flits), c + 2, case_keys[c]));
          end
          directed.push_back(x);
        end
        p.exact_rule(c, case_keys[c]);
      end
      p.any_rule(100);
      program_tables(p);
      send_directed(2);
    endtask

    // every slot pair that the walker's second doubling step joins, with four starts from entry to land in
    // flit 1 and an odd exit. early's key shows a walker that drops the low exit bit and enters flit 2 a slot
    // too soon.
    function void exit_chains(plan_c p, nsh_tables t, ref packet_c batch [$]);
      for (int entry = 0; entry + 4 < FLIT_SLOTS; entry++) begin
        for (int land = entry + 4; land < FLIT_SLOTS; land++) begin
          packet_c x;
          packet_c early;
          bit shown;
          shown = 1'b0;
          for (int tries = 0; tries < 20 && !shown; tries++) begin
            x = exit_packet(p, entry, land, FLIT_SLOTS + 1 + 2 * random_range(0, 7), early);
            shown = t.key(x.header(), x.flits) != t.key(early.header(), early.flits);
          end
          if (!shown) begin
            fail($sformatf("no exit chain from slot %0d to %0d whose key shows an early entry", entry, land));
          end
          batch.push_back(x);
        end
      end
    endfunction

    // random tlv chains, each packet with a rule for its exact key, and every packet through every pipe
    task test_tlv_chains();
      watchdog_cycles = 40000;
      bring_up();
      for (int round = 0; round <= CHAIN_ROUNDS; round++) begin
        plan_c p;
        nsh_tables t;
        packet_c batch [$];
        int order [$];
        bit seen [bit [KEY_BITS-1:0]];
        p = new();
        chain_tables(p);
        p.scatter_decoys(4);
        // rows only for the key bytes that packets give
        for (int k = 0; k < KEY_BYTES; k++) begin
          p.values[k].delete();
        end
        t = shadow_of(p);
        for (int r = 0; r < RULES; r++) begin
          order.push_back(r);
        end
        shuffle(order);

        // the directed round comes last, so that the random rounds keep their packets
        if (round < CHAIN_ROUNDS) begin
          for (int i = 0; i < CHAIN_PACKETS; i++) begin
            batch.push_back(chain_packet(p));
          end
        end else begin
          exit_chains(p, t, batch);
        end
        foreach (batch[i]) begin
          bit [KEY_BITS-1:0] key;
          key = t.key(batch[i].header(), batch[i].flits);
          if (!seen.exists(key)) begin
            seen[key] = 1'b1;
            p.exact_rule(order[seen.size() - 1], key);
          end
        end
        program_tables(p);

        // two copies on each lane, since a lane's packets alternate between two pipes
        foreach (batch[i]) begin
          for (int lane = 0; lane < LANES; lane++) begin
            repeat (2) begin
              packet_c x;
              x = new(batch[i].flits);
              x.bytes = batch[i].bytes;
              x.label = $sformatf("round %0d, %s", round, batch[i].label);
              if (chance(10)) begin
                for (int f = 1; f < x.flits; f++) begin
                  x.gaps[f] = random_range(0, 2);
                end
              end
              void'(send(x, lane));
            end
          end
        end
        wait_idle(4'b1111);
      end
    endtask

    // core reset in mid-traffic with write tokens in flight, then every pipe's tables
    task scratch_setup();
      for (int i = 0; i < 2 * scratch_rows.size(); i++) begin
        scratch_write(i);
      end
      wait_idle(4'b0001);
    endtask

    task reset_round(bit core, bit bus, bit all_registers);
      traffic(4'b1110, 2);
      wait_cycles(random_range(5, 30));
      for (int i = 0; i < 30; i++) begin
        if (i % 3 == 2) begin
          register_write(i);
        end else begin
          scratch_write(i);
        end
      end
      wait_lane0_accepts(random_range(4, 20));
      fork
        if (core) begin
          core_reset_pulse();
        end
        if (bus) begin
          #(core_period * random_range(0, 4000) / 1000.0);
          buf_reset_pulse();
        end
      join
      if (core) begin
        wait_core_running();
      end
      wait_cycles(random_range(20, 60));
      traffic(4'b0000, 0);
      wait_idle(4'b1111);
      read_every_pipe(all_registers, 1'b1);
      wait_idle(4'b0001);
      write_registers(plan, 1'b1);
      wait_idle(4'b0001);
      traffic(4'b1111, 1);
      wait_cycles(120);
      traffic(4'b0000, 0);
      wait_idle(4'b1111);
    endtask

    task test_core_reset();
      plan_c p;
      watchdog_cycles = 16000;
      bring_up();
      p = default_plan(40);
      plan_enable_all = p.enable;
      program_tables(p);
      scratch_setup();
      reset_round(1'b1, 1'b0, 1'b0);
      reset_round(1'b1, 1'b0, 1'b0);
      reset_round(1'b1, 1'b0, 1'b1);
    endtask

    task test_both_reset();
      plan_c p;
      watchdog_cycles = 16000;
      bring_up();
      p = default_plan(40);
      plan_enable_all = p.enable;
      program_tables(p);
      scratch_setup();
      reset_round(1'b1, 1'b1, 1'b1);
      reset_round(1'b1, 1'b1, 1'b0);
    endtask

    // bus reset alone, lanes unaffected
    task test_buf_reset();
      watchdog_cycles = 8000;
      bring_up();
      program_tables(default_plan(30));
      traffic(4'b1111, 2);
      for (int i = 0; i < 8; i++) begin
        wait_cycles(random_range(8, 40));
        buf_reset_pulse();
      end
      wait_cycles(40);
      traffic(4'b0000, 0);
    endtask

    // core reset after each flit of a packet, the sender resuming it
    task test_reset_resume();
      plan_c p;
      watchdog_cycles = 12000;
      bring_up();
      p = default_plan(40);
      program_tables(p);
      for (int round = 0; round < 6; round++) begin
        int position;
        int interrupted [LANES];
        position = (round % 4) + 1;
        for (int lane = 0; lane < LANES; lane++) begin
          shape_c s;
          packet_c a;
          packet_c b;
          s = new();
          s.length = random_range(50, 63);
          s.flits = 4;
          a = traffic_packet(lane, s);
          a.label = $sformatf("interrupted after flit %0d", position);
          if (round >= 4) begin
            a.gaps[1] = random_range(0, 2);
            a.gaps[2] = random_range(0, 2);
            a.gaps[3] = random_range(0, 2);
          end
          // three idle cycles put the next flit on the lane, held, just as the reset takes effect
          if (position < 4) begin
            a.gaps[position] = (round < 4) ? 3 : 10;
          end
          interrupted[lane] = send(a, lane);
          b = traffic_packet(lane, mixed_shape(1));
          b.label = "after the interrupted packet";
          if (position == 4) begin
            b.gaps[0] = (round < 4) ? 3 : 10;
          end
          void'(send(b, lane));
          void'(send(traffic_packet(lane, mixed_shape(1)), lane));
        end
        wait_flits(interrupted[0], position);
        core_reset_pulse();
        wait_core_running();
        write_registers(plan, 1'b1);
        wait_idle(4'b1111);
      end
    endtask

    // one flit with both tlvs, so that the old and the new pair give different fields
    function packet_c short_packet(plan_c p, bit [24:0] first_pair, bit [24:0] second_pair, int lane);
      packet_c x;
      int t;
      x = new(1);
      x.set_length(10);
      x.set_md(2, 4'h0);
      x.set_spi({random_letter(), random_letter(), random_letter()});
      t = x.put_tlv(8, first_pair[23:8], first_pair[7:0], 4, 1'b0);
      x.put16(12, (first_pair == p.pair[0]) ? 16'h3CC3 : 16'h5AA5);
      t = x.put_tlv(t, second_pair[23:8], second_pair[7:0], 4, 1'b0);
      x.put16(t - 4, (second_pair == p.pair[0]) ? 16'h3CC3 : 16'h5AA5);
      return x;
    endfunction

    task test_config_gap();
      plan_c p;
      bit [24:0] old_pair;
      bit [24:0] new_pair;
      bit [KEY_BITS-1:0] key;
      watchdog_cycles = 10000;
      bring_up();
      p = new();
      p.default_pairs();
      for (int e = 0; e < FIELDS; e++) begin
        p.extractor[e] = plan_c::extract_entry(0, 1, 0, 4);
      end
      p.extractor[2] = plan_c::extract_entry(1, 1, 0, 4);
      p.scatter_decoys(4);
      old_pair = p.pair[0];
      new_pair = {1'b1, 16'h0E0E, 8'h0E};
      key = '0;
      key[32 +: 16] = 16'h5AA5;
      p.exact_rule(1, key);
      key[32 +: 16] = 16'h3CC3;
      p.exact_rule(2, key);
      key[32 +: 16] = 16'h0000;
      p.exact_rule(3, key);
      p.any_rule(50);
      program_tables(p);

      for (int round = 0; round < 4; round++) begin
        packet_c held;
        p.pair[0] = old_pair;

        // lanes 1 and 3 back to back, lane 2 holds a packet open for 60 cycles
        for (int i = 0; i < 12; i++) begin
          packet_c x;
          x = split_packet(p, (i % 2) ? old_pair : new_pair, (i % 2) ? new_pair : old_pair, 1);
          x.label = "split pair";
          void'(send(x, 1));
          x = split_packet(p, (i % 2) ? new_pair : old_pair, (i % 2) ? old_pair : new_pair, 3);
          x.label = "split pair";
          void'(send(x, 3));
          for (int lane = 1; lane < LANES; lane += 2) begin
            repeat (3) begin
              x = short_packet(p, old_pair, new_pair, lane);
              x.label = "both pairs in one flit";
              void'(send(x, lane));
            end
          end
        end
        held = split_packet(p, new_pair, old_pair, 2);
        held.label = "held open 60 cycles";
        held.gaps[round % 2 + 1] = 60;
        void'(send(held, 2));
        for (int i = 0; i < 4; i++) begin
          packet_c x;
          x = split_packet(p, (i % 2) ? old_pair : new_pair, (i % 2) ? new_pair : old_pair, 2);
          void'(send(x, 2));
        end
        wait_flits(held.id, round % 2 + 1);
        wait_cycles(3);
        tracked_write(T_PAIR, 0, 128'((round % 2 == 0) ? new_pair : old_pair));
        for (int i = 0; i < 4; i++) begin
          packet_c x;
          x = split_packet(p, (i % 2) ? old_pair : new_pair, (i % 2) ? new_pair : old_pair, 0);
          void'(send(x, 0));
        end
        wait_idle(4'b1111);
      end

      // every lane in mid-packet when the write arrives
      for (int round = 0; round < 4; round++) begin
        for (int lane = 1; lane < LANES; lane++) begin
          for (int i = 0; i < 4; i++) begin
            packet_c x;
            x = split_packet(p, (i % 2) ? old_pair : new_pair, (i % 2) ? new_pair : old_pair, lane);
            x.gaps[1] = random_range(1, 4);
            x.gaps[2] = random_range(1, 4);
            x.gaps[3] = random_range(1, 4);
            x.label = "spread flits";
            void'(send(x, lane));
          end
        end
        @(negedge vif.core_clk);
        while (!(monitor_active[1] && monitor_active[2] && monitor_active[3])) begin
          @(negedge vif.core_clk);
        end
        tracked_write(T_PAIR, 0, 128'((round % 2 == 0) ? new_pair : old_pair));
        wait_idle(4'b1111);
      end

      test_config_ready();
    endtask

    function packet_c single_flit(int lane, string label);
      shape_c s;
      packet_c x;
      s = new();
      s.flits = 1;
      s.length = random_range(2, 15);
      x = traffic_packet(lane, s);
      x.label = label;
      return x;
    endfunction

    function bit lanes_drained();
      for (int i = 0; i < LANES; i++) begin
        if (send_queue[i].size() > 0 || next_flit[i] != null || offered[i] != null) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // every offered flit is taken up to the configuration packet's last flit, no lane starts a packet while its
    // command waits, and every lane is ready again from READY_LEAD cycles before the command's result
    task watch_command(int command, string name, bit [LANES-1:0] streaming);
      longint first_cycle;
      longint last_cycle;
      int flits;
      int stuck;
      int stalls [LANES];
      bit [LANES-1:0] missing;
      longint start_cycle [$];
      int start_lane [$];
      int start_packet [$];
      longint seen_cycle [$];
      bit [LANES-1:0] seen_ready [$];
      bit [LANES-1:0] seen_offered [$];

      first_cycle = -1;
      last_cycle = -1;
      flits = 0;
      stuck = 0;
      missing = '0;
      for (int i = 0; i < LANES; i++) begin
        stalls[i] = 0;
      end

      // the result decides the window, so keep watching until it is in
      while (last_cycle < 0 || cycle <= last_cycle + 1 || !lanes_drained()
             || (!result_latency.exists(command) && cycle <= last_cycle + RESULT_TIMEOUT)) begin
        @(negedge vif.core_clk);
        if (edge_taken[0] && edge_packet[0] == command) begin
          flits++;
          if (first_cycle < 0) begin
            first_cycle = cycle;
          end
          if (flits == packets[command].flits) begin
            last_cycle = cycle;
          end
        end
        if (verbose && first_cycle >= 0) begin
          $display("cycle %0d: %s, offered %b ready %b taken %b", cycle, name, edge_offered, hdr_ready, edge_taken);
        end

        // lane record for the window checks
        if (first_cycle >= 0) begin
          seen_cycle.push_back(cycle);
          seen_ready.push_back(hdr_ready);
          seen_offered.push_back(edge_offered);
        end
        if (last_cycle >= 0 && cycle > last_cycle) begin
          for (int i = 0; i < LANES; i++) begin
            if (edge_taken[i] && edge_first[i]) begin
              start_cycle.push_back(cycle);
              start_lane.push_back(i);
              start_packet.push_back(edge_packet[i]);
            end
          end
        end

        // throughput while no command waits
        if (first_cycle >= 0 && (last_cycle < 0 || cycle == last_cycle)) begin
          for (int i = 0; i < LANES; i++) begin
            if (streaming[i] && !edge_offered[i] && !missing[i]) begin
              missing[i] = 1'b1;
              fail($sformatf("bench: lane %0d offers no flit %0d cycles after the first flit of the %s", i, cycle - first_cycle, name));
            end
            if (edge_offered[i] && !edge_taken[i]) begin
              stalls[i]++;
              if (stalls[i] == 1) begin
                fail($sformatf("%s: offered flit not taken %0d cycles after the first flit of the %s, before its last flit, while no configuration command waits",
                               lane_text(i, edge_packet[i]), cycle - first_cycle, name));
              end
            end
          end
        end

        // the command waits
        if (last_cycle >= 0 && cycle == last_cycle + 1) begin
          for (int i = 0; i < LANES; i++) begin
            if (!edge_offered[i]) begin
              fail($sformatf("bench: lane %0d offers no flit in the cycle after the last flit of the %s", i, name));
            end else if (edge_taken[i] && edge_first[i]) begin
              fail($sformatf("%s started in the cycle after the last flit of the %s, while its command waits", lane_text(i, edge_packet[i]), name));
            end
          end
        end

        // lanes start again
        stuck = (edge_offered != 0 && edge_taken == 0) ? stuck + 1 : 0;
        if (stuck >= READY_TIMEOUT) begin
          fail($sformatf("no offered flit taken for %0d cycles around the %s", READY_TIMEOUT, name));
          break;
        end
      end

      for (int i = 0; i < LANES; i++) begin
        if (stalls[i] > 1) begin
          $display("cycle %0d: lane %0d stalled in %0d cycles from the first to the last flit of the %s", cycle, i, stalls[i], name);
        end
      end

      // The simulator folds last_cycle back to its initial value after this loop, so the check takes the
      // command's cycles from the scoreboard instead.
      check_ready_return(command, name, start_cycle, start_lane, start_packet, seen_cycle, seen_ready, seen_offered);
    endtask

    function void check_ready_return(int command, string name, longint start_cycle [$], int start_lane [$], int start_packet [$],
                                     longint seen_cycle [$], bit [LANES-1:0] seen_ready [$], bit [LANES-1:0] seen_offered [$]);
      longint last_cycle;
      longint result_at;
      longint return_cycle;
      bit [LANES-1:0] started;
      bit [LANES-1:0] low;
      bit returned;

      // a missing result is reported with the command's other results
      if (!result_cycle.exists(command)) begin
        return;
      end
      result_at = result_cycle[command];
      last_cycle = result_at - result_latency[command];
      return_cycle = result_at - READY_LEAD;
      started = '0;
      low = '0;
      returned = 1'b0;

      // no packet starts before ready is due back
      foreach (start_cycle[k]) begin
        if (start_cycle[k] < return_cycle) begin
          started[start_lane[k]] = 1'b1;
          fail($sformatf("%s started in cycle %0d while the command waits; the %s took its last flit in cycle %0d and gave its result in cycle %0d, so no lane starts before cycle %0d",
                         lane_text(start_lane[k], start_packet[k]), start_cycle[k], name, last_cycle, result_at, return_cycle));
        end
      end

      // every lane ready from READY_LEAD cycles before the result, so a held flit goes in that very cycle
      foreach (seen_cycle[k]) begin
        if (seen_cycle[k] == return_cycle) begin
          returned = 1'b1;
          for (int i = 0; i < LANES; i++) begin
            if (!seen_offered[k][i] && !started[i]) begin
              fail($sformatf("bench: lane %0d offers no flit in cycle %0d, %0d cycles before the result of the %s", i, seen_cycle[k],
                             READY_LEAD, name));
            end
          end
        end
        if (seen_cycle[k] >= return_cycle) begin
          for (int i = 0; i < LANES; i++) begin
            if (!seen_ready[k][i] && !low[i]) begin
              low[i] = 1'b1;
              fail($sformatf("lane %0d: hdr_ready 0 in cycle %0d%s; the %s took its last flit in cycle %0d and gave its result in cycle %0d, so every lane is ready from cycle %0d",
                             i, seen_cycle[k], seen_offered[k][i] ? " with a flit offered" : "", name, last_cycle, result_at,
                             return_cycle));
            end
          end
        end
      end
      if (!returned) begin
        fail($sformatf("bench: cycle %0d, %0d cycles before the result of the %s, not watched", return_cycle, READY_LEAD, name));
      end
    endfunction

    function void check_command_results(int command, int data [$]);
      if (!result_latency.exists(command)) begin
        fail($sformatf("%s: no result", lane_text(0, command)));
      end
      foreach (data[i]) begin
        int lane;
        lane = packets[data[i]].lane;
        if (!result_latency.exists(data[i])) begin
          fail($sformatf("%s: no result", lane_text(lane, data[i])));
        end else if (result_latency[data[i]] > LATENCY_LIMIT) begin
          fail($sformatf("%s: result %0d cycles after its last flit, beyond the limit of %0d", lane_text(lane, data[i]),
                         result_latency[data[i]], LATENCY_LIMIT));
        end
      end
    endfunction

    task test_config_ready();
      packet_c read;
      int command;
      int data [$];
      watchdog_cycles = cycle + 4000;

      // one-flit read on an idle block, every lane offering from the next cycle
      wait_idle(4'b1111);
      wait_cycles(2 * TOP_LATENCY);
      read = config_packet_flits(1, OP_READ, random_range(0, PIPES - 1), T_ENABLE, 0, 1'(random32()), random128());
      read.label = "one-flit rule-enable read";
      command = send(read, 0);
      // lanes 1 to 3 hold back one cycle, so that their packets are offered in the cycle after the read is taken
      for (int lane = 1; lane < LANES; lane++) begin
        packet_c x;
        x = single_flit(lane, "offered after a one-flit read");
        x.gaps[0] = 1;
        data.push_back(send(x, lane));
      end
      data.push_back(send(single_flit(0, "behind a one-flit read"), 0));
      watch_command(command, "one-flit read", 4'b0000);
      wait_idle(4'b1111);
      check_command_results(command, data);

      // no other lane busy in the read's last cycle and no earlier command
      if (result_latency.exists(command) && result_latency[command] != CONFIG_LATENCY) begin
        fail($sformatf("%s: result %0d cycles after its last flit, specified %0d without contention", lane_text(0, command),
                       result_latency[command], CONFIG_LATENCY));
      end

      // three-flit read spread over 19 cycles, lanes 1 to 3 streaming one-flit packets
      data.delete();
      wait_cycles(2 * TOP_LATENCY);
      read = config_packet_flits(3, OP_READ, random_range(0, PIPES - 1), T_ENABLE, 0, 1'(random32()), random128());
      read.gaps[1] = 8;
      read.gaps[2] = 8;
      read.label = "three-flit rule-enable read";
      command = send(read, 0);
      data.push_back(send(single_flit(0, "behind a three-flit read"), 0));
      for (int lane = 1; lane < LANES; lane++) begin
        repeat (STREAM_PACKETS) begin
          data.push_back(send(single_flit(lane, "streamed past a three-flit read"), lane));
        end
      end
      watch_command(command, "three-flit read", 4'b1110);
      wait_idle(4'b1111);
      check_command_results(command, data);
    endtask

    task test_rule_swap();
      plan_c p;
      bit [7:0] every [$];
      bit [7:0] not_ff [$];
      watchdog_cycles = 10000;
      bring_up();
      p = new();
      p.default_pairs();
      p.default_extractors();
      p.extractor[0] = plan_c::extract_entry(1, 0, 0, 4);
      p.scatter_decoys(4);
      every = alphabet;
      foreach (alphabet[i]) begin
        if (alphabet[i] != 8'hFF) begin
          not_ff.push_back(alphabet[i]);
        end
      end
      p.prepared[30] = 1'b1;
      p.any_rule(30);
      p.enable[30] = 1'b0;
      use_plan(p);
      stage_rule_plan(p, 10, '{8'hA5}, '{8'h5A});
      stage_rule_plan(p, 20, '{8'hA5, 8'h3C}, every);
      stage_rule_plan(p, 40, every, '{8'h5A, 8'h01, 8'hFF});
      p.any_rule(90);
      p.enable[10] = 1'b1;
      p.enable[20] = 1'b1;
      p.enable[40] = 1'b1;
      program_tables(p);
      traffic(4'b1111, 1);
      wait_cycles(60);

      // rule 20 moves to 30 with a new pattern, then back to 20, then changes again at 30
      stage_rule(p, 30, '{8'hA5, 8'hC3}, not_ff);
      p.enable[30] = 1'b1;
      p.enable[20] = 1'b0;
      tracked_write(T_ENABLE, 0, p.enable);
      wait_cycles(80);
      stage_rule(p, 20, '{8'hA5, 8'hC3}, not_ff);
      p.enable[20] = 1'b1;
      p.enable[30] = 1'b0;
      tracked_write(T_ENABLE, 0, p.enable);
      wait_cycles(80);
      stage_rule(p, 30, '{8'h3C, 8'hFF}, '{8'h00, 8'h01, 8'h02});
      p.enable[30] = 1'b1;
      p.enable[20] = 1'b0;
      tracked_write(T_ENABLE, 0, p.enable);
      wait_cycles(120);
      traffic(4'b0000, 0);
    endtask

    task run_test();
      case (test_name)
        "latency": test_latency();
        "workload": test_workload();
        "config": test_config();
        "malformed": test_malformed();
        "tlv132": test_tlv132();
        "tlv_chains": test_tlv_chains();
        "core_reset": test_core_reset();
        "buf_reset": test_buf_reset();
        "both_reset": test_both_reset();
        "reset_resume": test_reset_resume();
        "config_gap": test_config_gap();
        "rule_swap": test_rule_swap();
        default: begin
          fail($sformatf("unknown test %s", test_name));
          finish_run();
        end
      endcase

      // every packet answered, and nothing more
      traffic(4'b0000, 0);
      wait_idle(4'b1111);
      wait_cycles(3 * TOP_LATENCY);
    endtask

  endclass

endpackage
