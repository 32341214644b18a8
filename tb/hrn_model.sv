package hrn_model_pkg;

  localparam int PORTS = 8;
  localparam int BYTES = 64;
  localparam int SEGS = 4;
  localparam int CFG_BYTES = 16;
  localparam int RSP_BYTES = 64;
  localparam int COUNTERS = 9;
  localparam int CODE_CONFIG = -64;
  localparam int DELTA_LIMIT = 48;
  localparam int LATENCY_LIMIT = 11;
  localparam int LATENCY_PLAIN = 9;
  localparam int DRAIN_CYCLES = 32;
  localparam int CUT_LATEST = 34;
  localparam int ANSWER_SLACK = 2;
  localparam longint unsigned COUNT_MAX = 64'h0000_FFFF_FFFF_FFFF;

  // counter indices
  localparam int CNT_PACKETS = 0;
  localparam int CNT_BYTES_IN = 1;
  localparam int CNT_BYTES_OUT = 2;
  localparam int CNT_GROWN = 3;
  localparam int CNT_SHRUNK = 4;
  localparam int CNT_VIOLATIONS = 5;
  localparam int CNT_REMOVED = 6;
  localparam int CNT_REQUESTS = 7;
  localparam int CNT_STALLS = 8;

  typedef struct packed {
    logic [8*BYTES-1:0] data;
    logic [SEGS-1:0] seg_valid;
    logic [SEGS-1:0] seg_sop;
    logic [SEGS-1:0] seg_eop;
    logic [6*SEGS-1:0] seg_start;
    logic [6*SEGS-1:0] seg_end;
    logic [7*SEGS-1:0] seg_delta;
  } hrn_word_t;

  // ITEM_UNTIL: no word before the given cycle, counted from the last marked item as cycle 1
  typedef enum int {ITEM_WORD, ITEM_GAP, ITEM_UNTIL} hrn_item_kind_t;

  typedef struct {
    hrn_item_kind_t kind;
    int cycles;
    bit invert;
    bit mark;
    hrn_word_t word;
  } hrn_item_t;

  // error log
  int errors = 0;
  int error_print_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("ERROR %s", message);
    else if (errors == error_print_limit + 1)
      $display("ERROR further errors not printed");
  endfunction

  // word fields
  function automatic int valid_run(hrn_word_t w);
    int n = 0;
    while (n < SEGS && w.seg_valid[n])
      n++;
    return n;
  endfunction

  function automatic int seg_first(hrn_word_t w, int k);
    return int'(w.seg_start[6*k +: 6]);
  endfunction

  function automatic int seg_last(hrn_word_t w, int k);
    return int'(w.seg_end[6*k +: 6]);
  endfunction

  function automatic int seg_code(hrn_word_t w, int k);
    logic signed [6:0] code;
    code = w.seg_delta[7*k +: 7];
    return int'(code);
  endfunction

  function automatic byte unsigned word_byte(hrn_word_t w, int j);
    return w.data[8*j +: 8];
  endfunction

  // xorshift generator, independent of the simulator's own seeding
  class hrn_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function byte unsigned data_byte();
      return byte'(next());
    endfunction
  endclass

  // ingress stream builder
  class hrn_stream;
    hrn_item_t items[$];
    hrn_random rng;
    hrn_word_t word;
    int pos;
    int segs;
    int max_segs;
    int word_segs_low;
    int word_segs_high;
    bit garbage;
    bit invert;
    bit mark_next;
    int words;

    function new(hrn_random rng);
      this.rng = rng;
      word_segs_low = SEGS;
      word_segs_high = SEGS;
      garbage = 1;
      invert = 0;
      words = 0;
      open_word();
    endfunction

    function void set_segs(int low, int high);
      word_segs_low = low;
      word_segs_high = high;
      max_segs = rng.range(low, high);
    endfunction

    // fresh word: idle bytes and absent slots carry noise unless garbage is off
    function void open_word();
      word = '0;
      pos = 0;
      segs = 0;
      max_segs = rng.range(word_segs_low, word_segs_high);
      if (garbage) begin
        for (int j = 0; j < BYTES; j++)
          word.data[8*j +: 8] = rng.data_byte();
        for (int k = 0; k < SEGS; k++) begin
          word.seg_sop[k] = 1'(rng.next());
          word.seg_eop[k] = 1'(rng.next());
          word.seg_start[6*k +: 6] = 6'(rng.next());
          word.seg_end[6*k +: 6] = 6'(rng.next());
          word.seg_delta[7*k +: 7] = 7'(rng.next());
        end
      end
    endfunction

    function void push_word(hrn_word_t w);
      hrn_item_t item;
      item.kind = ITEM_WORD;
      item.cycles = 0;
      item.invert = invert;
      item.mark = mark_next;
      item.word = w;
      items.push_back(item);
      mark_next = 0;
      words++;
    endfunction

    function void flush();
      if (segs > 0 || pos > 0) begin
        word.seg_valid = SEGS'((1 << segs) - 1);
        push_word(word);
        open_word();
      end
    endfunction

    // close the word with a present segment above an absent slot, which the block must drop
    function void flush_hole();
      if (segs <= SEGS - 2 && pos < BYTES) begin
        word.seg_valid = SEGS'((1 << segs) - 1) | SEGS'(1 << (segs + 1));
        word.seg_start[6*(segs + 1) +: 6] = 6'(pos);
        word.seg_end[6*(segs + 1) +: 6] = 6'(BYTES - 1);
        word.seg_sop[segs + 1] = 1'b1;
        word.seg_eop[segs + 1] = 1'b1;
        push_word(word);
        open_word();
      end else
        flush();
    endfunction

    // a valid word whose seg_valid is given as is
    function void raw_word(hrn_word_t w);
      flush();
      push_word(w);
    endfunction

    function void idle_word();
      flush();
      word.seg_valid = '0;
      push_word(word);
      open_word();
    endfunction

    function void gap(int cycles);
      hrn_item_t item;
      flush();
      if (cycles <= 0)
        return;
      item.kind = ITEM_GAP;
      item.cycles = cycles;
      item.invert = 0;
      item.mark = mark_next;
      item.word = '0;
      items.push_back(item);
      mark_next = 0;
    endfunction

    function void hold_until(int cycle);
      hrn_item_t item;
      flush();
      item.kind = ITEM_UNTIL;
      item.cycles = cycle;
      item.invert = 0;
      item.mark = mark_next;
      item.word = '0;
      items.push_back(item);
      mark_next = 0;
    endfunction

    function void skip(int n);
      if (pos + n >= BYTES)
        flush();
      else
        pos += n;
    endfunction

    // place bytes [from, from+n) of a packet at the current position as one segment
    function void add_segment(const ref byte unsigned bytes[$], input int from, input int n, input bit sop,
                             input bit eop, input int code);
      for (int j = 0; j < n; j++)
        word.data[8*(pos + j) +: 8] = bytes[from + j];
      word.seg_start[6*segs +: 6] = 6'(pos);
      word.seg_end[6*segs +: 6] = 6'(pos + n - 1);
      word.seg_sop[segs] = sop;
      word.seg_eop[segs] = eop;
      word.seg_delta[7*segs +: 7] = sop ? 7'(code) : (garbage ? 7'(rng.next()) : 7'(0));
      segs++;
      pos += n;
    endfunction

    // a packet or a piece of one; a piece without its end closes the word unless close is off
    function void packet(byte unsigned bytes[$], int code, bit sop = 1, bit eop = 1, bit close = 1);
      int done = 0;
      bit first = 1;
      while (done < bytes.size()) begin
        int n;
        if (pos >= BYTES || segs >= max_segs)
          flush();
        n = bytes.size() - done;
        if (n > BYTES - pos)
          n = BYTES - pos;
        add_segment(bytes, done, n, sop && first, eop && (done + n == bytes.size()), code);
        done += n;
        first = 0;
      end
      if (!eop && close)
        flush();
    endfunction

    function void config_packet(byte unsigned bytes[$]);
      packet(bytes, CODE_CONFIG);
    endfunction
  endclass

  function automatic void random_bytes(hrn_random rng, int length, ref byte unsigned bytes[$]);
    bytes.delete();
    for (int j = 0; j < length; j++)
      bytes.push_back(rng.data_byte());
  endfunction

  function automatic void request_bytes(int command, int tag, int enable, int delta_min, int delta_max,
                                        hrn_random rng, ref byte unsigned bytes[$]);
    bytes.delete();
    bytes.push_back(byte'(command));
    bytes.push_back(byte'(tag));
    bytes.push_back(byte'(enable));
    bytes.push_back(byte'(delta_min));
    bytes.push_back(byte'(delta_max));
    for (int j = 5; j < CFG_BYTES; j++)
      bytes.push_back(rng == null ? 8'h00 : rng.data_byte());
  endfunction

  // expected egress data packet
  class hrn_packet;
    int number;
    int delta;
    byte unsigned bytes[$];
    longint edges[$];
    bit closed;
    bit ended;
    longint first_kept_edge;
  endclass

  class hrn_response;
    byte unsigned bytes[RSP_BYTES];
    longint request_edge;
    int number;
  endclass

  // stream-order reference model of one port
  class hrn_port_model;
    int port;
    bit enable;
    int delta_min;
    int delta_max;
    longint unsigned counter[COUNTERS];

    hrn_packet expected[$];
    hrn_response responses[$];

    // open packet
    bit data_open;
    bit config_open;
    hrn_packet current;
    int remove_left;
    int current_delta;
    byte unsigned config_bytes[$];

    int packets_started;
    int packets_kept;
    int requests_made;

    // egress bytes that each accepted ingress word gives, by its edge
    int bytes_from[longint];

    // Ingress words whose bytes can reach the output over more than one tile cycle: the extractor splits
    // a word at a second configuration piece or at a configuration start while a response is due, and the
    // tile takes more than slots data segments over several cycles.
    bit several_passes[longint];
    int slots;

    function new(int port);
      this.port = port;
      slots = SEGS;
      reset();
    endfunction

    function void reset();
      enable = 1;
      delta_min = -DELTA_LIMIT;
      delta_max = DELTA_LIMIT;
      foreach (counter[i])
        counter[i] = 0;
      expected.delete();
      responses.delete();
      bytes_from.delete();
      several_passes.delete();
      data_open = 0;
      config_open = 0;
      current = null;
      remove_left = 0;
      current_delta = 0;
      config_bytes.delete();
    endfunction

    function void bump(int index, longint unsigned amount = 1);
      if (COUNT_MAX - counter[index] < amount)
        counter[index] = COUNT_MAX;
      else
        counter[index] += amount;
    endfunction

    function void emit(byte unsigned value, longint at_edge);
      if (current == null) begin
        current = new();
        current.number = packets_kept++;
        current.delta = current_delta;
        current.closed = 0;
        current.ended = 0;
        current.first_kept_edge = at_edge;
        expected.push_back(current);
      end
      current.bytes.push_back(value);
      current.edges.push_back(at_edge);
      if (bytes_from.exists(at_edge))
        bytes_from[at_edge]++;
      else
        bytes_from[at_edge] = 1;
      bump(CNT_BYTES_OUT);
    endfunction

    // a start while open, or a reset, leaves the open packet without an end
    function void cut();
      if (data_open && current != null) begin
        current.closed = 1;
        current.ended = 0;
      end
      data_open = 0;
      config_open = 0;
      current = null;
      config_bytes.delete();
    endfunction

    function void start_data(int code, longint at_edge);
      bit in_range;
      bit inside_limits;
      data_open = 1;
      current = null;
      packets_started++;
      bump(CNT_PACKETS);
      in_range = code >= -DELTA_LIMIT && code <= DELTA_LIMIT;
      inside_limits = code >= delta_min && code <= delta_max;
      current_delta = (enable && in_range && inside_limits) ? code : 0;
      if (enable && !(in_range && inside_limits))
        bump(CNT_VIOLATIONS);
      if (current_delta > 0)
        bump(CNT_GROWN);
      if (current_delta < 0)
        bump(CNT_SHRUNK);
      remove_left = current_delta < 0 ? -current_delta : 0;
      for (int j = 0; j < current_delta; j++)
        emit(8'h00, at_edge);
    endfunction

    function void data_byte(byte unsigned value, longint at_edge);
      bump(CNT_BYTES_IN);
      if (remove_left > 0)
        remove_left--;
      else
        emit(value, at_edge);
    endfunction

    function void end_data();
      if (current == null)
        bump(CNT_REMOVED);
      else begin
        current.closed = 1;
        current.ended = 1;
      end
      data_open = 0;
      current = null;
    endfunction

    function void execute(longint at_edge);
      hrn_response response;
      int command;
      command = config_bytes[0];
      bump(CNT_REQUESTS);
      requests_made++;
      if (command == 1) begin
        enable = config_bytes[2][0];
        delta_min = int'(signed'(config_bytes[3]));
        delta_max = int'(signed'(config_bytes[4]));
      end
      response = new();
      response.request_edge = at_edge;
      response.number = requests_made - 1;
      foreach (response.bytes[j])
        response.bytes[j] = 8'h00;
      response.bytes[0] = config_bytes[0];
      response.bytes[1] = config_bytes[1];
      response.bytes[2] = {7'b0, enable};
      response.bytes[3] = byte'(delta_min);
      response.bytes[4] = byte'(delta_max);
      response.bytes[5] = (command > 1) ? 8'h01 : 8'h00;
      for (int i = 0; i < COUNTERS; i++)
        for (int j = 0; j < 6; j++)
          response.bytes[8 + 6*i + j] = byte'(counter[i] >> (8*j));
      responses.push_back(response);
    endfunction

    // one accepted ingress word, in stream order
    function void push_word(hrn_word_t w, longint at_edge);
      int n;
      int data_segments;
      int pieces;
      n = valid_run(w);
      data_segments = 0;
      pieces = 0;
      for (int k = 0; k < n; k++) begin
        int first;
        int last;
        first = seg_first(w, k);
        last = seg_last(w, k);
        if (w.seg_sop[k]) begin
          cut();
          if (seg_code(w, k) == CODE_CONFIG) begin
            if (responses.size() > 0)
              several_passes[at_edge] = 1;
            config_open = 1;
          end else
            start_data(seg_code(w, k), at_edge);
        end else if (!data_open && !config_open)
          continue;
        if (config_open)
          pieces++;
        else
          data_segments++;
        for (int j = first; j <= last; j++) begin
          if (config_open)
            config_bytes.push_back(word_byte(w, j));
          else
            data_byte(word_byte(w, j), at_edge);
        end
        if (w.seg_eop[k]) begin
          if (config_open) begin
            if (config_bytes.size() == CFG_BYTES)
              execute(at_edge);
            config_open = 0;
            config_bytes.delete();
          end else
            end_data();
        end
      end
      if (pieces > 1 || data_segments > slots)
        several_passes[at_edge] = 1;
    endfunction

    function bit idle();
      return !data_open && !config_open;
    endfunction
  endclass

  // egress monitor of one port: word rules, packets and responses against the model
  class hrn_port_monitor;
    int port;
    hrn_port_model model;

    hrn_packet open_packet;
    int position;

    // latency of packets that count
    int counted;
    int latency_max;
    int kept_seen;
    int responses_seen;

    // stall counter context, kept by the bench
    bit stall_free;
    longint reset_edge;
    longint stall_last;

    bit verbose;

    // A short word left alone must be a residue that the next cycle did not complete, so a word of one
    // ingress word's bytes may not leave while the next ingress word has bytes to add. That holds only
    // while the port held neither word, since a held word reaches the tile a cycle late.
    bit check_partial;
    int partial_words;
    bit held_at[longint];

    // 9 where nothing can stall, else the limit
    int latency_bound;

    // edge of the last egress data word, for a response behind a cut packet
    longint data_edge;

    // response bound, in cycles with egr_ready high
    int response_wait;
    int response_wait_max;
    int response_bound;

    // edges from each request's last ingress word to its response, in order
    longint response_delay[$];
    longint stall_values[$];

    // Behind a cut packet a due response must leave at most CUT_LATEST cycles after the last data word, or
    // ANSWER_SLACK cycles after the edge at which a read on an idle port would have been answered, if that
    // is later. answer_cycles, the time from such a read's word to its response, is measured by the run
    // and is 0 until then.
    longint answer_cycles;
    longint ready_low_edge;
    bit cut_late;
    int cut_distance_max;
    int cut_responses;

    // In traffic of full words a short word must be one that a response gap closed, directly followed by
    // the response. Only words made of packets at delta 0 of at least full_size egress bytes, or that have
    // not yet ended on the ingress, are held to it.
    bit full_traffic;
    int full_size;
    bit gap_follow;
    int gap_words;

    // data words that left after each response, for responses that must come while traffic continues
    int data_words;
    int words_at_response[$];

    // Consecutive data words that both carry bytes of one ingress word, with the first short (fewer than
    // four segments and 64 bytes) or followed by an edge with egr_valid low, show a word closed early or a
    // free cycle. Either is left only for a response gap, so the response must come in between. Ingress
    // words in the model's several_passes are exempt.
    bit check_closure;
    bit close_armed;
    bit close_short;
    bit close_free;
    bit close_due;
    longint close_edge;
    longint close_source;
    int close_bytes;
    int closure_checks;

    // where each response left: the packet of the last data byte ahead of it, whether that byte ended it,
    // the edges from the last data word to the response, and whether egr_ready was high in the edge after
    // that word
    int last_number;
    bit last_ended;
    bit ready_after_data;
    int after_packet[$];
    bit after_end[$];
    longint after_distance[$];
    bit after_ready[$];

    // The edge at which the last data word was first presented. With cut_from_offer the 32 cycles behind
    // a cut packet count from it, since the tile counts them while the egress staging holds that word.
    longint data_offered;
    bit cut_from_offer;

    // Once the response has left, the packets that follow must fill every word and every cycle while no
    // other response is due (follow check, armed by the run). A short word or a free cycle with egr_ready
    // high is only a fault once more data comes behind it, so both are judged at the next data word.
    bit follow_check;
    bit follow_on;
    longint follow_edge;
    bit follow_short;
    int follow_bytes;
    longint follow_free;

    // edges from the ingress word of the next waiting packet to each response, -1 with none waiting
    longint after_taken[$];

    function new(int port, hrn_port_model model);
      this.port = port;
      this.model = model;
      response_bound = 400;
      counted = 0;
      latency_max = 0;
      kept_seen = 0;
      responses_seen = 0;
      response_wait_max = 0;
      check_partial = 0;
      partial_words = 0;
      latency_bound = LATENCY_LIMIT;
      answer_cycles = 0;
      cut_distance_max = 0;
      cut_responses = 0;
      full_traffic = 0;
      full_size = BYTES + 1;
      gap_words = 0;
      data_words = 0;
      check_closure = 0;
      closure_checks = 0;
      cut_from_offer = 0;
      follow_check = 0;
      reset(0);
    endfunction

    function void reset(longint at_edge);
      open_packet = null;
      position = 0;
      data_edge = at_edge;
      stall_free = 1;
      reset_edge = at_edge;
      stall_last = 0;
      response_wait = 0;
      ready_low_edge = at_edge;
      cut_late = 0;
      gap_follow = 0;
      close_armed = 0;
      last_number = -1;
      last_ended = 0;
      ready_after_data = 0;
      data_offered = at_edge;
      follow_on = 0;
      model.reset();
    endfunction

    function string where(longint at_edge);
      return $sformatf("port %0d edge %0d:", port, at_edge);
    endfunction

    function bit cut_open();
      return open_packet != null && open_packet.closed && !open_packet.ended && position == open_packet.bytes.size();
    endfunction

    // the last edge at which a due response behind a cut packet may leave
    function longint cut_deadline(hrn_response response);
      longint deadline;
      deadline = (data_edge > ready_low_edge ? data_edge : ready_low_edge) + CUT_LATEST;
      if (response.request_edge + answer_cycles + ANSWER_SLACK > deadline)
        deadline = response.request_edge + answer_cycles + ANSWER_SLACK;
      return deadline;
    endfunction

    function void tick(longint at_edge, bit egress_ready, bit egress_valid);
      if (close_armed && at_edge == close_edge + 1 && !egress_valid)
        close_free = 1;
      if (at_edge == data_edge + 1)
        ready_after_data = egress_ready;
      if (follow_on && follow_edge >= 0 && at_edge > follow_edge && egress_ready && !egress_valid
          && follow_free < 0 && model.responses.size() == 0)
        follow_free = at_edge;
      if (model.responses.size() > 0 && egress_ready)
        response_wait++;
      if (response_wait > response_bound) begin
        fail($sformatf("%s no response within %0d cycles with egr_ready high", where(at_edge), response_bound));
        response_wait = 0;
      end
      if (!egress_ready)
        ready_low_edge = at_edge;
      if (answer_cycles > 0 && !cut_late && model.responses.size() > 0 && cut_open()
          && at_edge > cut_deadline(model.responses[0])) begin
        fail($sformatf("%s no response %0d cycles after the last word of cut packet %0d", where(at_edge),
                       at_edge - data_edge, open_packet.number));
        cut_late = 1;
      end
    endfunction

    function void check_rules(hrn_word_t w, longint at_edge);
      int n;
      int next_first;
      int used;
      n = valid_run(w);
      if (n == 0)
        fail($sformatf("%s egress word without segments", where(at_edge)));
      if (w.seg_valid != SEGS'((1 << n) - 1))
        fail($sformatf("%s seg_valid %b is not a run from slot 0", where(at_edge), w.seg_valid));
      next_first = 0;
      for (int k = 0; k < n; k++) begin
        if (seg_first(w, k) != next_first)
          fail($sformatf("%s segment %0d starts at %0d, expected %0d", where(at_edge), k, seg_first(w, k), next_first));
        if (seg_last(w, k) < seg_first(w, k))
          fail($sformatf("%s segment %0d ends at %0d before its start %0d", where(at_edge), k, seg_last(w, k), seg_first(w, k)));
        if (k > 0 && !w.seg_sop[k])
          fail($sformatf("%s segment %0d continues a packet that already has a segment in the word", where(at_edge), k));
        next_first = seg_last(w, k) + 1;
      end
      used = n == 0 ? 0 : seg_last(w, n - 1) + 1;
      for (int j = used; j < BYTES; j++)
        if (word_byte(w, j) != 0) begin
          fail($sformatf("%s byte %0d after the last segment is %02h", where(at_edge), j, word_byte(w, j)));
          break;
        end
      for (int k = 0; k < SEGS; k++) begin
        bit start;
        start = k < n && w.seg_sop[k];
        if (!start && seg_code(w, k) != 0)
          fail($sformatf("%s seg_delta of slot %0d is %0d without a start of packet", where(at_edge), k, seg_code(w, k)));
        if (start && seg_code(w, k) != CODE_CONFIG && (seg_code(w, k) < -DELTA_LIMIT || seg_code(w, k) > DELTA_LIMIT))
          fail($sformatf("%s egress delta %0d out of range", where(at_edge), seg_code(w, k)));
      end
    endfunction

    function void check_response(hrn_word_t w, longint at_edge);
      hrn_response expect_rsp;
      longint stall_value;
      if (w.seg_valid != 4'b0001 || seg_first(w, 0) != 0 || seg_last(w, 0) != BYTES - 1 || !w.seg_eop[0])
        fail($sformatf("%s response is not one whole word of its own", where(at_edge)));
      // after a packet cut by a start, the stream counts as between packets once the tile has been idle
      if (open_packet != null) begin
        if (!cut_open())
          fail($sformatf("%s response inside open data packet %0d", where(at_edge), open_packet.number));
        else if (at_edge - (cut_from_offer ? data_offered : data_edge) < DRAIN_CYCLES)
          fail($sformatf("%s response %0d cycles after the last word of cut packet %0d", where(at_edge),
                         at_edge - (cut_from_offer ? data_offered : data_edge), open_packet.number));
        else begin
          if (answer_cycles > 0 && !cut_late && model.responses.size() > 0
              && at_edge > cut_deadline(model.responses[0]))
            fail($sformatf("%s response %0d cycles after the last word of cut packet %0d", where(at_edge),
                           at_edge - data_edge, open_packet.number));
          if (verbose)
            $display("%s response %0d cycles after the last word of cut packet %0d", where(at_edge),
                     at_edge - data_edge, open_packet.number);
          cut_responses++;
          if (at_edge - data_edge > cut_distance_max)
            cut_distance_max = int'(at_edge - data_edge);
        end
        open_packet = null;
      end
      cut_late = 0;
      gap_follow = 0;
      close_armed = 0;
      if (follow_check) begin
        follow_on = 1;
        follow_edge = -1;
      end
      after_taken.push_back(model.expected.size() > 0 ? at_edge - model.expected[0].first_kept_edge : -1);
      after_packet.push_back(last_number);
      after_end.push_back(last_ended);
      after_distance.push_back(at_edge - data_edge);
      after_ready.push_back(at_edge == data_edge + 1 || ready_after_data);
      words_at_response.push_back(data_words);
      responses_seen++;
      if (response_wait > response_wait_max)
        response_wait_max = response_wait;
      response_wait = 0;
      if (model.responses.size() == 0) begin
        fail($sformatf("%s unexpected response", where(at_edge)));
        return;
      end
      expect_rsp = model.responses.pop_front();
      response_delay.push_back(at_edge - expect_rsp.request_edge);
      if (verbose) begin
        string line;
        line = $sformatf("%s response command %0d tag %0d enable %0d limits %0d %0d status %0d counters", where(at_edge),
                         expect_rsp.bytes[0], expect_rsp.bytes[1], expect_rsp.bytes[2], $signed(expect_rsp.bytes[3]),
                         $signed(expect_rsp.bytes[4]), expect_rsp.bytes[5]);
        for (int i = 0; i < COUNTERS; i++) begin
          longint unsigned value;
          value = 0;
          for (int j = 5; j >= 0; j--)
            value = (value << 8) | longint'(word_byte(w, 8 + 6*i + j));
          line = {line, $sformatf(" %0d", value)};
        end
        $display("%s", line);
      end
      for (int j = 0; j < RSP_BYTES; j++) begin
        if (j >= 8 + 6*CNT_STALLS && j < 14 + 6*CNT_STALLS)
          continue;
        if (word_byte(w, j) != expect_rsp.bytes[j])
          fail($sformatf("%s response %0d byte %0d is %02h, expected %02h", where(at_edge), expect_rsp.number, j,
                         word_byte(w, j), expect_rsp.bytes[j]));
      end

      // stall cycles: zero while egr_ready has stayed high, else bounded and not falling
      stall_value = 0;
      for (int j = 5; j >= 0; j--)
        stall_value = (stall_value << 8) | longint'(word_byte(w, 8 + 6*CNT_STALLS + j));
      if (stall_free && stall_value != 0)
        fail($sformatf("%s response %0d stall_cycles %0d with egr_ready high since reset", where(at_edge),
                       expect_rsp.number, stall_value));
      if (stall_value > at_edge - reset_edge)
        fail($sformatf("%s response %0d stall_cycles %0d exceeds the %0d cycles since reset", where(at_edge),
                       expect_rsp.number, stall_value, at_edge - reset_edge));
      if (stall_value < stall_last)
        fail($sformatf("%s response %0d stall_cycles fell from %0d to %0d", where(at_edge), expect_rsp.number,
                       stall_last, stall_value));
      stall_last = stall_value;
      stall_values.push_back(stall_value);
    endfunction

    function bit held_near(longint from_edge);
      for (longint e = from_edge; e <= from_edge + 3; e++)
        if (held_at.exists(e))
          return 1;
      return 0;
    endfunction

    // one egress transfer; presented is the at_edge at which this word was first offered
    function void check_word(hrn_word_t w, longint at_edge, longint presented, longint last_blocked);
      int n;
      int used;
      bit long_only;
      longint source;
      longint last_source;
      bit one_source;
      source = -1;
      last_source = -1;
      one_source = 1;
      long_only = 1;
      check_rules(w, at_edge);
      n = valid_run(w);
      for (int k = 0; k < n; k++)
        if (w.seg_sop[k] && seg_code(w, k) == CODE_CONFIG) begin
          check_response(w, at_edge);
          return;
        end
      if (n > 0) begin
        data_edge = at_edge;
        data_offered = presented;
      end
      data_words++;
      if (full_traffic && gap_follow)
        fail($sformatf("%s data word after the word closed for a response gap", where(at_edge)));
      gap_follow = 0;
      for (int k = 0; k < n; k++) begin
        if (w.seg_sop[k]) begin
          if (open_packet != null) begin
            if (!(open_packet.closed && !open_packet.ended && position == open_packet.bytes.size()))
              fail($sformatf("%s start of packet while packet %0d is open (%0d of %0d bytes sent)", where(at_edge),
                             open_packet.number, position, open_packet.bytes.size()));
            open_packet = null;
          end
          if (model.expected.size() == 0) begin
            fail($sformatf("%s unexpected start of packet", where(at_edge)));
            continue;
          end
          open_packet = model.expected.pop_front();
          position = 0;
          kept_seen++;
          if (seg_code(w, k) != open_packet.delta)
            fail($sformatf("%s packet %0d egress delta %0d, expected %0d", where(at_edge), open_packet.number,
                           seg_code(w, k), open_packet.delta));
          if (last_blocked < open_packet.first_kept_edge) begin
            int latency;
            latency = int'(presented - open_packet.first_kept_edge);
            counted++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency > latency_bound)
              fail($sformatf("%s packet %0d latency %0d cycles", where(at_edge), open_packet.number, latency));
            else if (verbose && latency > LATENCY_PLAIN)
              $display("%s packet %0d latency %0d cycles", where(at_edge), open_packet.number, latency);
          end
        end else if (open_packet == null) begin
          fail($sformatf("%s continuation segment without an open packet", where(at_edge)));
          continue;
        end
        if (open_packet.delta != 0 || (open_packet.closed && open_packet.bytes.size() < full_size))
          long_only = 0;
        for (int j = seg_first(w, k); j <= seg_last(w, k); j++) begin
          if (position >= open_packet.bytes.size()) begin
            fail($sformatf("%s packet %0d longer than expected (%0d bytes known)", where(at_edge), open_packet.number,
                           open_packet.bytes.size()));
            break;
          end
          if (word_byte(w, j) != open_packet.bytes[position]) begin
            fail($sformatf("%s packet %0d byte %0d is %02h, expected %02h", where(at_edge), open_packet.number,
                           position, word_byte(w, j), open_packet.bytes[position]));
          end
          if (source < 0)
            source = open_packet.edges[position];
          else if (open_packet.edges[position] != source)
            one_source = 0;
          last_source = open_packet.edges[position];
          position++;
        end
        last_number = open_packet.number;
        last_ended = w.seg_eop[k];
        if (w.seg_eop[k]) begin
          if (!(open_packet.closed && open_packet.ended && position == open_packet.bytes.size()))
            fail($sformatf("%s packet %0d ends after %0d bytes, expected %0d%s", where(at_edge), open_packet.number,
                           position, open_packet.bytes.size(), open_packet.ended ? "" : " and no end"));
          open_packet = null;
        end
      end

      used = n == 0 ? 0 : seg_last(w, n - 1) + 1;
      if (full_traffic && n > 0 && n < SEGS && used < BYTES && long_only) begin
        if (model.responses.size() == 0)
          fail($sformatf("%s word of %0d bytes in full traffic with no response due", where(at_edge), used));
        else begin
          gap_follow = 1;
          gap_words++;
        end
      end
      if (check_partial && n > 0 && n < SEGS && used < BYTES && source >= 0 && !held_near(source)) begin
        partial_words++;
        if (one_source && model.bytes_from.exists(source + 1))
          fail($sformatf("%s word of %0d bytes from the ingress word of edge %0d alone, though the word of edge %0d adds %0d",
                         where(at_edge), used, source, source + 1, model.bytes_from[source + 1]));
      end

      // the word before this one and this one share an ingress word
      if (check_closure && close_armed && source >= 0 && source == close_source && !model.several_passes.exists(source)) begin
        closure_checks++;
        if (close_short)
          fail($sformatf("%s data follows the word of edge %0d (%0d bytes), closed inside the ingress word of edge %0d, without the response%s",
                         where(at_edge), close_edge, close_bytes, source, close_due ? "" : " (none due)"));
        else if (close_free)
          fail($sformatf("%s data follows a free cycle behind the word of edge %0d, inside the ingress word of edge %0d, without the response%s",
                         where(at_edge), close_edge, source, close_due ? "" : " (none due)"));
      end
      // A word closed or a cycle left free after the response, with more data behind it. The traffic's
      // last word is exempt, since it is a residue that waited a cycle for bytes that never came.
      if (follow_on) begin
        if (follow_edge >= 0 && (open_packet != null || model.expected.size() > 0)) begin
          if (follow_short)
            fail($sformatf("%s data follows the word of edge %0d (%0d bytes), closed after the response had left",
                           where(at_edge), follow_edge, follow_bytes));
          else if (follow_free >= 0)
            fail($sformatf("%s data follows a free cycle at edge %0d with egr_ready high, after the response had left",
                           where(at_edge), follow_free));
        end
        follow_edge = at_edge;
        follow_short = n < SEGS && used < BYTES && model.responses.size() == 0;
        follow_bytes = used;
        follow_free = -1;
      end

      close_armed = n > 0 && last_source >= 0;
      close_short = n < SEGS && used < BYTES;
      close_free = 0;
      close_due = model.responses.size() > 0;
      close_edge = at_edge;
      close_source = last_source;
      close_bytes = used;
    endfunction

    // nothing left to come: every expected packet and response has left
    function bit drained();
      if (model.expected.size() > 0 || model.responses.size() > 0)
        return 0;
      if (open_packet != null && !(open_packet.closed && position == open_packet.bytes.size()))
        return 0;
      return 1;
    endfunction

    function void final_check(longint at_edge);
      if (model.expected.size() > 0)
        fail($sformatf("%s %0d expected packets never left, first is %0d", where(at_edge), model.expected.size(),
                       model.expected[0].number));
      if (model.responses.size() > 0)
        fail($sformatf("%s %0d expected responses never left", where(at_edge), model.responses.size()));
      if (open_packet != null && !(open_packet.closed && !open_packet.ended && position == open_packet.bytes.size()))
        fail($sformatf("%s packet %0d still open after %0d of %0d bytes", where(at_edge), open_packet.number, position,
                       open_packet.bytes.size()));
    endfunction
  endclass

endpackage
