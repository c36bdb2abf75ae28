package nsh_stimulus_pkg;

  import nsh_pkg::*;
  import nsh_model_pkg::*;

  // random numbers, the same in every simulator for one seed
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 64'h1;
    end
    repeat (4) begin
      void'(random64());
    end
  endfunction

  function automatic bit [63:0] random64();
    bit [63:0] x;
    x = random_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    random_state = x;
    return x * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random32();
    bit [63:0] x;
    x = random64();
    return x[63:32];
  endfunction

  // uniform in lo..hi
  function automatic int random_range(int lo, int hi);
    if (hi <= lo) begin
      return lo;
    end
    return lo + int'(random32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic bit [127:0] random128();
    return {random64(), random64()};
  endfunction

  // the simulator's own shuffle would differ between simulators for one seed
  function automatic void shuffle(ref int list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j;
      int x;
      j = random_range(0, i);
      x = list[i];
      list[i] = list[j];
      list[j] = x;
    end
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] x;
    for (int i = 0; i < 8; i++) begin
      x[64*i +: 64] = random64();
    end
    return x;
  endfunction

  // byte values that traffic may place where an extractor reads, each with its match rows written
  bit [7:0] alphabet [$] = '{8'h00, 8'h01, 8'h02, 8'h3C, 8'h5A, 8'hA5, 8'hC3, 8'hFF};

  function automatic bit [7:0] random_letter();
    return alphabet[random_range(0, alphabet.size() - 1)];
  endfunction

  class flit_c;
    bit [FLIT_BITS-1:0] data;
    bit first;
    bit last;
    bit [TAG_BITS-1:0] tag;
    int gap;
    int packet;
  endclass

  class packet_c;
    int id;
    int lane;
    string label;
    bit [7:0] bytes [];
    int flits;
    bit [TAG_BITS-1:0] tags [];
    int gaps [];
    bit firsts [];

    function new(int flit_count);
      flits = flit_count;
      bytes = new[FLIT_BYTES * flit_count];
      tags = new[flit_count];
      gaps = new[flit_count];
      firsts = new[flit_count];
      foreach (bytes[i]) begin
        bytes[i] = random_letter();
      end
      foreach (tags[i]) begin
        tags[i] = 8'(random32());
        gaps[i] = 0;
        firsts[i] = (i == 0);
      end
      label = "";
    endfunction

    function void put(int position, bit [7:0] value);
      if (position < bytes.size()) begin
        bytes[position] = value;
      end
    endfunction

    function bit [7:0] get(int position);
      return (position < bytes.size()) ? bytes[position] : 8'h00;
    endfunction

    function void put16(int position, bit [15:0] value);
      put(position, value[15:8]);
      put(position + 1, value[7:0]);
    endfunction

    function void set_length(int length_field);
      bytes[1] = {bytes[1][7:6], 6'(length_field)};
    endfunction

    function void set_md(int md_type, bit [3:0] upper);
      bytes[2] = {upper, 4'(md_type)};
    endfunction

    function void set_spi(bit [23:0] spi);
      bytes[4] = spi[23:16];
      bytes[5] = spi[15:8];
      bytes[6] = spi[7:0];
    endfunction

    // tlv header at start, giving the next start
    function int put_tlv(int start, bit [15:0] tlv_class, bit [7:0] tlv_type, int tlv_length, bit top_bit);
      put16(start, tlv_class);
      put(start + 2, tlv_type);
      put(start + 3, {top_bit, 7'(tlv_length)});
      return start + 4 + 4 * ((tlv_length + 3) / 4);
    endfunction

    function bit [FLIT_BITS-1:0] flit_data(int flit);
      bit [FLIT_BITS-1:0] x;
      for (int i = 0; i < FLIT_BYTES; i++) begin
        x[FLIT_BITS-1-8*i -: 8] = bytes[FLIT_BYTES * flit + i];
      end
      return x;
    endfunction

    function header_t header();
      header_t x;
      x = '0;
      for (int i = 0; i < HEADER_BYTES && i < bytes.size(); i++) begin
        x[HEADER_BITS-1-8*i -: 8] = bytes[i];
      end
      return x;
    endfunction

    function bit [TAG_BITS-1:0] tag();
      return tags[flits - 1];
    endfunction
  endclass

  // table contents as software plans them
  class plan_c;
    bit [24:0] pair [PAIRS];
    bit [15:0] extractor [FIELDS];
    bit [RULES-1:0] enable;
    // disabled rules whose rows already hold their pattern, ready to be enabled
    bit [RULES-1:0] prepared;
    bit [7:0] values [KEY_BYTES][$];
    // rule r, key byte k: 1 when the byte is constrained, and its accepted values
    bit constrained [RULES][KEY_BYTES];
    bit [255:0] accepted [RULES][KEY_BYTES];
    bit [RULES-1:0] decoy [MATCH_ROWS];
    bit [ACTION_BITS-1:0] action [RULES];

    function new();
      for (int j = 0; j < PAIRS; j++) begin
        pair[j] = '0;
      end
      for (int e = 0; e < FIELDS; e++) begin
        extractor[e] = '0;
      end
      enable = '0;
      prepared = '0;
      for (int k = 0; k < KEY_BYTES; k++) begin
        values[k] = alphabet;
      end
      for (int r = 0; r < RULES; r++) begin
        for (int k = 0; k < KEY_BYTES; k++) begin
          constrained[r][k] = 1'b0;
          accepted[r][k] = '1;
        end
        action[r] = {random32(), 24'h0, 8'(r)};
      end
    endfunction

    // rules first to last of another plan, with the key values they need
    function void take_rules(plan_c from, int first, int last);
      for (int k = 0; k < KEY_BYTES; k++) begin
        for (int i = 0; i < from.values[k].size(); i++) begin
          add_value(k, from.values[k][i]);
        end
      end
      for (int r = first; r < last; r++) begin
        enable[r] = from.enable[r];
        for (int k = 0; k < KEY_BYTES; k++) begin
          constrained[r][k] = from.constrained[r][k];
          accepted[r][k] = from.accepted[r][k];
        end
      end
    endfunction

    function void copy_registers(plan_c from);
      for (int j = 0; j < PAIRS; j++) begin
        pair[j] = from.pair[j];
      end
      for (int e = 0; e < FIELDS; e++) begin
        extractor[e] = from.extractor[e];
      end
    endfunction

    function void add_value(int k, bit [7:0] v);
      for (int i = 0; i < values[k].size(); i++) begin
        if (values[k][i] == v) begin
          return;
        end
      end
      values[k].push_back(v);
    endfunction

    // a rule that takes exactly this key
    function void exact_rule(int r, bit [KEY_BITS-1:0] key);
      for (int k = 0; k < KEY_BYTES; k++) begin
        constrained[r][k] = 1'b1;
        accepted[r][k] = '0;
        accepted[r][k][key[8*k +: 8]] = 1'b1;
        add_value(k, key[8*k +: 8]);
      end
      enable[r] = 1'b1;
    endfunction

    // a rule on a few key bytes, each taking some of the written values
    function void random_rule(int r, int bytes_used);
      for (int k = 0; k < KEY_BYTES; k++) begin
        constrained[r][k] = 1'b0;
        accepted[r][k] = '1;
      end
      repeat (bytes_used) begin
        int k;
        k = random_range(0, KEY_BYTES - 1);
        constrained[r][k] = 1'b1;
        accepted[r][k] = '0;
        repeat (random_range(1, 4)) begin
          accepted[r][k][values[k][random_range(0, values[k].size() - 1)]] = 1'b1;
        end
      end
      enable[r] = 1'b1;
    endfunction

    function void any_rule(int r);
      for (int k = 0; k < KEY_BYTES; k++) begin
        constrained[r][k] = 1'b0;
        accepted[r][k] = '1;
      end
      enable[r] = 1'b1;
    endfunction

    function bit [RULES-1:0] row(int k, bit [7:0] v);
      bit [RULES-1:0] x;
      x = decoy[256 * k + int'(v)];
      for (int r = 0; r < RULES; r++) begin
        if (enable[r] || prepared[r]) begin
          x[r] = accepted[r][k][v];
        end
      end
      return x;
    endfunction

    // bits of disabled rules are random, and a few disabled rules take every key
    function void scatter_decoys(int all_ones_rules);
      bit [RULES-1:0] always_on;
      always_on = '0;
      repeat (all_ones_rules) begin
        always_on[random_range(0, RULES - 1)] = 1'b1;
      end
      for (int i = 0; i < MATCH_ROWS; i++) begin
        decoy[i] = random128() | always_on;
      end
    endfunction

    function void default_pairs();
      for (int j = 0; j < PAIRS; j++) begin
        bit [15:0] tlv_class;
        bit [7:0] tlv_type;
        tlv_class = 16'h0100 + 16'(random_range(0, 3)) * 16'h0111 + 16'(j);
        tlv_type = 8'h10 + 8'(j);
        pair[j] = {1'b1, tlv_class, tlv_type};
      end
      // pair 5 shares pair 4's class with another type, pair 7 stays invalid
      pair[5] = {1'b1, pair[4][23:8], pair[4][7:0] ^ 8'h01};
      pair[7] = {1'b0, pair[6][23:8], pair[6][7:0] ^ 8'h80};
    endfunction

    static function bit [15:0] extract_entry(bit en, bit source, int pair_index, int offset);
      return {en, source, 3'b000, 3'(pair_index), 8'(offset)};
    endfunction

    // header fields, tlv fields near and far, one on the invalid pair
    function void default_extractors();
      extractor[0] = extract_entry(1, 0, 0, 4);
      extractor[1] = extract_entry(1, 0, 0, random_range(5, 6));
      extractor[2] = extract_entry(1, 1, 0, 4);
      extractor[3] = extract_entry(1, 1, 1, random_range(5, 9));
      extractor[4] = extract_entry(1, 1, 2, random_range(10, 30));
      extractor[5] = extract_entry(1, 1, 4, random_range(4, 7));
      extractor[6] = extract_entry(1, 1, random_range(5, 6), random_range(40, 130));
      extractor[7] = chance(50) ? extract_entry(1, 1, 7, 4) : extract_entry(0, 1, 3, 4);
    endfunction

    // rules taken from sample keys, each on a few of their bytes, so that traffic spreads over many rules
    function void default_rules(int count, bit [KEY_BITS-1:0] samples [$]);
      scatter_decoys(4);
      for (int i = 0; i < count; i++) begin
        int r;
        r = random_range(0, 100);
        if (i < samples.size()) begin
          sample_rule(r, samples[i], random_range(2, 5));
        end else begin
          random_rule(r, random_range(2, 4));
        end
      end
      if (chance(50)) begin
        any_rule(random_range(110, 120));
      end
    endfunction

    function void sample_rule(int r, bit [KEY_BITS-1:0] key, int bytes_used);
      for (int k = 0; k < KEY_BYTES; k++) begin
        constrained[r][k] = 1'b0;
        accepted[r][k] = '1;
      end
      // bytes of present fields first, since absent ones are 0 in most keys
      for (int tries = 0; tries < 4 * bytes_used && bytes_used > 0; tries++) begin
        int k;
        k = random_range(0, KEY_BYTES - 1);
        if (!constrained[r][k] && (key[8*k +: 8] != 0 || tries >= 3 * bytes_used)) begin
          constrained[r][k] = 1'b1;
          accepted[r][k] = '0;
          accepted[r][k][key[8*k +: 8]] = 1'b1;
          add_value(k, key[8*k +: 8]);
          bytes_used--;
        end
      end
      enable[r] = 1'b1;
    endfunction
  endclass

  // the fields of the NSH base and service path headers, and a tlv chain
  class shape_c;
    int length = -1;
    int md = -1;
    int flits = -1;
    int extra_flits = 0;
    int gap_max = 0;
    bit forge = 0;
    bit config_spi = 0;
    bit long_tlvs = 0;
    bit overrun = 1;
  endclass

  function automatic packet_c data_packet(plan_c plan, shape_c shape);
    packet_c p;
    int length_field;
    int length;
    int md;
    int flits;
    int start;
    bit [23:0] spi;

    length_field = (shape.length >= 0) ? shape.length : random_range(2, 63);
    length = 4 * length_field;
    md = (shape.md >= 0) ? shape.md : (chance(85) ? 2 : 1);
    if (shape.flits > 0) begin
      flits = shape.flits;
    end else begin
      flits = (length + FLIT_BYTES - 1) / FLIT_BYTES;
      if (flits == 0) begin
        flits = 1;
      end
      flits += shape.extra_flits;
    end
    p = new(flits);
    p.set_length(length_field);
    p.set_md(md, 4'h0);
    do begin
      spi = {random_letter(), random_letter(), random_letter()};
    end while (spi == CONFIG_SPI && !shape.config_spi);
    p.set_spi(spi);

    // context headers, up to the header length and now and then past it
    start = 8;
    while (start < length) begin
      int room;
      int tlv_length;
      int kind;
      bit [15:0] tlv_class;
      bit [7:0] tlv_type;
      room = length - start - 4;
      if (shape.long_tlvs && chance(30)) begin
        tlv_length = random_range(0, 127);
      end else if (room > 0 && !(shape.overrun && chance(8))) begin
        tlv_length = random_range(0, (room < 24) ? room : 24);
      end else begin
        tlv_length = random_range(0, 40);
      end
      kind = random_range(0, 99);
      if (kind < 55) begin
        int j;
        j = random_range(0, PAIRS - 1);
        tlv_class = plan.pair[j][23:8];
        tlv_type = plan.pair[j][7:0];
      end else if (kind < 75) begin
        int j;
        j = random_range(0, PAIRS - 1);
        tlv_class = plan.pair[j][23:8] ^ (chance(50) ? 16'h0000 : 16'h0100);
        tlv_type = plan.pair[j][7:0] ^ (chance(50) ? 8'h02 : 8'h40);
      end else begin
        tlv_class = {random_letter(), random_letter()};
        tlv_type = random_letter();
      end
      start = p.put_tlv(start, tlv_class, tlv_type, tlv_length, chance(30));
    end

    // bytes after the header that look like a programmed pair
    if (shape.forge) begin
      int j;
      j = random_range(0, PAIRS - 1);
      if (start < p.bytes.size()) begin
        void'(p.put_tlv(start, plan.pair[j][23:8], plan.pair[j][7:0], random_range(4, 20), 1'b0));
      end
      for (int position = ((length + 3) / 4) * 4; position + 4 <= p.bytes.size(); position += 4) begin
        if (position != start && chance(25)) begin
          j = random_range(0, PAIRS - 1);
          void'(p.put_tlv(position, plan.pair[j][23:8], plan.pair[j][7:0], random_range(0, 20), 1'b0));
        end
      end
    end

    for (int f = 1; f < flits; f++) begin
      p.gaps[f] = random_range(0, shape.gap_max);
    end
    return p;
  endfunction

  // tlv chains: every pair valid, each read by one extractor at an offset inside its tlv
  function automatic bit is_pair(plan_c plan, bit [23:0] id);
    for (int j = 0; j < PAIRS; j++) begin
      if (plan.pair[j][24] && plan.pair[j][23:0] == id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void chain_tables(plan_c plan);
    int order [$];
    for (int j = 0; j < PAIRS; j++) begin
      bit [23:0] id;
      do begin
        id = 24'(random32());
        if (j > 0 && chance(25)) begin
          id[23:8] = plan.pair[j-1][23:8];
        end
      end while (is_pair(plan, id));
      plan.pair[j] = {1'b1, id};
      order.push_back(j);
    end
    shuffle(order);
    for (int e = 0; e < FIELDS; e++) begin
      int kind;
      int offset;
      kind = random_range(0, 99);
      if (kind < 40) begin
        offset = random_range(2, 3);
      end else if (kind < 65) begin
        offset = random_range(4, 8);
      end else if (kind < 80) begin
        offset = random_range(0, 1);
      end else begin
        offset = random_range(9, 130);
      end
      plan.extractor[e] = plan_c::extract_entry(1, 1, order[e], offset);
    end
  endfunction

  // class and type of no valid pair, often one bit away from one
  function automatic bit [23:0] stranger(plan_c plan);
    bit [23:0] id;
    do begin
      if (chance(50)) begin
        id = plan.pair[random_range(0, PAIRS - 1)][23:0] ^ (24'h1 << random_range(0, 23));
      end else begin
        id = {random_letter(), random_letter(), random_letter()};
      end
    end while (is_pair(plan, id));
    return id;
  endfunction

  function automatic void put_forged(packet_c p, plan_c plan, int word);
    bit [23:0] id;
    id = plan.pair[random_range(0, PAIRS - 1)][23:0];
    void'(p.put_tlv(4 * word, id[23:8], id[7:0], random_range(0, 127), 1'(random32())));
  endfunction

  // a tlv from word to the next start, with pair headers forged in its body so that a start put in the
  // wrong place changes the key
  function automatic void put_chain_tlv(packet_c p, plan_c plan, int word, int next, bit [23:0] id);
    int words;
    int tlv_length;
    words = next - word - 1;
    tlv_length = (words == 0) ? 0 : random_range(4 * words - 3, (4 * words > 127) ? 127 : 4 * words);
    void'(p.put_tlv(4 * word, id[23:8], id[7:0], tlv_length, 1'(random32())));
    for (int w = word + 1; w < next; w++) begin
      if (chance(70)) begin
        put_forged(p, plan, w);
      end
    end
  endfunction

  // count free slots strictly between low and high
  function automatic void pick_slots(int low, int high, int count, ref bit used [FLIT_SLOTS]);
    for (int i = 0; i < count; i++) begin
      int s;
      do begin
        s = random_range(low + 1, high - 1);
      end while (used[s]);
      used[s] = 1'b1;
    end
  endfunction

  // starts of one flit, chosen so that a walker by pointer doubling makes its last jump of 2**level starts
  // from slot s to slot t. entry < 0 leaves the first start free.
  function automatic void flit_starts(int entry, output int slots [$], output string text);
    bit used [FLIT_SLOTS];
    int level;
    int span;
    int lead;
    int trail;
    int first;
    int s;
    int t;
    slots = {};
    for (int tries = 0; tries < 50; tries++) begin
      int low;
      int leads [$];
      level = random_range(0, 3);
      span = 1 << level;
      low = (entry < 0) ? 0 : entry;
      if (low + span <= FLIT_SLOTS - 1) begin
        // the first and last slots of a flit are the walker's edges, so they come more often
        s = chance(25) ? low : random_range(low, FLIT_SLOTS - 1 - span);
        trail = random_range(0, (FLIT_SLOTS - 1 - s - span < span - 1) ? FLIT_SLOTS - 1 - s - span : span - 1);
        t = chance(25) ? FLIT_SLOTS - 1 - trail : random_range(s + span, FLIT_SLOTS - 1 - trail);
        // starts ahead of s, a multiple of 2 * span
        for (int count = 0; count <= s - low; count += 2 * span) begin
          if (entry < 0 || (count == 0) == (s == entry)) begin
            leads.push_back(count);
          end
        end
        if (leads.size() > 0) begin
          lead = leads[random_range(0, leads.size() - 1)];
          first = (entry >= 0) ? entry : (lead == 0) ? s : random_range(0, s - lead);
          for (int i = 0; i < FLIT_SLOTS; i++) begin
            used[i] = (i == first || i == s || i == t);
          end
          if (lead > 0) begin
            pick_slots(first, s, lead - 1, used);
          end
          pick_slots(s, t, span - 1, used);
          pick_slots(t, FLIT_SLOTS, trail, used);
          for (int i = 0; i < FLIT_SLOTS; i++) begin
            if (used[i]) begin
              slots.push_back(i);
            end
          end
          text = $sformatf("%0d..%0d by %0d from %0d", s, t, span, first);
          return;
        end
      end
    end
    slots.push_back((entry < 0) ? random_range(0, FLIT_SLOTS - 1) : entry);
    text = $sformatf("%0d alone", slots[0]);
  endfunction

  function automatic packet_c chain_header(int length_field);
    packet_c p;
    bit [23:0] spi;
    p = new((4 * length_field + FLIT_BYTES - 1) / FLIT_BYTES);
    p.set_length(length_field);
    p.set_md(2, 4'h0);
    do begin
      spi = {random_letter(), random_letter(), random_letter()};
    end while (spi == CONFIG_SPI);
    p.set_spi(spi);
    p.label = "tlv chain";
    return p;
  endfunction

  // four flits of starts, entering each flit at a random slot, now and then skipping one
  function automatic packet_c chain_packet(plan_c plan);
    packet_c p;
    int length_field;
    int length;
    int flit;
    int starts [$];
    int slots [$];
    string text;

    length_field = chance(85) ? 63 : random_range(3, 62);
    length = 4 * length_field;
    p = chain_header(length_field);

    flit_starts(2, slots, text);
    flit = 0;
    while (flit < HEADER_FLITS) begin
      int next;
      p.label = $sformatf("%s, flit %0d %s", p.label, flit, text);
      foreach (slots[i]) begin
        starts.push_back(FLIT_SLOTS * flit + slots[i]);
      end
      flit_starts(-1, slots, text);
      next = flit + 1;
      if (chance(15) && FLIT_SLOTS + slots[0] - starts[$] % FLIT_SLOTS - 1 <= 32 - FLIT_SLOTS) begin
        next = flit + 2;
      end
      flit = next;
    end
    starts.push_back(FLIT_SLOTS * flit + slots[0]);
    while (starts.size() > 1 && 4 * starts[starts.size() - 2] >= length) begin
      void'(starts.pop_back());
    end
    chain_body(p, plan, starts);
    return p;
  endfunction

  // most pairs once, at random places in the chain, so that a lost or false start anywhere shows
  function automatic void chain_body(packet_c p, plan_c plan, int starts [$]);
    int places [$];
    bit [23:0] ids [$];
    for (int i = 0; i + 1 < starts.size(); i++) begin
      ids.push_back(chance(10) ? plan.pair[random_range(0, PAIRS - 1)][23:0] : stranger(plan));
      places.push_back(i);
    end
    shuffle(places);
    for (int j = 0; j < PAIRS && j < places.size(); j++) begin
      if (chance(85)) begin
        ids[places[j]] = plan.pair[j][23:0];
      end
    end
    for (int i = 0; i + 1 < starts.size(); i++) begin
      put_chain_tlv(p, plan, starts[i], starts[i + 1], ids[i]);
    end
    for (int w = starts[$]; 4 * w + 4 <= p.bytes.size(); w++) begin
      if (chance(25)) begin
        put_forged(p, plan, w);
      end
    end
  endfunction

  // a chain that enters flit 1 at slot entry, is at slot land four starts later, and leaves the flit within
  // four more starts at exit, counted from the start of flit 1. early is the same packet with the last tlv
  // of flit 1 one word shorter: that tlv matches no pair, so only where flit 2 is entered differs.
  function automatic packet_c exit_packet(plan_c plan, int entry, int land, int exit, output packet_c early);
    packet_c p;
    int starts [$];
    int slots [$];
    bit used [FLIT_SLOTS];
    bit [23:0] id;
    int length_field;
    int last;
    int room;
    string text;

    length_field = 63;
    p = chain_header(length_field);
    flit_starts(2, slots, text);
    foreach (slots[i]) begin
      starts.push_back(slots[i]);
    end

    // flit 1
    for (int i = 0; i < FLIT_SLOTS; i++) begin
      used[i] = (i == entry || i == land);
    end
    pick_slots(entry, land, 3, used);
    room = FLIT_SLOTS - 1 - land;
    pick_slots(land, FLIT_SLOTS, random_range(0, (room < 3) ? room : 3), used);
    for (int i = 0; i < FLIT_SLOTS; i++) begin
      if (used[i]) begin
        starts.push_back(FLIT_SLOTS + i);
      end
    end
    last = starts[$];

    // flits 2 and 3, and the first start after the header
    flit_starts(exit - FLIT_SLOTS, slots, text);
    foreach (slots[i]) begin
      starts.push_back(2 * FLIT_SLOTS + slots[i]);
    end
    flit_starts(-1, slots, text);
    foreach (slots[i]) begin
      starts.push_back(3 * FLIT_SLOTS + slots[i]);
    end
    flit_starts(-1, slots, text);
    starts.push_back(4 * FLIT_SLOTS + slots[0]);
    while (starts.size() > 1 && starts[starts.size() - 2] >= length_field) begin
      void'(starts.pop_back());
    end
    chain_body(p, plan, starts);

    id = stranger(plan);
    p.put16(4 * last, id[23:8]);
    p.put(4 * last + 2, id[7:0]);
    p.label = $sformatf("exit chain, flit 1 from %0d by 4 to %0d, out at %0d", entry, land, exit);

    early = new(p.flits);
    early.bytes = p.bytes;
    early.put(4 * last + 3, {p.get(4 * last + 3)[7], 7'(4 * (FLIT_SLOTS + exit - last - 2))});
    return p;
  endfunction

  // a configuration packet with random ignored bytes
  function automatic packet_c config_packet(bit [7:0] opcode, int pipe, int table_id, int index, bit half, bit [127:0] data);
    return config_packet_flits(chance(90) ? 1 : random_range(2, 3), opcode, pipe, table_id, index, half, data);
  endfunction

  function automatic packet_c config_packet_flits(int flits, bit [7:0] opcode, int pipe, int table_id, int index, bit half,
                                                  bit [127:0] data);
    packet_c p;
    p = new(flits);
    foreach (p.bytes[i]) begin
      p.bytes[i] = 8'(random32());
    end
    p.set_spi(CONFIG_SPI);
    p.put(8, opcode);
    p.put(9, {5'(random32()), 3'(pipe)});
    p.put(10, 8'(table_id));
    p.put(11, {7'(random32()), half});
    p.put16(12, 16'(index));
    for (int i = 0; i < 16; i++) begin
      p.put(16 + i, data[127-8*i -: 8]);
    end
    return p;
  endfunction

  function automatic string table_name(int table_id);
    case (table_id)
      T_PAIR: return "pair";
      T_EXTRACT: return "extractor";
      T_ENABLE: return "enable";
      T_MATCH: return "match";
      T_ACTION: return "action";
      default: return $sformatf("table%0d", table_id);
    endcase
  endfunction

  // an effective table write, in lane 0 order since the last core reset
  class write_c;
    longint first_cycle;
    longint last_cycle = -1;
    int table_id;
    int index;
    bit [127:0] old_value;
    bit old_known;
    bit [127:0] new_value;
    bit confirmed;
  endclass

  // the result that one accepted packet must give
  class expect_c;
    int packet;
    longint first_cycle;
    longint last_cycle;
    bit [TAG_BITS-1:0] tag;
    outcome_t options [$];
    bit any_value;
    bit is_config;
    write_c write;
    bit lazy;
    int lazy_table;
    int lazy_index;
    bit lazy_half;
    int lazy_epoch;
    bit measure;

    function void add(outcome_t outcome);
      foreach (options[i]) begin
        if (options[i] == outcome) begin
          return;
        end
      end
      options.push_back(outcome);
    endfunction

    function bit allows(outcome_t outcome);
      if (any_value) begin
        return outcome.hit && outcome.rule == 0;
      end
      foreach (options[i]) begin
        if (options[i] == outcome) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string text();
      string s;
      if (any_value) begin
        return "hit=1 rule=0 action=(any)";
      end
      s = "";
      foreach (options[i]) begin
        s = {s, (i > 0) ? " or " : "", outcome_text(options[i])};
      end
      return s;
    endfunction
  endclass

endpackage
