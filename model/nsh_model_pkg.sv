package nsh_model_pkg;

  import nsh_pkg::*;

  localparam int HEADER_FLITS = 4;
  localparam int HEADER_BYTES = HEADER_FLITS * FLIT_BYTES;
  localparam int HEADER_BITS = 8 * HEADER_BYTES;
  localparam int MATCH_ROWS = KEY_BYTES * 256;

  // table numbers of the configuration command
  localparam int T_PAIR = 0;
  localparam int T_EXTRACT = 1;
  localparam int T_ENABLE = 2;
  localparam int T_MATCH = 3;
  localparam int T_ACTION = 4;

  // the first four flits of a packet, byte 0 in the top bits
  typedef bit [HEADER_BITS-1:0] header_t;

  typedef struct packed {
    bit hit;
    bit [RULE_BITS-1:0] rule;
    bit [ACTION_BITS-1:0] action;
  } outcome_t;

  // what one configuration packet did
  typedef struct {
    bit is_config;
    bit carried_out;
    bit is_write;
    bit is_read;
    int table_id;
    int index;
    int pipe;
    bit half;
    bit [127:0] old_value;
    bit old_known;
    bit [127:0] new_value;
    bit read_known;
    bit [63:0] read_value;
  } command_t;

  function automatic bit [7:0] header_byte(header_t header, int position);
    if (position < 0 || position >= HEADER_BYTES) begin
      return 8'h00;
    end
    return header[HEADER_BITS-1-8*position -: 8];
  endfunction

  function automatic header_t set_header_byte(header_t header, int position, bit [7:0] value);
    header_t result = header;
    result[HEADER_BITS-1-8*position -: 8] = value;
    return result;
  endfunction

  function automatic int header_length(header_t header);
    return 4 * int'(header_byte(header, 1) & 8'h3F);
  endfunction

  function automatic bit [23:0] service_path(header_t header);
    return {header_byte(header, 4), header_byte(header, 5), header_byte(header, 6)};
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    return $sformatf("hit=%0d rule=%0d action=%016h", outcome.hit, outcome.rule, outcome.action);
  endfunction

  class nsh_tables;

    bit [24:0] pair [PAIRS];
    bit [15:0] extractor [FIELDS];
    bit [RULES-1:0] enable;
    bit [RULES-1:0] match [MATCH_ROWS];
    bit match_known [MATCH_ROWS];
    bit [ACTION_BITS-1:0] action [RULES];
    bit action_known [RULES];

    // entries left either old or new by a reset that hit their write in flight
    bit [127:0] match_choices [int][$];
    bit [127:0] action_choices [int][$];
    int match_epoch [int];
    int action_epoch [int];

    function new();
      for (int i = 0; i < MATCH_ROWS; i++) begin
        match[i] = '0;
        match_known[i] = 1'b0;
      end
      for (int i = 0; i < RULES; i++) begin
        action[i] = '0;
        action_known[i] = 1'b0;
      end
      reset();
    endfunction

    // registers clear, the SRAMs keep their rows
    function void reset();
      for (int i = 0; i < PAIRS; i++) begin
        pair[i] = '0;
      end
      for (int i = 0; i < FIELDS; i++) begin
        extractor[i] = '0;
      end
      enable = '0;
    endfunction

    function int epoch(int table_id, int index);
      if (table_id == T_MATCH) begin
        return match_epoch.exists(index) ? match_epoch[index] : 0;
      end
      if (table_id == T_ACTION) begin
        return action_epoch.exists(index) ? action_epoch[index] : 0;
      end
      return 0;
    endfunction

    function void bump_epoch(int table_id, int index);
      if (table_id == T_MATCH) begin
        match_epoch[index] = epoch(table_id, index) + 1;
      end else if (table_id == T_ACTION) begin
        action_epoch[index] = epoch(table_id, index) + 1;
      end
    endfunction

    function bit [127:0] get(int table_id, int index, output bit known);
      known = 1'b1;
      case (table_id)
        T_PAIR: return 128'(pair[index]);
        T_EXTRACT: return 128'(extractor[index]);
        T_ENABLE: return enable;
        T_MATCH: begin
          known = match_known[index];
          return match[index];
        end
        default: begin
          known = action_known[index];
          return 128'(action[index]);
        end
      endcase
    endfunction

    function void put(int table_id, int index, bit [127:0] value, bit known);
      case (table_id)
        T_PAIR: pair[index] = value[24:0];
        T_EXTRACT: extractor[index] = value[15:0];
        T_ENABLE: enable = value;
        T_MATCH: begin
          match[index] = value;
          match_known[index] = known;
          if (match_choices.exists(index)) begin
            match_choices.delete(index);
          end
        end
        default: begin
          action[index] = value[63:0];
          action_known[index] = known;
          if (action_choices.exists(index)) begin
            action_choices.delete(index);
          end
        end
      endcase
      bump_epoch(table_id, index);
    endfunction

    // step the tables back or forward through the write history, without touching epochs
    function void poke(int table_id, int index, bit [127:0] value, bit known);
      case (table_id)
        T_PAIR: pair[index] = value[24:0];
        T_EXTRACT: extractor[index] = value[15:0];
        T_ENABLE: enable = value;
        T_MATCH: begin
          match[index] = value;
          match_known[index] = known;
        end
        default: begin
          action[index] = value[63:0];
          action_known[index] = known;
        end
      endcase
    endfunction

    // an SRAM write cut by reset: the entry holds one of the values
    function void make_uncertain(int table_id, int index, bit [127:0] values [$]);
      if (table_id == T_MATCH) begin
        match_known[index] = 1'b0;
        match_choices[index] = values;
      end else if (table_id == T_ACTION) begin
        action_known[index] = 1'b0;
        action_choices[index] = values;
      end
      bump_epoch(table_id, index);
    endfunction

    function void choices(int table_id, int index, output bit [127:0] values [$]);
      bit known;
      bit [127:0] value;
      values = {};
      value = get(table_id, index, known);
      if (known) begin
        values.push_back(value);
      end else if (table_id == T_MATCH && match_choices.exists(index)) begin
        values = match_choices[index];
      end else if (table_id == T_ACTION && action_choices.exists(index)) begin
        values = action_choices[index];
      end
    endfunction

    // keep the choices whose read half equals what a pipe returned
    function void narrow(int table_id, int index, bit half, bit [63:0] seen);
      bit [127:0] values [$];
      bit [127:0] kept [$];
      choices(table_id, index, values);
      if (values.size() < 2) begin
        return;
      end
      foreach (values[i]) begin
        if (read_half(table_id, values[i], half) == seen) begin
          kept.push_back(values[i]);
        end
      end
      // settling keeps the epoch, so reads already accepted still see this entry
      if (kept.size() == 1) begin
        if (table_id == T_MATCH) begin
          match[index] = kept[0];
          match_known[index] = 1'b1;
          match_choices.delete(index);
        end else begin
          action[index] = kept[0][63:0];
          action_known[index] = 1'b1;
          action_choices.delete(index);
        end
      end else if (kept.size() > 1) begin
        if (table_id == T_MATCH) begin
          match_choices[index] = kept;
        end else begin
          action_choices[index] = kept;
        end
      end
    endfunction

    static function bit [63:0] read_half(int table_id, bit [127:0] value, bit half);
      if (table_id == T_ENABLE || table_id == T_MATCH) begin
        return half ? value[127:64] : value[63:0];
      end
      return value[63:0];
    endfunction

    static function int table_size(int table_id);
      case (table_id)
        T_PAIR: return PAIRS;
        T_EXTRACT: return FIELDS;
        T_ENABLE: return 1;
        T_MATCH: return MATCH_ROWS;
        T_ACTION: return RULES;
        default: return 0;
      endcase
    endfunction

    static function bit [127:0] write_mask(int table_id);
      case (table_id)
        T_PAIR: return 128'h1FF_FFFF;
        T_EXTRACT: return 128'hC7FF;
        T_ACTION: return {64'h0, {64{1'b1}}};
        default: return {128{1'b1}};
      endcase
    endfunction

    // key of a packet, from the first min(flits, 4) flits
    function bit [KEY_BITS-1:0] key(header_t header, int flits);
      int length;
      int delivered;
      int limit;
      int start;
      int found [PAIRS];
      int found_length [PAIRS];
      bit [KEY_BITS-1:0] result;

      length = header_length(header);
      delivered = FLIT_BYTES * ((flits > HEADER_FLITS) ? HEADER_FLITS : flits);
      limit = (length < delivered) ? length : delivered;
      for (int j = 0; j < PAIRS; j++) begin
        found[j] = -1;
        found_length[j] = 0;
      end

      // tlv chain
      if ((header_byte(header, 2) & 8'h0F) == 8'h02) begin
        start = 8;
        while (start < limit) begin
          bit [15:0] tlv_class;
          bit [7:0] tlv_type;
          int tlv_length;
          tlv_class = {header_byte(header, start), header_byte(header, start + 1)};
          tlv_type = header_byte(header, start + 2);
          tlv_length = int'(header_byte(header, start + 3) & 8'h7F);
          for (int j = 0; j < PAIRS; j++) begin
            if (found[j] < 0 && pair[j][24] && pair[j][23:8] == tlv_class && pair[j][7:0] == tlv_type) begin
              found[j] = start;
              found_length[j] = tlv_length;
            end
          end
          start = start + 4 + 4 * ((tlv_length + 3) / 4);
        end
      end

      // extractors
      result = '0;
      for (int e = 0; e < FIELDS; e++) begin
        bit [15:0] entry;
        int position;
        int bound;
        bit ok;
        entry = extractor[e];
        ok = 1'b0;
        position = 0;
        if (entry[15]) begin
          if (!entry[14]) begin
            position = int'(entry[7:0]);
            ok = (position + 1 <= 7);
          end else if (found[entry[10:8]] >= 0) begin
            position = found[entry[10:8]] + int'(entry[7:0]);
            bound = found[entry[10:8]] + 3 + found_length[entry[10:8]];
            ok = (position + 1 <= bound);
          end
          ok = ok && (position + 1 < limit);
        end
        if (ok) begin
          result[16*e +: 16] = {header_byte(header, position), header_byte(header, position + 1)};
        end
      end
      return result;
    endfunction

    // lowest matching rule, or 0 returned when a row or action of unknown contents decides it
    function bit lookup(bit [KEY_BITS-1:0] packet_key, output outcome_t outcome);
      bit [RULES-1:0] surely;
      bit [RULES-1:0] maybe;
      surely = enable;
      maybe = enable;
      for (int k = 0; k < KEY_BYTES; k++) begin
        int row;
        row = 256 * k + int'(packet_key[8*k +: 8]);
        if (match_known[row]) begin
          surely &= match[row];
          maybe &= match[row];
        end else begin
          surely = '0;
        end
      end
      outcome = '0;
      for (int r = 0; r < RULES; r++) begin
        if (maybe[r]) begin
          if (!surely[r] || !action_known[r]) begin
            return 1'b0;
          end
          outcome.hit = 1'b1;
          outcome.rule = RULE_BITS'(r);
          outcome.action = action[r];
          return 1'b1;
        end
      end
      return 1'b1;
    endfunction

    function bit classify(header_t header, int flits, output outcome_t outcome);
      return lookup(key(header, flits), outcome);
    endfunction

    // the command of a configuration packet, from its first flit, with a write taking effect here
    function command_t command(header_t header);
      command_t result;
      bit [7:0] opcode;
      bit [7:0] table_byte;
      bit [127:0] data;
      bit [127:0] value;
      bit known;

      opcode = header_byte(header, 8);
      table_byte = header_byte(header, 10);
      result.is_config = 1'b1;
      result.pipe = int'(header_byte(header, 9) & 8'h07);
      result.half = 1'(header_byte(header, 11));
      result.index = int'({header_byte(header, 12), header_byte(header, 13)});
      result.table_id = int'(table_byte);
      result.is_write = 1'b0;
      result.is_read = 1'b0;
      result.carried_out = 1'b0;
      result.read_known = 1'b1;
      result.read_value = '0;
      result.old_value = '0;
      result.old_known = 1'b1;
      result.new_value = '0;
      data = '0;
      for (int i = 0; i < 16; i++) begin
        data[127-8*i -: 8] = header_byte(header, 16 + i);
      end

      if ((opcode != OP_WRITE && opcode != OP_READ) || table_byte > TABLE_ACTION) begin
        return result;
      end
      if (result.index >= table_size(result.table_id)) begin
        return result;
      end
      result.carried_out = 1'b1;

      if (opcode == OP_WRITE) begin
        result.is_write = 1'b1;
        result.old_value = get(result.table_id, result.index, result.old_known);
        result.new_value = data & write_mask(result.table_id);
        put(result.table_id, result.index, result.new_value, 1'b1);
      end else begin
        result.is_read = 1'b1;
        value = get(result.table_id, result.index, known);
        result.read_known = known;
        result.read_value = read_half(result.table_id, value, result.half);
      end
      return result;
    endfunction

  endclass

endpackage
