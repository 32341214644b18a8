module hrn_tb;

  import hrn_model_pkg::*;

  localparam int P = PORTS;
  localparam int TILE_SLOTS = hrn_pkg::SLOTS;
  localparam int EDGE_LIMIT = 30000;
  localparam int BLOCK_LIMIT = 4000;

  // edges from the release (edge m) to the first ingress transfer, which comes after ing_ready rises at m+4
  localparam int FIRST_MOVE = 5;

  typedef enum int {EGR_ON, EGR_OFF, EGR_RANDOM, EGR_BURST, EGR_PATTERN} egress_mode_t;

  // clocks, reset and test pins
  real period_ns = 0.64;
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  // ingress
  logic [P-1:0] ing_valid = '0;
  wire [P-1:0] ing_ready;
  logic [512*P-1:0] ing_data = '0;
  logic [4*P-1:0] ing_seg_valid = '0;
  logic [4*P-1:0] ing_seg_sop = '0;
  logic [4*P-1:0] ing_seg_eop = '0;
  logic [24*P-1:0] ing_seg_start = '0;
  logic [24*P-1:0] ing_seg_end = '0;
  logic [28*P-1:0] ing_seg_delta = '0;

  // egress
  wire [P-1:0] egr_valid;
  logic [P-1:0] egr_ready = '0;
  wire [512*P-1:0] egr_data;
  wire [4*P-1:0] egr_seg_valid;
  wire [4*P-1:0] egr_seg_sop;
  wire [4*P-1:0] egr_seg_eop;
  wire [24*P-1:0] egr_seg_start;
  wire [24*P-1:0] egr_seg_end;
  wire [28*P-1:0] egr_seg_delta;

  hrn_top dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_seg_valid (ing_seg_valid),
    .ing_seg_sop   (ing_seg_sop),
    .ing_seg_eop   (ing_seg_eop),
    .ing_seg_start (ing_seg_start),
    .ing_seg_end   (ing_seg_end),
    .ing_seg_delta (ing_seg_delta),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_seg_valid (egr_seg_valid),
    .egr_seg_sop   (egr_seg_sop),
    .egr_seg_eop   (egr_seg_eop),
    .egr_seg_start (egr_seg_start),
    .egr_seg_end   (egr_seg_end),
    .egr_seg_delta (egr_seg_delta)
  );

  // bench state
  string test_name = "";
  int seed = 1;
  bit ipv6_first = 0;

  hrn_random rng[P];
  hrn_stream stream[P];
  hrn_port_model model[P];
  hrn_port_monitor monitor[P];
  logic [511:0] virus_pattern[P];

  longint edges = 0;
  int reset_hold = 0;
  longint reset_fall = 0;
  longint reset_rise = 0;
  bit started = 0;
  bit reset_cleared = 0;

  hrn_word_t driven[P];
  longint last_blocked[P];
  longint presented[P];
  bit egress_waiting[P];
  longint first_accept[P];
  int blocked_streak[P];

  egress_mode_t egress_mode[P];
  int egress_percent[P];
  int burst_high_low[P];
  int burst_high_high[P];
  int burst_low_low[P];
  int burst_low_high[P];
  int burst_left[P];
  bit burst_state[P];

  // a repeating egr_ready pattern, bit 0 first, and planned egress stalls, each of which starts its offset
  // in edges after the next marked ingress item reaches the head of the stream; a joined stall starts from
  // the same item as the stall before it
  int pattern_bits[P];
  int pattern_length[P];
  int pattern_index[P];
  int stall_offsets[P][$];
  int stall_lengths[P][$];
  bit stall_joined[P][$];
  longint mark_edge[P];
  int stall_length[P][$];
  longint stall_from[P][$];

  // throughput window and readiness watch
  longint window_start = 0;
  longint window_end = 0;
  longint window_bytes[P];
  int window_empty[P];
  int window_blocked[P];
  bit watch_ready = 0;
  int ready_low[P];

  // +trace=N prints port N's handshakes every cycle, +trace=8 those of every port
  int trace_port = -1;

  // packets that must count, and responses seen
  int expect_counted[P];
  int count_percent = 0;
  byte unsigned last_response[P][RSP_BYTES];
  int responses_total[P];

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  always #2.5ns scan_clk = ~scan_clk;

  always @(posedge clk)
    edges <= edges + 1;

  function automatic hrn_word_t egress_word(int p);
    hrn_word_t w;
    w.data = egr_data[512*p +: 512];
    w.seg_valid = egr_seg_valid[4*p +: 4];
    w.seg_sop = egr_seg_sop[4*p +: 4];
    w.seg_eop = egr_seg_eop[4*p +: 4];
    w.seg_start = egr_seg_start[24*p +: 24];
    w.seg_end = egr_seg_end[24*p +: 24];
    w.seg_delta = egr_seg_delta[28*p +: 28];
    return w;
  endfunction

  function automatic string word_text(hrn_word_t w);
    string text;
    text = "";
    for (int k = 0; k < valid_run(w); k++)
      text = {text, $sformatf("[%0d-%0d%s%s %0d] ", seg_first(w, k), seg_last(w, k), w.seg_sop[k] ? " sop" : "",
                              w.seg_eop[k] ? " eop" : "", w.seg_sop[k] ? seg_code(w, k) : 0)};
    if (w.seg_valid != SEGS'((1 << valid_run(w)) - 1))
      text = {text, $sformatf("valid %b ", w.seg_valid)};
    return text;
  endfunction

  function automatic void drive_ingress(int p, hrn_word_t w, bit valid);
    ing_valid[p] = valid;
    ing_data[512*p +: 512] = w.data;
    ing_seg_valid[4*p +: 4] = w.seg_valid;
    ing_seg_sop[4*p +: 4] = w.seg_sop;
    ing_seg_eop[4*p +: 4] = w.seg_eop;
    ing_seg_start[24*p +: 24] = w.seg_start;
    ing_seg_end[24*p +: 24] = w.seg_end;
    ing_seg_delta[28*p +: 28] = w.seg_delta;
  endfunction

  function automatic bit next_egress_ready(int p);
    case (egress_mode[p])
      EGR_ON: return 1'b1;
      EGR_OFF: return 1'b0;
      EGR_RANDOM: return rng[p].chance(egress_percent[p]);
      EGR_PATTERN: begin
        bit level;
        level = pattern_bits[p][pattern_index[p]];
        pattern_index[p] = (pattern_index[p] + 1) % pattern_length[p];
        return level;
      end
      default: begin
        if (burst_left[p] <= 0) begin
          burst_state[p] = !burst_state[p];
          burst_left[p] = burst_state[p] ? rng[p].range(burst_high_low[p], burst_high_high[p])
                                         : rng[p].range(burst_low_low[p], burst_low_high[p]);
        end
        burst_left[p]--;
        return burst_state[p];
      end
    endcase
  endfunction

  function automatic void clear_port(int p, longint at_edge);
    monitor[p].reset(at_edge);
    last_blocked[p] = at_edge;
    egress_waiting[p] = 0;
    presented[p] = at_edge;
    first_accept[p] = 0;
  endfunction

  // planned stalls may overlap; those that have ended are dropped
  function automatic bit stalled(int p, longint e);
    bit low;
    low = 0;
    for (int i = stall_from[p].size() - 1; i >= 0; i--) begin
      if (e >= stall_from[p][i] + stall_length[p][i]) begin
        stall_from[p].delete(i);
        stall_length[p].delete(i);
      end else if (e >= stall_from[p][i])
        low = 1;
    end
    return low;
  endfunction

  function automatic int segment_bytes(hrn_word_t w);
    int n;
    int total;
    n = valid_run(w);
    total = 0;
    for (int k = 0; k < n; k++)
      total += seg_last(w, k) - seg_first(w, k) + 1;
    return total;
  endfunction

  // per cycle: drive after the falling edge, sample a quarter period later
  always @(negedge clk) begin : cycle
    longint e;
    bit in_window;
    bit ready_window;
    e = edges + 1;

    if (e > longint'(EDGE_LIMIT)) begin
      fail($sformatf("watchdog: %0d cycles", EDGE_LIMIT));
      finish_run();
    end

    // reset pin, changed away from the rising edge
    if (reset_hold > 0) begin
      if (rst_n) begin
        rst_n = 1'b0;
        reset_fall = e;
        reset_rise = 0;
      end
      reset_hold--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_rise = e;
      for (int p = 0; p < P; p++)
        monitor[p].reset_edge = e;
    end

    for (int p = 0; p < P; p++) begin
      hrn_word_t w;
      bit valid;
      w = '0;
      valid = 0;
      if (stream[p].items.size() > 0 && stream[p].items[0].kind == ITEM_WORD) begin
        w = stream[p].items[0].word;
        valid = 1;
        if (stream[p].items[0].invert)
          w.data = virus_pattern[p] ^ {512{e[0]}};
      end
      driven[p] = w;
      drive_ingress(p, w, valid);
      if (stream[p].items.size() > 0 && stream[p].items[0].mark) begin
        mark_edge[p] = e;
        while (stall_offsets[p].size() > 0) begin
          stall_from[p].push_back(e + stall_offsets[p].pop_front());
          stall_length[p].push_back(stall_lengths[p].pop_front());
          void'(stall_joined[p].pop_front());
          if (stall_joined[p].size() == 0 || !stall_joined[p][0])
            break;
        end
        stream[p].items[0].mark = 0;
      end
      egr_ready[p] = next_egress_ready(p) && !stalled(p, e);
    end

    #(period_ns * 0.25 * 1ns);

    if (reset_fall > 0 && e == reset_fall + 3) begin
      for (int p = 0; p < P; p++)
        clear_port(p, e);
      started = 1;
      reset_cleared = 1;
    end
    in_window = reset_fall > 0 && e >= reset_fall + 3 && (reset_rise == 0 || e <= reset_rise + 3);
    ready_window = reset_fall > 0 && e >= reset_fall + 3 && (reset_rise == 0 || e < reset_rise + FIRST_MOVE);

    for (int p = 0; p < P; p++) begin
      bit ingress_move;
      bit egress_move;

      // gaps run whether or not the port is ready
      if (stream[p].items.size() > 0 && stream[p].items[0].kind == ITEM_GAP) begin
        stream[p].items[0].cycles--;
        if (stream[p].items[0].cycles <= 0)
          void'(stream[p].items.pop_front());
      end else if (stream[p].items.size() > 0 && stream[p].items[0].kind == ITEM_UNTIL
                   && e + 2 >= mark_edge[p] + stream[p].items[0].cycles)
        void'(stream[p].items.pop_front());

      if (!started)
        continue;

      if (ready_window && ing_ready[p])
        fail($sformatf("port %0d edge %0d: ing_ready high in reset or before the fifth edge after release", p, e));
      if (in_window && egr_valid[p])
        fail($sformatf("port %0d edge %0d: egr_valid high while reset is active", p, e));
      if (reset_rise > 0 && e == reset_rise + FIRST_MOVE && !ing_ready[p])
        fail($sformatf("port %0d edge %0d: ing_ready not high at the fifth edge after release", p, e));

      if (!ing_ready[p] || !egr_ready[p]) begin
        last_blocked[p] = e;
        if (monitor[p].check_partial)
          monitor[p].held_at[e] = 1;
      end
      if (reset_rise > 0 && e >= reset_rise + 4 && !egr_ready[p])
        monitor[p].stall_free = 0;
      if (watch_ready && !ing_ready[p] && e >= reset_rise + FIRST_MOVE) begin
        if (ready_low[p] < 4)
          $display("port %0d edge %0d: ing_ready low (reset released at %0d)", p, e, reset_rise);
        ready_low[p]++;
      end

      if (p == trace_port || trace_port == P)
        $display("trace port %0d edge %0d: in %b%b %s| out %b%b %s", p, e, ing_valid[p], ing_ready[p], word_text(driven[p]),
                 egr_valid[p], egr_ready[p], egr_valid[p] ? word_text(egress_word(p)) : "");

      // ingress
      ingress_move = ing_valid[p] && ing_ready[p];
      if (ing_valid[p] && !ing_ready[p])
        blocked_streak[p]++;
      else
        blocked_streak[p] = 0;
      if (blocked_streak[p] > BLOCK_LIMIT) begin
        fail($sformatf("watchdog: port %0d ingress held for %0d cycles", p, BLOCK_LIMIT));
        finish_run();
      end
      if (ingress_move && !in_window) begin
        model[p].push_word(driven[p], e);
        if (first_accept[p] == 0)
          first_accept[p] = e;
        void'(stream[p].items.pop_front());
      end

      // egress
      egress_move = egr_valid[p] && egr_ready[p];
      if (egr_valid[p] && !egress_waiting[p])
        presented[p] = e;
      egress_waiting[p] = egr_valid[p] && !egr_ready[p];
      if (egress_move && !in_window) begin
        hrn_word_t w;
        int seen_before;
        w = egress_word(p);
        seen_before = monitor[p].responses_seen;
        monitor[p].check_word(w, e, presented[p], last_blocked[p]);
        if (monitor[p].responses_seen != seen_before) begin
          for (int j = 0; j < RSP_BYTES; j++)
            last_response[p][j] = word_byte(w, j);
          responses_total[p]++;
        end
        if (e >= window_start && e < window_end)
          window_bytes[p] += longint'(segment_bytes(w));
      end
      if (e >= window_start && e < window_end) begin
        if (!egress_move)
          window_empty[p]++;
        if (!ing_ready[p])
          window_blocked[p]++;
      end
      monitor[p].tick(e, egr_ready[p], egr_valid[p]);
    end
  end

  // stimulus and waits
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic void set_egress(int p, egress_mode_t mode, int percent = 100,
                                     int high_low = 1, int high_high = 1, int low_low = 1, int low_high = 1);
    egress_mode[p] = mode;
    egress_percent[p] = percent;
    burst_high_low[p] = high_low;
    burst_high_high[p] = high_high;
    burst_low_low[p] = low_low;
    burst_low_high[p] = low_high;
    burst_left[p] = 0;
    burst_state[p] = 0;
  endfunction

  function automatic void set_pattern(int p, int bits, int length, int phase);
    set_egress(p, EGR_PATTERN);
    pattern_bits[p] = bits;
    pattern_length[p] = length;
    pattern_index[p] = phase % length;
  endfunction

  function automatic void arm_stall(int p, int offset, int length, bit joined = 0);
    stall_offsets[p].push_back(offset);
    stall_lengths[p].push_back(length);
    stall_joined[p].push_back(joined);
  endfunction

  function automatic void all_egress(egress_mode_t mode);
    for (int p = 0; p < P; p++)
      set_egress(p, mode);
  endfunction

  function automatic bit streams_empty();
    for (int p = 0; p < P; p++)
      if (stream[p].items.size() > 0 || stream[p].segs > 0 || stream[p].pos > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_drained();
    if (!streams_empty())
      return 0;
    for (int p = 0; p < P; p++)
      if (!monitor[p].drained() || !model[p].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_ingress(int limit = 6000);
    int waited = 0;
    for (int p = 0; p < P; p++)
      stream[p].flush();
    while (!streams_empty()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < P; p++)
          if (stream[p].items.size() > 0)
            $display("port %0d: %0d ingress items waiting, ing_ready %b", p, stream[p].items.size(), ing_ready[p]);
        fail($sformatf("watchdog: ingress streams not taken after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_drained(int limit = 6000);
    int waited = 0;
    for (int p = 0; p < P; p++)
      stream[p].flush();
    while (!all_drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < P; p++)
          if (!monitor[p].drained())
            $display("port %0d: %0d packets and %0d responses outstanding", p, model[p].expected.size(),
                     model[p].responses.size());
        fail($sformatf("watchdog: traffic not drained after %0d cycles", limit));
        finish_run();
      end
    end
    cycles(4);
  endtask

  // returns once the bench has cleared its model, with the pin still low
  task automatic start_reset(int length);
    @(posedge clk);
    reset_cleared = 0;
    reset_hold = length;
    while (!reset_cleared)
      @(posedge clk);
  endtask

  // the release is seen once the first ingress transfer after it has been possible
  task automatic wait_released();
    while (!(reset_rise > 0 && edges >= reset_rise + FIRST_MOVE))
      @(posedge clk);
  endtask

  function automatic void add_packet(int p, int length, int code);
    byte unsigned bytes[$];
    random_bytes(rng[p], length, bytes);
    stream[p].packet(bytes, code);
  endfunction

  function automatic void add_request(int p, int command, int tag, int enable = 1, int delta_min = -48,
                                      int delta_max = 48);
    byte unsigned bytes[$];
    request_bytes(command, tag, enable, delta_min, delta_max, rng[p], bytes);
    stream[p].config_packet(bytes);
  endfunction

  function automatic int random_code(hrn_random r);
    int pick;
    pick = r.range(0, 99);
    if (pick < 8)
      return r.chance(50) ? DELTA_LIMIT : -DELTA_LIMIT;
    if (pick < 16)
      return r.chance(50) ? r.range(DELTA_LIMIT + 1, 63) : -r.range(DELTA_LIMIT + 1, 63);
    if (pick < 28)
      return 0;
    return r.range(-DELTA_LIMIT, DELTA_LIMIT);
  endfunction

  function automatic int random_length(hrn_random r);
    int pick;
    pick = r.range(0, 99);
    if (pick < 40)
      return r.range(1, 64);
    if (pick < 80)
      return r.range(65, 200);
    return r.range(201, 300);
  endfunction

  // random traffic; layouts, gaps, configuration and broken framing by percentage
  function automatic void random_traffic(int p, int packets, int config_percent, int gap_percent, int idle_percent,
                                         int close_percent, int broken_percent = 0);
    hrn_random r;
    byte unsigned bytes[$];
    byte unsigned piece[$];
    r = rng[p];
    for (int i = 0; i < packets; i++) begin
      if (r.chance(broken_percent)) begin
        int length;
        int code;
        int split;
        length = random_length(r);
        code = random_code(r);
        if (code < 0 && length <= -code)
          length = -code + r.range(1, 20);
        random_bytes(r, length, bytes);
        case (r.range(0, 3))
          // cut by the next start, with bytes kept
          0: stream[p].packet(bytes, code, 1, 0);
          // continuation without an open packet
          1: begin
            piece = bytes[0:(length > 40 ? 39 : length - 1)];
            stream[p].packet(piece, 0, 0, r.chance(50));
            add_packet(p, length, code);
          end
          // words without segments inside a packet
          2: begin
            split = r.range(1, length);
            piece = bytes[0:split - 1];
            stream[p].packet(piece, code, 1, 0);
            repeat (r.range(1, 2))
              stream[p].idle_word();
            if (split < length) begin
              piece = bytes[split:length - 1];
              stream[p].packet(piece, 0, 0, 1);
            end else
              add_packet(p, r.range(1, 40), 0);
          end
          // a present segment above an absent slot
          default: begin
            add_packet(p, length, code);
            stream[p].flush_hole();
          end
        endcase
        continue;
      end
      if (r.chance(gap_percent))
        stream[p].gap(r.range(1, 6));
      if (r.chance(idle_percent))
        stream[p].idle_word();
      if (r.chance(idle_percent))
        stream[p].skip(r.range(1, 12));
      if (r.chance(config_percent)) begin
        int pick;
        pick = r.range(0, 99);
        if (pick < 55)
          add_request(p, 0, r.range(0, 255));
        else if (pick < 80)
          add_request(p, 1, r.range(0, 255));
        else if (pick < 95) begin
          int low;
          int high;
          low = r.range(-60, 20);
          high = r.range(low, 60);
          add_request(p, 1, r.range(0, 255), r.chance(85), low, high);
        end else
          add_request(p, r.range(2, 255), r.range(0, 255), 0, 3, -3);
      end
      add_packet(p, random_length(r), random_code(r));
      if (r.chance(close_percent))
        stream[p].flush();
    end

    // a packet left open by the last cut gets closed by one more start
    if (broken_percent > 0)
      add_packet(p, random_length(r), 0);
    stream[p].flush();
  endfunction

  // free-running traffic that never stalls the front: delta 0 or below, at most three segments a word
  task automatic preamble(int packets = 20);
    for (int p = 0; p < P; p++) begin
      stream[p].set_segs(1, 3);
      for (int i = 0; i < packets; i++) begin
        int length;
        int code;
        length = rng[p].range(1, 160);
        code = -rng[p].range(0, length - 1 < DELTA_LIMIT ? length - 1 : DELTA_LIMIT);
        if (rng[p].chance(20))
          stream[p].skip(rng[p].range(1, 8));
        if (rng[p].chance(15))
          stream[p].gap(rng[p].range(1, 3));
        add_packet(p, length, code);
      end
      stream[p].flush();
      expect_counted[p] += packets;
      stream[p].set_segs(1, SEGS);
    end
    wait_drained();
  endtask

  function automatic void fail_if_not(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // settings and counters after a reset, independent of the model
  task automatic check_reset_values(int p, int tag);
    fail_if_not(last_response[p][1] == byte'(tag), $sformatf("port %0d: response tag %0d, expected %0d", p,
                last_response[p][1], tag));
    fail_if_not(last_response[p][2] == 8'd1, $sformatf("port %0d: enable %0d after reset", p, last_response[p][2]));
    fail_if_not(last_response[p][3] == 8'hD0, $sformatf("port %0d: delta_min %02h after reset", p,
                last_response[p][3]));
    fail_if_not(last_response[p][4] == 8'h30, $sformatf("port %0d: delta_max %02h after reset", p,
                last_response[p][4]));
    for (int i = 0; i < COUNTERS; i++) begin
      longint unsigned value;
      value = 0;
      for (int j = 5; j >= 0; j--)
        value = (value << 8) | last_response[p][8 + 6*i + j];
      if (i == CNT_REQUESTS)
        fail_if_not(value == 1, $sformatf("port %0d: requests %0d in the first response after reset", p, value));
      else if (i != CNT_STALLS)
        fail_if_not(value == 0, $sformatf("port %0d: counter %0d is %0d after reset", p, i, value));
    end
  endtask

  // power virus: 28-byte IPv4 at +48 and 48-byte IPv6 at -48, full words, inverting bus
  task automatic test_virus();
    for (int p = 0; p < P; p++) begin
      bit v4;
      byte unsigned bytes[$];
      stream[p].garbage = 0;
      stream[p].invert = 1;
      stream[p].set_segs(SEGS, SEGS);
      stream[p].open_word();
      v4 = !ipv6_first;
      while (stream[p].words < 1216) begin
        bytes.delete();
        repeat (v4 ? 28 : 48) bytes.push_back(8'h00);
        stream[p].packet(bytes, v4 ? DELTA_LIMIT : -DELTA_LIMIT);
        v4 = !v4;
      end
      stream[p].flush();
    end
    count_percent = 90;
    window_start = reset_rise + FIRST_MOVE + 64;
    window_end = window_start + 1024;
    wait_drained();
  endtask

  // delta 0, long and short packets in full words of at most three segments
  task automatic test_line_rate();
    for (int p = 0; p < P; p++) begin
      stream[p].set_segs(3, 3);
      while (stream[p].words < 1000) begin
        add_packet(p, rng[p].range(64, 300), 0);
        add_packet(p, rng[p].range(1, 30), 0);
      end
      stream[p].flush();
    end
    count_percent = 100;
    window_start = reset_rise + FIRST_MOVE + 32;
    window_end = window_start + 900;
    watch_ready = 1;
    wait_ingress();
    watch_ready = 0;
    wait_drained();
    for (int p = 0; p < P; p++)
      fail_if_not(ready_low[p] == 0, $sformatf("port %0d: ing_ready low in %0d cycles at delta 0", p, ready_low[p]));
  endtask

  task automatic test_random();
    preamble();
    for (int p = 0; p < P; p++) begin
      case (seed % 3)
        1: set_egress(p, EGR_ON);
        2: set_egress(p, EGR_RANDOM, 55 + 5 * p);
        default: set_egress(p, EGR_BURST, 100, 1, 4 + 4 * p, 1, 2 + 3 * p);
      endcase
      case (p % 4)
        0: stream[p].set_segs(1, 4);
        1: stream[p].set_segs(4, 4);
        2: stream[p].set_segs(1, 2);
        default: stream[p].set_segs(2, 3);
      endcase
      random_traffic(p, 250, 5, 6 + 2 * p, 5 + p, 10, seed == 1 ? 0 : 5);
    end
    wait_ingress();
    all_egress(EGR_ON);
    wait_drained();
    gap_cut_random(24);
  endtask

  task automatic test_backpressure();
    preamble();
    set_egress(0, EGR_RANDOM, 50);
    set_egress(1, EGR_BURST, 100, 1, 3, 1, 3);
    set_egress(2, EGR_BURST, 100, 5, 20, 2, 8);
    set_egress(3, EGR_BURST, 100, 20, 60, 10, 40);
    set_egress(4, EGR_BURST, 100, 30, 80, 60, 150);
    set_egress(5, EGR_RANDOM, 85);
    set_egress(6, EGR_BURST, 100, 1, 1, 1, 1);
    set_egress(7, EGR_BURST, 100, 2, 4, 1, 1);
    for (int p = 0; p < P; p++) begin
      add_request(p, 0, 1);
      random_traffic(p, 60, 0, 0, 2, 5);
      add_request(p, 0, 2);
      random_traffic(p, 40, 0, 0, 2, 5);
    end
    wait_ingress();

    // every port stalled with the pipeline full, then released
    all_egress(EGR_OFF);
    for (int p = 0; p < P; p++)
      random_traffic(p, 40, 0, 0, 0, 0);
    cycles(220);
    for (int p = 0; p < P; p++)
      set_egress(p, EGR_BURST, 100, 1, 8, 1, 12);
    wait_ingress();
    for (int p = 0; p < P; p++)
      add_request(p, 0, 3);
    wait_ingress();
    all_egress(EGR_ON);
    wait_drained();
    gap_tests();
  endtask

  task automatic test_config();
    byte unsigned a[$];
    byte unsigned b[$];
    byte unsigned bytes[$];
    preamble();
    for (int p = 0; p < P; p++) begin
      if (p >= 4)
        set_egress(p, EGR_BURST, 100, 1, 5, 1, 4);
      stream[p].set_segs(SEGS, SEGS);

      // writes between packets in one word
      add_packet(p, 10, 20);
      add_request(p, 1, 16, 0, -48, 48);
      add_packet(p, 10, 20);
      add_packet(p, 10, -5);
      stream[p].flush();
      add_request(p, 1, 17, 1, -10, 10);
      add_packet(p, 20, 20);
      add_packet(p, 20, 10);
      add_request(p, 0, 18);
      add_packet(p, 12, -10);
      stream[p].flush();

      // a write across words, then a read split 8 and 8
      add_packet(p, 60, 8);
      add_request(p, 1, 19, 1, -48, 48);
      add_packet(p, 30, 8);
      stream[p].flush();
      add_packet(p, 56, 0);
      add_request(p, 0, 20);
      add_packet(p, 40, -3);
      stream[p].flush();

      // A, then 48 bytes of a packet; its last 20 bytes, then B
      add_request(p, 0, 21);
      random_bytes(rng[p], 68, bytes);
      stream[p].packet(bytes, 12);
      request_bytes(1, 22, 1, -30, 30, rng[p], b);
      stream[p].config_packet(b);
      add_packet(p, 40, 40);
      add_packet(p, 40, 30);
      stream[p].flush();

      // A and B complete in one word, then data
      request_bytes(0, 23, 0, 0, 0, rng[p], a);
      stream[p].config_packet(a);
      request_bytes(1, 24, 1, -48, 48, rng[p], b);
      stream[p].config_packet(b);
      add_packet(p, 70, 30);
      stream[p].flush();
    end
    wait_drained();

    // four requests in one word behind a stalled, full egress
    for (int p = 0; p < P; p++) begin
      set_egress(p, EGR_BURST, 100, 1, 2, 5, 12);
      stream[p].set_segs(3, 3);
      stream[p].words = 0;
      while (stream[p].words < 40)
        add_packet(p, rng[p].range(64, 200), rng[p].range(-20, 20));
      stream[p].flush();
      stream[p].set_segs(SEGS, SEGS);
      add_request(p, 0, 30);
      add_request(p, 1, 31, 1, -8, 8);
      add_request(p, 0, 32);
      add_request(p, 1, 33, 1, -48, 48);
      stream[p].flush();
      repeat (20)
        add_packet(p, rng[p].range(64, 200), rng[p].range(-20, 20));
      stream[p].flush();
    end
    wait_ingress();
    all_egress(EGR_ON);
    wait_drained();

    // a read inside line-rate traffic: no idle egress cycle comes, so the gap request is needed
    for (int p = 0; p < P; p++) begin
      stream[p].set_segs(3, 3);
      stream[p].words = 0;
      while (stream[p].words < 60)
        add_packet(p, rng[p].range(150, 300), 0);
      add_request(p, 0, 40 + p);
      while (stream[p].words < 760)
        add_packet(p, rng[p].range(150, 300), 0);
      stream[p].flush();
    end
    wait_drained();
    for (int p = 0; p < P; p++)
      add_request(p, 0, 50);
    wait_drained();
    cut_tests();
  endtask

  task automatic test_reset();
    byte unsigned bytes[$];
    preamble();

    // settings and counters away from their reset values
    for (int p = 0; p < P; p++) begin
      add_request(p, 1, 1, p % 2, -20, 20);
      random_traffic(p, 10, 0, 5, 5, 10);
    end
    wait_drained();

    // egress stalled, an open packet on every port, more traffic backed up on half of them
    all_egress(EGR_OFF);
    for (int p = 0; p < P; p++) begin
      add_packet(p, 30, 4);
      random_bytes(rng[p], 100, bytes);
      stream[p].packet(bytes, 6, 1, 0);
    end
    wait_ingress();
    for (int p = 4; p < P; p++) begin
      add_request(p, 0, 2);
      random_traffic(p, 30, 0, 0, 0, 0);
    end
    cycles(60);

    // reset; the first access and the continuation of the cut packet wait at the port
    for (int p = 0; p < P; p++) begin
      stream[p].items.delete();
      stream[p].open_word();
    end
    all_egress(EGR_ON);
    start_reset(5);
    for (int p = 0; p < P; p++) begin
      stream[p].set_segs(SEGS, SEGS);
      random_bytes(rng[p], 20, bytes);
      if (p < 4) begin
        stream[p].packet(bytes, 0, 0, 1);
        add_request(p, 0, 3);
      end else begin
        add_request(p, 0, 3);
        stream[p].flush();
        stream[p].packet(bytes, 0, 0, 1);
      end
      stream[p].flush();
      add_packet(p, 50, 10);
      stream[p].flush();
    end
    wait_released();
    for (int p = 0; p < P; p++)
      fail_if_not(first_accept[p] == reset_rise + FIRST_MOVE, $sformatf("port %0d: first word after reset taken at edge %0d, not %0d",
                  p, first_accept[p], reset_rise + FIRST_MOVE));
    wait_drained();
    for (int p = 0; p < P; p++)
      check_reset_values(p, 3);

    // traffic after the reset, then a shortest reset with egress flowing
    for (int p = 0; p < P; p++) begin
      random_traffic(p, 20, 0, 5, 5, 10);
      add_request(p, 0, 4);
      random_traffic(p, 40, 0, 0, 0, 0);
    end
    cycles(40);
    for (int p = 0; p < P; p++) begin
      stream[p].items.delete();
      stream[p].open_word();
    end
    start_reset(2);
    for (int p = 0; p < P; p++) begin
      add_request(p, 0, 5);
      random_traffic(p, 10, 0, 0, 0, 0);
    end
    wait_released();
    wait_drained();
    for (int p = 0; p < P; p++)
      check_reset_values(p, 5);

    // The same read twice after a reset, each inside full words that leave the egress no free cycle, so
    // that both responses need the gap request. Both must take equally long, the first after the reset too.
    start_reset(2);
    for (int p = 0; p < P; p++) begin
      monitor[p].response_delay.delete();
      for (int i = 0; i < 2; i++) begin
        stream[p].set_segs(1, 1);
        repeat (40)
          add_packet(p, BYTES, 0);
        stream[p].set_segs(2, 2);
        add_request(p, 0, 6 + i);
        add_packet(p, BYTES - CFG_BYTES, 0);
        stream[p].set_segs(1, 1);
        repeat (360)
          add_packet(p, BYTES, 0);
      end
      stream[p].flush();
    end
    wait_released();
    wait_drained();
    for (int p = 0; p < P; p++) begin
      if (monitor[p].response_delay.size() != 2)
        fail($sformatf("port %0d: %0d responses to the two reads after the third reset", p,
                       monitor[p].response_delay.size()));
      else if (monitor[p].response_delay[0] != monitor[p].response_delay[1])
        fail($sformatf("port %0d: the first read after a reset answered %0d edges after its word, the next %0d",
                       p, monitor[p].response_delay[0], monitor[p].response_delay[1]));
      else if (p == 0)
        $display("reads behind full words answered %0d edges after their words", monitor[p].response_delay[0]);
    end
    cut_resets();
  endtask

  task automatic test_limits();
    byte unsigned bytes[$];
    hrn_word_t w;
    preamble();
    for (int p = 0; p < P; p++) begin
      stream[p].set_segs(SEGS, SEGS);
      add_request(p, 0, 1);

      // codes outside -48 to +48
      add_packet(p, 60, 49);
      add_packet(p, 60, 63);
      add_packet(p, 60, -49);
      add_packet(p, 60, -63);
      add_packet(p, 60, 48);
      add_packet(p, 60, -48);
      add_packet(p, 60, 0);
      add_request(p, 0, 2);

      // configured limits
      add_request(p, 1, 3, 1, -20, 30);
      add_packet(p, 60, -48);
      add_packet(p, 60, -21);
      add_packet(p, 60, -20);
      add_packet(p, 60, 0);
      add_packet(p, 60, 30);
      add_packet(p, 60, 31);
      add_packet(p, 60, 48);
      add_packet(p, 60, 50);
      add_request(p, 0, 4);

      // resizing disabled
      add_request(p, 1, 5, 0, -20, 30);
      add_packet(p, 60, 48);
      add_packet(p, 30, -48);
      add_packet(p, 60, 60);
      add_packet(p, 60, 20);
      add_request(p, 0, 6);

      // empty and single-value ranges
      add_request(p, 1, 7, 1, 10, -10);
      add_packet(p, 40, 0);
      add_packet(p, 40, 5);
      add_packet(p, 40, -5);
      add_request(p, 1, 8, 1, 0, 0);
      add_packet(p, 40, 0);
      add_packet(p, 40, 1);
      add_packet(p, 40, -1);

      // defaults back; unknown commands neither write nor fail
      add_request(p, 1, 9, 1, -48, 48);
      add_request(p, 2, 10, 0, 5, -5);
      add_request(p, 255, 11, 0, 5, -5);
      add_packet(p, 60, 48);
      add_packet(p, 60, -48);
      stream[p].flush();

      // seg_valid not a run from slot 0: 1011 keeps two, 0110 none, 0101 one
      w = '0;
      for (int j = 0; j < BYTES; j++)
        w.data[8*j +: 8] = rng[p].data_byte();
      w.seg_valid = 4'b1011;
      w.seg_sop = 4'b1111;
      w.seg_eop = 4'b1111;
      w.seg_start = {6'd50, 6'd40, 6'd20, 6'd0};
      w.seg_end = {6'd63, 6'd49, 6'd39, 6'd19};
      w.seg_delta = {7'd7, 7'd6, 7'd0, 7'd5};
      stream[p].raw_word(w);
      w.seg_valid = 4'b0110;
      w.seg_delta = {7'd0, 7'd3, 7'd3, 7'd3};
      stream[p].raw_word(w);
      w.seg_valid = 4'b0101;
      w.seg_sop = 4'b0101;
      w.seg_eop = 4'b0100;
      w.seg_start = {6'd60, 6'd40, 6'd30, 6'd0};
      w.seg_end = {6'd63, 6'd50, 6'd35, 6'd29};
      w.seg_delta = {7'd0, 7'd2, 7'd0, 7'd9};
      stream[p].raw_word(w);
      random_bytes(rng[p], 25, bytes);
      stream[p].packet(bytes, 0, 0, 1);
      stream[p].flush();

      // continuations without an open packet
      random_bytes(rng[p], 20, bytes);
      stream[p].packet(bytes, 0, 0, 1);
      add_packet(p, 20, 3);
      random_bytes(rng[p], 10, bytes);
      stream[p].packet(bytes, 0, 0, 1);
      stream[p].flush();
      random_bytes(rng[p], 30, bytes);
      stream[p].packet(bytes, 0, 0, 0);
      random_bytes(rng[p], 30, bytes);
      stream[p].packet(bytes, 0, 0, 1);
      add_packet(p, 15, 0);
      stream[p].flush();

      // a start while a packet is open cuts it
      random_bytes(rng[p], 40, bytes);
      stream[p].packet(bytes, 4, 1, 0);
      add_packet(p, 30, 0);
      random_bytes(rng[p], 40, bytes);
      stream[p].packet(bytes, -10, 1, 0);
      add_packet(p, 30, 2);
      stream[p].flush();

      // words without segments, between packets and inside one
      stream[p].idle_word();
      random_bytes(rng[p], 40, bytes);
      stream[p].packet(bytes, 8, 1, 0);
      stream[p].idle_word();
      stream[p].idle_word();
      random_bytes(rng[p], 40, bytes);
      stream[p].packet(bytes, 0, 0, 1);
      stream[p].idle_word();
      add_request(p, 0, 12);

      // configuration packets of other lengths take no request
      random_bytes(rng[p], 12, bytes);
      stream[p].config_packet(bytes);
      random_bytes(rng[p], 20, bytes);
      stream[p].config_packet(bytes);
      stream[p].flush();
      add_packet(p, 55, 0);
      random_bytes(rng[p], 17, bytes);
      stream[p].config_packet(bytes);
      add_packet(p, 20, 0);
      random_bytes(rng[p], 8, bytes);
      stream[p].packet(bytes, CODE_CONFIG, 1, 0);
      add_packet(p, 20, 1);
      add_request(p, 0, 13);

      // a request that cuts an open data packet, then data
      random_bytes(rng[p], 30, bytes);
      stream[p].packet(bytes, 0, 1, 0);
      add_request(p, 0, 14);
      add_packet(p, 40, 0);
      add_packet(p, 40, -4);
      add_request(p, 0, 15);
      stream[p].flush();
    end
    wait_drained();
  endtask

  task automatic test_directed();
    byte unsigned bytes[$];
    byte unsigned piece[$];
    int counted_before[P];
    preamble();

    // 100 bytes at -48 from byte 62, three idle ingress cycles
    for (int p = 0; p < P; p++) begin
      counted_before[p] = monitor[p].counted;
      stream[p].set_segs(SEGS, SEGS);
      add_packet(p, 62, 0);
      random_bytes(rng[p], 100, bytes);
      piece = bytes[0:1];
      stream[p].packet(piece, -48, 1, 0);
      if (p % 2 == 0)
        stream[p].gap(3);
      piece = bytes[2:65];
      stream[p].packet(piece, -48, 0, 0);
      if (p % 2 == 1)
        stream[p].gap(3);
      piece = bytes[66:99];
      stream[p].packet(piece, -48, 0, 1);
      stream[p].flush();
    end
    wait_drained();
    for (int p = 0; p < P; p++) begin
      fail_if_not(monitor[p].counted - counted_before[p] == 2, $sformatf("port %0d: %0d of 2 packets counted around the -48 packet at byte 62",
                  p, monitor[p].counted - counted_before[p]));
      expect_counted[p] += 2;
    end

    // three back-to-back words of 28-byte packets at +48; the growth stalls the front, so a packet counts
    // only if ing_ready stayed high, and then its latency must hold
    for (int p = 0; p < P; p++) begin
      counted_before[p] = monitor[p].counted;
      repeat (7)
        add_packet(p, 28, 48);
      stream[p].flush();
    end
    wait_drained();
    for (int p = 0; p < P; p++)
      $display("port %0d: %0d of 7 packets at +48 counted", p, monitor[p].counted - counted_before[p]);

    // fill 30 of three packet pieces, then a word of four segments
    for (int p = 0; p < P; p++) begin
      add_packet(p, 34, 30);
      add_packet(p, 10, 0);
      add_packet(p, 10, 0);
      if (p % 2 == 0) begin
        add_packet(p, 10, 0);
        stream[p].flush();
        repeat (4)
          add_packet(p, 16, 0);
      end else begin
        random_bytes(rng[p], 26, bytes);
        piece = bytes[0:9];
        stream[p].packet(piece, 0, 1, 0);
        piece = bytes[10:25];
        stream[p].packet(piece, 0, 0, 1);
        repeat (3)
          add_packet(p, 16, 0);
      end
      stream[p].flush();
      repeat (3)
        add_packet(p, 16, 2);
      add_packet(p, 16, 0);
      stream[p].flush();
    end
    wait_drained();

    // removals that span words
    for (int p = 0; p < P; p++) begin
      add_packet(p, 40, 0);
      add_packet(p, 100, -48);
      stream[p].flush();
      add_packet(p, 40, 0);
      add_packet(p, 48, -48);
      add_packet(p, 30, 0);
      stream[p].flush();
      add_packet(p, 60, 0);
      random_bytes(rng[p], 64, bytes);
      piece = bytes[0:3];
      stream[p].packet(piece, -48, 1, 0);
      stream[p].idle_word();
      piece = bytes[4:63];
      stream[p].packet(piece, -48, 0, 1);
      add_packet(p, 20, -19);
      add_packet(p, 20, -20);
      add_packet(p, 20, -30);
      add_packet(p, 1, 0);
      stream[p].flush();
    end
    wait_drained();
    stall_tests();
    gap_cut_directed();
    gap_coincidence();
    gap_cut_stalled();
  endtask

  // packing: short packets that fill, jump and overflow the two-word window
  function automatic int shrink_code(hrn_random r, int length);
    int pick;
    pick = r.range(0, 99);
    if (pick < 30)
      return 0;
    if (pick < 42 && length <= DELTA_LIMIT)
      return -r.range(length, DELTA_LIMIT);
    return -r.range(1, length - 1 < DELTA_LIMIT ? length - 1 : DELTA_LIMIT);
  endfunction

  function automatic int grow_code(hrn_random r, int length);
    int pick;
    pick = r.range(0, 99);
    if (pick < 45)
      return r.range(1, DELTA_LIMIT);
    if (pick < 60)
      return 0;
    return shrink_code(r, length);
  endfunction

  // One ingress word whose packets leave the given numbers of bytes, where a size of 0 is a packet
  // removed whole. It returns 0 when the sizes need more than one word of ingress bytes.
  function automatic bit sized_word(int p, int sizes[$]);
    hrn_random r;
    int length[$];
    int spare;
    byte unsigned bytes[$];
    r = rng[p];
    spare = BYTES;
    foreach (sizes[k]) begin
      length.push_back(sizes[k] > DELTA_LIMIT ? sizes[k] - DELTA_LIMIT : 1);
      spare -= length[k];
    end
    if (spare < 0 || sizes.size() > SEGS)
      return 0;
    foreach (sizes[k]) begin
      int most;
      int more;
      most = (sizes[k] == 0 ? DELTA_LIMIT : sizes[k] + DELTA_LIMIT) - length[k];
      more = r.chance(40) ? 0 : r.range(0, most < spare ? most : spare);
      length[k] += more;
      spare -= more;
    end
    stream[p].flush();
    stream[p].set_segs(SEGS, SEGS);
    foreach (sizes[k]) begin
      random_bytes(r, length[k], bytes);
      stream[p].packet(bytes, sizes[k] == 0 ? -r.range(length[k], DELTA_LIMIT) : sizes[k] - length[k]);
    end
    stream[p].flush();
    return 1;
  endfunction

  // n bytes split over up to three packets, at delta 0 and below
  function automatic void short_word(int p, int n);
    hrn_random r;
    int sizes[$];
    int pieces;
    int left;
    int spare;
    byte unsigned bytes[$];
    r = rng[p];
    pieces = r.range(1, n < 3 ? n : 3);
    left = n;
    for (int k = 0; k < pieces; k++) begin
      sizes.push_back(k == pieces - 1 ? left : r.range(1, left - (pieces - 1 - k)));
      left -= sizes[k];
    end
    spare = BYTES - n;
    stream[p].flush();
    stream[p].set_segs(SEGS, SEGS);
    foreach (sizes[k]) begin
      int removal;
      removal = r.chance(40) ? 0 : r.range(0, spare < DELTA_LIMIT ? spare : DELTA_LIMIT);
      spare -= removal;
      random_bytes(r, sizes[k] + removal, bytes);
      stream[p].packet(bytes, -removal);
    end
    stream[p].flush();
  endfunction

  // short packets at delta 0 and below in words of up to three segments, so the front never stalls
  task automatic packing_flow(int words);
    int counted_before[P];
    int kept_before[P];
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      counted_before[p] = monitor[p].counted;
      kept_before[p] = monitor[p].kept_seen;
      monitor[p].check_partial = 1;
      monitor[p].latency_bound = LATENCY_PLAIN;
      stream[p].set_segs(1, 3);
      stream[p].words = 0;
      while (stream[p].words < words) begin
        int length;
        if (r.chance(5))
          stream[p].gap(1);
        length = r.chance(80) ? r.range(1, 30) : r.range(31, 120);
        add_packet(p, length, shrink_code(r, length));
        if (r.chance(8))
          stream[p].flush();
      end

      // after an empty residue: n bytes, the rest of that word, then more
      for (int n = 1; n < BYTES; n++) begin
        stream[p].gap(1);
        short_word(p, n);
        short_word(p, BYTES - n);
        short_word(p, r.range(1, BYTES - 1));
        stream[p].set_segs(1, 3);
        add_packet(p, r.range(1, 100), -r.range(0, 1));
      end
      stream[p].flush();
    end
    watch_ready = 1;
    wait_drained();
    watch_ready = 0;
    for (int p = 0; p < P; p++) begin
      monitor[p].check_partial = 0;
      monitor[p].latency_bound = LATENCY_LIMIT;
      fail_if_not(ready_low[p] == 0, $sformatf("port %0d: ing_ready low in %0d cycles without growth", p, ready_low[p]));
      fail_if_not(monitor[p].counted - counted_before[p] == monitor[p].kept_seen - kept_before[p],
                  $sformatf("port %0d: %0d of %0d packets without growth counted for latency", p,
                            monitor[p].counted - counted_before[p], monitor[p].kept_seen - kept_before[p]));
      $display("port %0d: %0d short words checked", p, monitor[p].partial_words);
    end
  endtask

  // Random short packets with growth. With at most three segments a word a front stall only comes from a
  // segment that does not fit the window, and the word after such a stall is full, so the short-word
  // rule holds here too.
  task automatic packing_growth(int words, int segs);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      monitor[p].check_partial = segs < SEGS;
      stream[p].set_segs(segs - 1, segs);
      stream[p].words = 0;
      while (stream[p].words < words) begin
        int length;
        if (r.chance(4))
          stream[p].gap(1);
        length = r.chance(85) ? r.range(1, 24) : r.range(25, 150);
        add_packet(p, length, grow_code(r, length));
        if (r.chance(6))
          stream[p].flush();
      end
      stream[p].flush();
    end
    wait_drained();
    for (int p = 0; p < P; p++) begin
      if (monitor[p].check_partial)
        $display("port %0d: %0d short words checked", p, monitor[p].partial_words);
      monitor[p].check_partial = 0;
    end
  endtask

  // A held residue, then a word whose last segment fits the window only with its gap, which must go out
  // first and complete the residue's word. The short-word rule applies.
  task automatic packing_gap_first(int count);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      monitor[p].check_partial = 1;
      for (int i = 0; i < count; i++) begin
        int residue;
        int ahead;
        int data;
        int gap_bytes;
        byte unsigned bytes[$];
        stream[p].gap(2);
        residue = r.range(17, BYTES - 1);
        short_word(p, residue);
        stream[p].set_segs(SEGS, SEGS);
        ahead = 0;
        repeat (r.range(0, 2)) begin
          int size;
          size = r.range(1, 6);
          add_packet(p, size, 0);
          ahead += size;
        end
        data = r.range(2 * BYTES + 1 - residue - ahead - DELTA_LIMIT, BYTES - ahead);
        if (data < 1)
          data = 1;
        gap_bytes = r.range(2 * BYTES + 1 - residue - ahead - data, 2 * BYTES - residue - ahead);
        if (gap_bytes > DELTA_LIMIT)
          gap_bytes = DELTA_LIMIT;
        if (gap_bytes < 1)
          gap_bytes = 1;
        random_bytes(r, data, bytes);
        stream[p].packet(bytes, gap_bytes);
        stream[p].flush();
        stream[p].set_segs(1, 3);
        add_packet(p, r.range(1, 60), 0);
        stream[p].flush();
      end
    end
    wait_drained();
    for (int p = 0; p < P; p++) begin
      $display("port %0d: %0d short words checked", p, monitor[p].partial_words);
      monitor[p].check_partial = 0;
    end
  endtask

  // A held residue of r bytes, then one 64-byte packet at +(64 - r), which fills the window exactly and
  // leaves a whole word as the residue. That word leaves in an idle cycle, and the short word after it
  // must again wait in the upper half for the word right behind. The short-word rule applies.
  task automatic packing_exact_fill(int count);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      monitor[p].check_partial = 1;
      for (int i = 0; i < count; i++) begin
        int residue;
        byte unsigned bytes[$];
        stream[p].gap(2);
        residue = r.range(BYTES - DELTA_LIMIT, BYTES - 1);
        short_word(p, residue);
        random_bytes(r, BYTES, bytes);
        stream[p].set_segs(1, 1);
        stream[p].packet(bytes, BYTES - residue);
        stream[p].gap(1);
        short_word(p, r.range(1, BYTES - 1));
        stream[p].set_segs(1, 3);
        add_packet(p, r.range(1, 60), 0);
        stream[p].flush();
      end
    end
    wait_drained();
    for (int p = 0; p < P; p++) begin
      $display("port %0d: %0d short words checked", p, monitor[p].partial_words);
      monitor[p].check_partial = 0;
    end
  endtask

  // a packet of the given egress size, 0 for one removed whole
  function automatic void plan_size(hrn_random r, int size, ref int length[$], ref int code[$]);
    if (size == 0) begin
      length.push_back(r.range(1, 10));
      code.push_back(-DELTA_LIMIT);
    end else begin
      length.push_back(size > DELTA_LIMIT ? size - DELTA_LIMIT : r.range(1, size));
      code.push_back(size - length[$]);
    end
  endfunction

  // A residue of one to four segments, then a word whose segment that would be the fifth of the output
  // word moves to the next one. From that segment on, the sizes reach a bound at a chosen segment: 64 or
  // 65 bytes with its bytes or with its gap alone, or a random one.
  task automatic packing_windows(int count);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      for (int i = 0; i < count; i++) begin
        int held[$];
        int length[$];
        int code[$];
        int residue;
        int target;
        int pivot;
        int bound;
        int kind;
        int sum;
        int spare;
        bit built;
        byte unsigned bytes[$];

        // the held residue
        stream[p].gap(r.range(2, 3));
        held.delete();
        residue = 0;
        repeat (r.range(1, SEGS)) begin
          held.push_back(r.range(1, 14));
          residue += held[$];
        end
        void'(sized_word(p, held));

        // the word after it
        built = 0;
        repeat (20) begin
          if (!built) begin
            length.delete();
            code.delete();
            target = SEGS - held.size();
            sum = residue;
            for (int k = 0; k < target; k++) begin
              plan_size(r, r.range(1, 63 - sum < 12 ? 63 - sum : 12), length, code);
              sum += length[k] + code[k];
            end
            pivot = r.range(target, SEGS - 1);
            kind = r.range(0, 5);
            bound = kind >= 4 ? r.range(40, 2 * BYTES) : BYTES + kind % 2;
            built = sum < BYTES;
            sum = 0;
            for (int k = target; k < SEGS && built; k++) begin
              if (k < pivot) begin
                plan_size(r, r.range(1, 20), length, code);
                sum += length[k] + code[k];
              end else if (k == pivot && kind / 2 == 1) begin
                built = bound - sum >= 1 && bound - sum <= DELTA_LIMIT;
                length.push_back(r.range(1, 10));
                code.push_back(bound - sum);
              end else if (k == pivot) begin
                built = bound - sum >= 1;
                plan_size(r, bound - sum, length, code);
              end else
                plan_size(r, r.range(0, 30), length, code);
            end
            spare = BYTES;
            foreach (length[k])
              spare -= length[k];
            built = built && spare >= 0;
          end
        end
        if (built) begin
          stream[p].flush();
          stream[p].set_segs(SEGS, SEGS);
          foreach (length[k]) begin
            random_bytes(r, length[k], bytes);
            stream[p].packet(bytes, code[k]);
          end
          stream[p].flush();
        end

        // then an idle cycle, or a word right behind
        if (r.chance(30))
          stream[p].gap(1);
        stream[p].set_segs(1, SEGS);
        repeat (r.range(1, 4)) begin
          int size;
          size = r.range(1, 40);
          add_packet(p, size, grow_code(r, size));
        end
        stream[p].flush();
      end
    end
    wait_drained();
  endtask

  // A word whose growth takes several cycles, behind a residue and ahead of idle cycles. ing_ready stays
  // high, so its packets count for latency.
  task automatic packing_bursts(int count);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      for (int i = 0; i < count; i++) begin
        int held[$];
        int residue;
        byte unsigned bytes[$];
        stream[p].gap(3);
        held.delete();
        residue = 0;
        repeat (r.range(1, SEGS)) begin
          held.push_back(r.range(1, 15));
          residue += held[$];
        end
        void'(sized_word(p, held));
        stream[p].set_segs(SEGS, SEGS);
        repeat (SEGS) begin
          random_bytes(r, r.range(1, 16), bytes);
          stream[p].packet(bytes, r.range(24, DELTA_LIMIT));
        end
        stream[p].gap(16);
      end
    end
    wait_drained();
  endtask

  // configuration packets shorter than 16 bytes, then a continuation of the missing length, with a data
  // packet open and without: no request may come of them
  task automatic packing_pieces();
    int lengths[$] = '{1, 4, 8, 12, 15};
    for (int p = 0; p < P; p++) begin
      byte unsigned bytes[$];
      stream[p].flush();
      stream[p].set_segs(SEGS, SEGS);
      foreach (lengths[i]) begin
        random_bytes(rng[p], lengths[i], bytes);
        stream[p].config_packet(bytes);
        random_bytes(rng[p], 20, bytes);
        stream[p].packet(bytes, 0, 1, 0);
        random_bytes(rng[p], CFG_BYTES - lengths[i], bytes);
        stream[p].packet(bytes, 0, 0, 1);
        add_packet(p, 10, 0);
        stream[p].flush();
        random_bytes(rng[p], lengths[i], bytes);
        stream[p].config_packet(bytes);
        stream[p].flush();
        random_bytes(rng[p], CFG_BYTES - lengths[i], bytes);
        stream[p].packet(bytes, 0, 0, 1);
        add_packet(p, 10, 0);
        stream[p].flush();
      end
      add_request(p, 0, 140);
      stream[p].flush();
    end
    wait_drained();
  endtask

  // every code at every slot with wide limits, then writes in the word of the packets they govern
  task automatic packing_codes();
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      int codes[$];
      r = rng[p];
      stream[p].flush();
      stream[p].set_segs(SEGS, SEGS);
      for (int code = -63; code <= 63; code++)
        codes.push_back(code);
      for (int pass = 0; pass < SEGS; pass++) begin
        case (pass)
          0: add_request(p, 1, 60, 1, -128, 127);
          1: add_request(p, 1, 61, 1, -64, 63);
          2: add_request(p, 1, 62, 1, -100, 100);
          default: add_request(p, 1, 63, 1, -60, 55);
        endcase
        stream[p].flush();
        repeat (pass)
          add_packet(p, r.range(1, 16), 0);
        foreach (codes[j])
          add_packet(p, r.range(1, 16), codes[j]);
        stream[p].flush();
        add_request(p, 0, 64 + pass);
        stream[p].flush();
      end

      // a write, then packets at and next to its limits in the same word and the next
      for (int i = 0; i < 48; i++) begin
        int low;
        int high;
        int place;
        int near[$];
        low = r.range(-70, 50);
        high = r.chance(10) ? r.range(low - 3, low) : r.range(low, 70);
        near.delete();
        for (int d = -4; d <= 1; d++) begin
          near.push_back(low + d);
          near.push_back(high - d);
        end
        place = r.range(0, SEGS - 1);
        stream[p].flush();
        for (int k = 0; k < SEGS; k++) begin
          if (k == place)
            add_request(p, 1, 70 + i, r.chance(90), low, high);
          else begin
            int code;
            code = near[r.range(0, near.size() - 1)];
            if (code < -63 || code > 63)
              code = r.chance(50) ? low : high;
            if (code < -63 || code > 63)
              code = 0;
            add_packet(p, r.range(1, 16), code);
          end
        end
        stream[p].flush();
        repeat (4) begin
          int code;
          code = near[r.range(0, near.size() - 1)];
          if (code < -63 || code > 63)
            code = r.range(-48, 48);
          add_packet(p, r.range(1, 16), code);
        end
        stream[p].flush();
      end
      add_request(p, 0, 120);
      add_request(p, 1, 121, 1, -48, 48);
      stream[p].flush();
    end
    wait_drained();
  endtask

  // a read behind growth that keeps the egress busy, so the response needs the gap request
  task automatic packing_busy(int words);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      stream[p].set_segs(3, 4);
      stream[p].words = 0;
      add_request(p, 0, 130);
      while (stream[p].words < words) begin
        int length;
        length = r.range(1, 40);
        add_packet(p, length, r.range(0, DELTA_LIMIT));
      end
      stream[p].flush();
    end
    wait_drained();
  endtask

  // Reads at intervals inside traffic that keeps the egress busy, so that each response needs the gap
  // request and the word in flight when it closes has every shape: one to four segments, packet ends
  // inside the word and at its end. Every other read sits in packets of one or two whole words.
  task automatic packing_gaps(int reads, int words);
    for (int p = 0; p < P; p++) begin
      hrn_random r;
      r = rng[p];
      stream[p].set_segs(1, SEGS);
      for (int i = 0; i < reads; i++) begin
        add_request(p, 0, 150 + i);
        stream[p].words = 0;
        while (stream[p].words < words) begin
          int length;
          if (i % 2 == 0)
            length = r.chance(80) ? BYTES : 2 * BYTES;
          else
            length = r.chance(50) ? r.range(1, 40) : r.range(41, 200);
          add_packet(p, length, (i % 2 == 0 || r.chance(70)) ? 0 : r.range(1, 8));
        end
      end
      stream[p].flush();
    end
    wait_drained();
  endtask

  // Reads behind traffic that keeps the egress busy, in which every second word holds a segment that would
  // be the fifth of its output word, moves to the next one and has to issue its gap first: the jump's target
  // at slots 0 to 3, or the segment after a target at slot 2. Each read sits at three phases of that
  // pattern, so that the gap request also comes in the cycle between the gap and the data.
  task automatic packing_jump_gaps();
    for (int p = 0; p < P; p++) begin
      byte unsigned bytes[$];
      stream[p].set_segs(SEGS, SEGS);
      for (int shape = 0; shape < 5; shape++) begin
        int target;
        int ahead;
        int tail;
        target = shape < 4 ? shape : 2;
        ahead = shape < 4 ? 0 : 5;
        tail = ahead + DELTA_LIMIT + 30 - BYTES;
        for (int phase = 0; phase < 3; phase++) begin
          stream[p].gap(8);
          add_request(p, 0, 160 + 3 * shape + phase);
          stream[p].flush();
          repeat (phase) begin
            add_packet(p, BYTES, 0);
            stream[p].flush();
          end

          // The tail of the grown packet, then words that leave 4 - target segments beyond the word
          // boundary, and the word with the jump.
          add_packet(p, tail, 0);
          stream[p].flush();
          repeat (100) begin
            if (target == 0) begin
              add_packet(p, BYTES - tail + 5, 0);
              repeat (SEGS - 1)
                add_packet(p, 1, 0);
            end else begin
              add_packet(p, BYTES - tail, 0);
              repeat (SEGS - target)
                add_packet(p, 1, 0);
            end
            stream[p].flush();
            repeat (target)
              add_packet(p, 1, 0);
            if (ahead > 0)
              add_packet(p, ahead, 0);
            random_bytes(rng[p], 30, bytes);
            stream[p].packet(bytes, DELTA_LIMIT);
            stream[p].flush();
          end
        end
      end
    end
    wait_drained();
  endtask

  task automatic test_packing();
    preamble();
    $display("edge %0d: flow without growth", edges);
    packing_flow(300);
    $display("edge %0d: windows", edges);
    packing_windows(160);
    $display("edge %0d: bursts", edges);
    packing_bursts(30);
    $display("edge %0d: gap first", edges);
    packing_gap_first(40);
    $display("edge %0d: exact fill", edges);
    packing_exact_fill(30);
    $display("edge %0d: growth", edges);
    packing_growth(200, 3);
    packing_growth(200, SEGS);
    $display("edge %0d: codes", edges);
    packing_codes();
    $display("edge %0d: short configuration packets", edges);
    packing_pieces();
    $display("edge %0d: read behind growth", edges);
    packing_busy(350);
    $display("edge %0d: reads behind busy egress", edges);
    packing_gaps(6, 300);
    $display("edge %0d: reads behind jumps with the gap first", edges);
    packing_jump_gaps();
  endtask

  // Waits for a section's traffic to drain. A port that hangs is reported, and a reset then clears every
  // port, so that the sections after it still run.
  task automatic settle(int limit, string label);
    int waited = 0;
    for (int p = 0; p < P; p++)
      stream[p].flush();
    while (!all_drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (all_drained()) begin
      cycles(4);
      return;
    end
    for (int p = 0; p < P; p++)
      if (!monitor[p].drained() || stream[p].items.size() > 0)
        $display("port %0d: %0d ingress items, %0d packets and %0d responses outstanding, ing_ready %b", p,
                 stream[p].items.size(), model[p].expected.size(), model[p].responses.size(), ing_ready[p]);
    fail($sformatf("%s: traffic not drained after %0d cycles, every port reset", label, limit));
    for (int p = 0; p < P; p++) begin
      stream[p].items.delete();
      stream[p].open_word();
      stall_offsets[p].delete();
      stall_lengths[p].delete();
      stall_joined[p].delete();
      stall_from[p].delete();
      stall_length[p].delete();
    end
    start_reset(2);
    wait_released();
  endtask

  // a read on an idle port, whose answer time stands for a response's completion behind a cut packet
  task automatic measure_answer(int tag);
    for (int p = 0; p < P; p++) begin
      monitor[p].response_delay.delete();
      stream[p].flush();
      add_request(p, 0, tag);
    end
    settle(600, "read on an idle port");
    for (int p = 0; p < P; p++) begin
      if (monitor[p].response_delay.size() != 1)
        fail($sformatf("port %0d: %0d responses to the read on an idle port", p, monitor[p].response_delay.size()));
      else
        monitor[p].answer_cycles = monitor[p].response_delay[0];
    end
    $display("edge %0d: a read on an idle port is answered %0d edges after its word", edges, monitor[0].answer_cycles);
  endtask

  // Read C1 and a data packet D that the next piece cuts. The cut comes at slot 0 of a word with D across
  // the word boundary (shape 0), at slot 1 behind D's continuation (1), at slot 2 or 3 of D's first word
  // (2, 3), or C1 itself cuts D and the next piece follows C1 (4). Shape 5 is shape 1 with a shorter D.
  function automatic void cut_head(int p, int shape, int tag);
    byte unsigned bytes[$];
    stream[p].flush();
    stream[p].set_segs(SEGS, SEGS);
    if (shape == 4) begin
      add_packet(p, 20, 0);
      random_bytes(rng[p], 60, bytes);
      stream[p].packet(bytes, 0, 1, 0, 0);
      add_request(p, 0, tag);
      return;
    end
    add_request(p, 0, tag);
    if (shape == 3)
      add_packet(p, 10, 0);
    case (shape)
      0: random_bytes(rng[p], 112, bytes);
      1: random_bytes(rng[p], 100, bytes);
      2: random_bytes(rng[p], 30, bytes);
      3: random_bytes(rng[p], 20, bytes);
      default: random_bytes(rng[p], 80, bytes);
    endcase
    stream[p].packet(bytes, 0, 1, 0, 0);
  endfunction

  // packets removed whole that cut D: one, or two for shape 5
  function automatic void cut_removed(int p, int shape);
    add_packet(p, 10, -DELTA_LIMIT);
    if (shape == 5)
      add_packet(p, 10, -DELTA_LIMIT);
  endfunction

  // a piece of a packet whose word closes behind it, a pause, and the rest
  function automatic void paused_packet(int p, int length, int code, int sent, int pause);
    byte unsigned bytes[$];
    byte unsigned piece[$];
    random_bytes(rng[p], length, bytes);
    piece = bytes[0:sent - 1];
    stream[p].packet(piece, code, 1, 0);
    stream[p].gap(pause);
    piece = bytes[sent:length - 1];
    stream[p].packet(piece, 0, 0, 1);
    stream[p].flush();
  endfunction

  // Removed packets cut D and a second configuration packet C2 follows, which waits at the port until
  // C1's response has left; data follows C2.
  task automatic cut_held(int round);
    int lengths[P] = '{20, 8, 24, 12, 16, 20, 8, 24};
    for (int p = 0; p < P; p++) begin
      int shape;
      byte unsigned bytes[$];
      shape = (p + round) % 6;
      cut_head(p, shape, 100 + 2 * round);
      cut_removed(p, shape);
      if (round > 0 && (round == 1 || p % 2 == 0))
        stream[p].flush();
      request_bytes(0, 101 + 2 * round, 1, -48, 48, rng[p], bytes);
      if (round == 2)
        random_bytes(rng[p], lengths[p], bytes);
      stream[p].config_packet(bytes);
      add_packet(p, 40, 8);
      add_packet(p, 100, -10);
      add_packet(p, 64, 0);
      stream[p].flush();
    end
    settle(800, $sformatf("configuration packet held behind a cut packet, round %0d", round));
  endtask

  task automatic cut_tests();
    measure_answer(99);

    $display("edge %0d: held configuration packets behind cut packets", edges);
    for (int round = 0; round < 3; round++)
      cut_held(round);

    // one read behind the cut, then no input
    $display("edge %0d: read behind a cut packet, then no input", edges);
    for (int p = 0; p < P; p++) begin
      cut_head(p, p % 6, 110);
      cut_removed(p, p % 6);
      stream[p].flush();
    end
    settle(600, "read behind a cut packet");

    // the cutting packet kept and paused for 300 cycles: the response waits for its end
    $display("edge %0d: read behind a cut packet, cutting packet paused", edges);
    for (int p = 0; p < P; p++) begin
      monitor[p].response_bound = 400 + 300;
      cut_head(p, p % 6, 111);
      paused_packet(p, 300, 0, 100, 300);
    end
    settle(1200, "read behind a cut packet, cutting packet paused");

    // traffic stops inside a cutting packet whose bytes so far are all removed
    $display("edge %0d: read behind a cut packet, cutting packet removed so far", edges);
    for (int p = 0; p < P; p++) begin
      int codes[P] = '{-48, -40, -48, -30, -48, -45, -48, -20};
      int sent[P] = '{30, 20, 48, 1, 30, 44, 12, 20};
      cut_head(p, p % 6, 112);
      paused_packet(p, 100, codes[p], sent[p], 150);
    end
    settle(800, "read behind a cut packet, cutting packet removed so far");

    // a pause of 300 cycles in a packet that no start has cut: the response waits for its end
    $display("edge %0d: read ahead of a paused packet", edges);
    for (int p = 0; p < P; p++) begin
      stream[p].flush();
      stream[p].set_segs(SEGS, SEGS);
      repeat (p % 3)
        add_packet(p, 10, 0);
      add_request(p, 0, 113);
      paused_packet(p, 300, (p % 4) * 4 - 4, 100, 300);
    end
    settle(1200, "read ahead of a paused packet");
    for (int p = 0; p < P; p++)
      monitor[p].response_bound = 400;
  endtask

  // a reset in the middle of a cut case, then a read in the first cycle after the reset
  task automatic cut_reset(int tag);
    for (int p = 0; p < P; p++) begin
      stream[p].items.delete();
      stream[p].open_word();
    end
    start_reset(3);
    for (int p = 0; p < P; p++) begin
      stream[p].set_segs(SEGS, SEGS);
      add_request(p, 0, tag);
      add_packet(p, 70, 8);
      stream[p].flush();
    end
    wait_released();
    for (int p = 0; p < P; p++)
      fail_if_not(first_accept[p] == reset_rise + FIRST_MOVE, $sformatf("port %0d: first word after reset taken at edge %0d, not %0d",
                  p, first_accept[p], reset_rise + FIRST_MOVE));
    settle(800, "read after a reset behind a cut packet");
    for (int p = 0; p < P; p++)
      check_reset_values(p, tag);
  endtask

  task automatic cut_resets();
    measure_answer(98);

    // reset while C1 waits for the tile to drain and C2 waits at the port
    for (int p = 0; p < P; p++) begin
      byte unsigned bytes[$];
      cut_head(p, p % 6, 120);
      cut_removed(p, p % 6);
      request_bytes(0, 121, 1, -48, 48, rng[p], bytes);
      stream[p].config_packet(bytes);
      add_packet(p, 40, 0);
      stream[p].flush();
    end
    cycles(25);
    cut_reset(122);

    // reset in the pause of a kept cutting packet, with C1's response pending
    for (int p = 0; p < P; p++) begin
      cut_head(p, p % 6, 123);
      paused_packet(p, 300, 0, 100, 300);
    end
    cycles(150);
    cut_reset(124);

    // after both, the held case again in full
    cut_held(0);
  endtask

  // a packet that ends in the word where it starts, so that the model knows its size before it leaves
  function automatic void whole_packet(int p, int length, int code);
    if (stream[p].pos + length > BYTES || stream[p].segs >= stream[p].max_segs)
      stream[p].flush();
    add_packet(p, length, code);
  endfunction

  // the traffic's last packet, grown by one byte, which exempts the words at its end
  function automatic void full_tail(int p);
    add_packet(p, 100, 1);
    stream[p].flush();
  endfunction

  function automatic void gap_arm(int p);
    monitor[p].full_traffic = 1;
    monitor[p].full_size = BYTES + 1;
    monitor[p].data_words = 0;
    monitor[p].words_at_response.delete();
  endfunction

  // Packets that fill every word behind a read, from a reset, under a repeating egress pattern or a
  // random one. No free egress cycle comes, so the response needs the gap request. The traffic lasts
  // about 600 cycles, twice the response's wait.
  task automatic gap_full_words(int round);
    int lengths[P] = '{200, 65, 400, 130, 256, 333, 97, 200};
    start_reset(2);
    for (int p = 0; p < P; p++) begin
      int combo;
      int percent;
      combo = p + P * round;
      if (combo < 3) begin
        set_pattern(p, 'b001, 3, combo);
        percent = 34;
      end else if (combo < 7) begin
        set_pattern(p, 'b0001, 4, combo - 3);
        percent = 25;
      end else if (combo < 11) begin
        set_pattern(p, 'b0011, 4, combo - 7);
        percent = 50;
      end else begin
        percent = 10 * (combo - 8);
        set_egress(p, EGR_RANDOM, percent);
      end
      stream[p].set_segs(SEGS, SEGS);
      stream[p].words = 0;
      add_request(p, 0, 200 + round);
      while (stream[p].words < 6 * percent)
        add_packet(p, lengths[(p + round) % P], 0);
      full_tail(p);
      gap_arm(p);
    end
    wait_released();
    settle(3000, $sformatf("read in full words, round %0d", round));
    gap_verdict(10);
  endtask

  // the section's single response must have left with traffic behind it
  function automatic void gap_verdict(int behind);
    for (int p = 0; p < P; p++) begin
      monitor[p].full_traffic = 0;
      if (monitor[p].words_at_response.size() != 1)
        fail($sformatf("port %0d: %0d responses to the read in full traffic", p, monitor[p].words_at_response.size()));
      else if (monitor[p].data_words - monitor[p].words_at_response[0] < behind)
        fail($sformatf("port %0d: the response left with %0d data words behind it, not while traffic continued", p,
                       monitor[p].data_words - monitor[p].words_at_response[0]));
      set_egress(p, EGR_ON);
    end
  endfunction

  // A read and one to eight words of short packets, then packets that fill every word, with egr_ready low
  // for 280 to 460 cycles from the read, across the responder's 256-cycle wait. The short packets leave
  // free egress cycles when egr_ready returns; in the full words behind them a short word can only be the
  // one closed for the response.
  task automatic gap_after_stall(int round);
    for (int p = 0; p < P; p++) begin
      int short_words;
      hrn_random r;
      r = rng[p];
      case (round)
        0: set_egress(p, EGR_ON);
        1: set_pattern(p, p % 2 == 0 ? 'b011 : 'b0111, p % 2 == 0 ? 3 : 4, p);
        default: set_egress(p, EGR_RANDOM, 50 + 6 * p);
      endcase
      short_words = 1 + (p + 3 * round) % 8;
      arm_stall(p, 0, 280 + 24 * p + 8 * round);
      stream[p].flush();
      stream[p].set_segs(1, SEGS);
      stream[p].words = 0;
      stream[p].mark_next = 1;
      add_request(p, 0, 210 + round);
      while (stream[p].words < short_words) begin
        int length;
        length = r.range(1, 16);
        whole_packet(p, length, p % 2 == 0 ? 0 : random_code(r));
      end
      stream[p].flush();
      stream[p].set_segs(SEGS, SEGS);
      while (stream[p].words < 400)
        add_packet(p, 200, 0);
      full_tail(p);
      gap_arm(p);
    end
    settle(4000, $sformatf("read ahead of an egress stall, round %0d", round));
    gap_verdict(10);
  endtask

  task automatic gap_tests();
    $display("edge %0d: reads in full words under egress patterns", edges);
    for (int round = 0; round < 2; round++)
      gap_full_words(round);
    $display("edge %0d: reads ahead of an egress stall", edges);
    for (int round = 0; round < 3; round++)
      gap_after_stall(round);
  endtask

  // Dense 128-byte packets with one idle ingress cycle, and egr_ready low for 40 cycles from 0 to 23
  // edges after it, between two reads: stall_cycles must grow by exactly 40.
  task automatic stall_tests();
    int trials = 3;
    for (int p = 0; p < P; p++) begin
      monitor[p].stall_values.delete();
      stream[p].flush();
      stream[p].set_segs(1, 1);
      add_request(p, 0, 220);
      stream[p].gap(30);
      for (int i = 0; i < trials; i++) begin
        repeat (12)
          add_packet(p, 2 * BYTES, 0);
        arm_stall(p, p + P * i, 40);
        stream[p].flush();
        stream[p].mark_next = 1;
        stream[p].gap(1);
        repeat (40)
          add_packet(p, 2 * BYTES, 0);
        stream[p].gap(10);
        add_request(p, 0, 221 + i);
        stream[p].gap(30);
      end

      // a stall of 200 cycles that begins after two words have left the tile, so that the tile holds
      // nothing while egr_ready is low and no stall cycle may be counted
      stream[p].flush();
      stream[p].mark_next = 1;
      repeat (2)
        add_packet(p, BYTES, 0);
      arm_stall(p, 20, 200);
      stream[p].gap(240);
      add_request(p, 0, 221 + trials);
      stream[p].gap(30);
    end
    settle(2000, "isolated egress stalls");
    for (int p = 0; p < P; p++) begin
      if (monitor[p].stall_values.size() != trials + 2)
        fail($sformatf("port %0d: %0d responses around the egress stalls", p, monitor[p].stall_values.size()));
      else begin
        for (int i = 0; i < trials; i++)
          fail_if_not(monitor[p].stall_values[i + 1] - monitor[p].stall_values[i] == 40,
                      $sformatf("port %0d: a stall of 40 cycles %0d edges after the idle ingress cycle added %0d to stall_cycles",
                                p, p + P * i, monitor[p].stall_values[i + 1] - monitor[p].stall_values[i]));
        fail_if_not(monitor[p].stall_values[trials + 1] == monitor[p].stall_values[trials],
                    $sformatf("port %0d: a stall of 200 cycles with the tile empty added %0d to stall_cycles", p,
                              monitor[p].stall_values[trials + 1] - monitor[p].stall_values[trials]));
      end
    end
  endtask

  // response gap behind a cut packet
  // The egress is held from the fourth cycle of C1's word until after the gap request, so the tile's
  // 32 cycles behind the cut only start in the short high phase. E's end is placed around their end,
  // where the gap closure and the release behind the cut meet.
  int gap_d[P];
  int gap_e[P];
  int gap_responses[P];
  int gap_arrive[P];
  int gap_shape[P];
  longint gap_start[P];
  int gap_cases = 0;
  int gap_behind = 0;
  int gap_after = 0;

  // egress low in cycles 4 to low_to and low_to + high + 1 to low2_to
  function automatic void gap_stalls(int p, int low_to, int high, int low2_to);
    stream[p].mark_next = 1;
    arm_stall(p, 3, low_to - 3);
    if (low2_to > low_to + high)
      arm_stall(p, low_to + high, low2_to - low_to - high, 1);
  endfunction

  // case bookkeeping
  function automatic void gap_open(int p, int arrive, int shape);
    stream[p].flush();
    gap_responses[p] = monitor[p].after_packet.size();
    gap_arrive[p] = arrive;
    gap_shape[p] = shape;
    monitor[p].cut_from_offer = 1;
  endfunction

  // pause up to E's end, with C1's word as cycle 1, whatever the port held before
  function automatic void gap_pause(int p, int arrive);
    stream[p].hold_until(arrive);
  endfunction

  // directed case, E's start at slot 0 to 3 of word 2 (shape 0 to 3) or alone in word 3 (shape 4)
  function automatic void gap_directed_case(int p, int shape, int arrive, int tag);
    byte unsigned bytes[$];
    byte unsigned piece[$];
    int kept_ahead;
    gap_open(p, arrive, shape);
    stream[p].set_segs(SEGS, SEGS);
    gap_stalls(p, 330, 1, 430);
    kept_ahead = 0;
    add_request(p, 0, tag);
    case (shape)
      0: begin
        add_packet_open(p, 48);
        stream[p].flush();
      end
      1: begin
        add_packet_open(p, 100);
      end
      2: begin
        add_packet(p, 48, 0);
        add_packet(p, 10, 0);
        add_packet_open(p, 42);
        kept_ahead = 2;
      end
      3: begin
        add_packet(p, 48, 0);
        add_packet(p, 10, 0);
        add_packet(p, 10, 0);
        add_packet_open(p, 32);
        kept_ahead = 3;
      end
      default: begin
        add_packet_open(p, 112);
        stream[p].flush();
      end
    endcase
    gap_d[p] = model[p].packets_kept + kept_ahead;
    gap_e[p] = gap_d[p] + 1;
    random_bytes(rng[p], 62, bytes);
    piece = bytes[0:11];
    stream[p].packet(piece, -DELTA_LIMIT, 1, 0);
    gap_pause(p, arrive);
    piece = bytes[12:61];
    stream[p].packet(piece, 0, 0, 1);
    add_packet(p, 14, 0);
    add_packet(p, BYTES, 0);
    stream[p].flush();
  endfunction

  // data packet left open for a cut
  function automatic void add_packet_open(int p, int length);
    byte unsigned bytes[$];
    random_bytes(rng[p], length, bytes);
    stream[p].packet(bytes, 0, 1, 0, 0);
  endfunction

  // response position after the case has drained
  function automatic void gap_verdict_cut(int p, string label);
    int i;
    string what;
    gap_start[p] = mark_edge[p];
    what = $sformatf("%s%s, C1's word at edge %0d, E's end in cycle %0d", label,
                     gap_shape[p] >= 0 ? $sformatf(", shape %0d", gap_shape[p]) : "", gap_start[p], gap_arrive[p]);
    i = gap_responses[p];
    monitor[p].cut_from_offer = 0;
    gap_cases++;
    if (monitor[p].after_packet.size() <= i) begin
      fail($sformatf("port %0d: %s: no response to C1", p, what));
      return;
    end
    if (monitor[p].after_packet[i] == gap_d[p] && !monitor[p].after_end[i])
      gap_behind++;
    else if (monitor[p].after_packet[i] == gap_e[p] && monitor[p].after_end[i]) begin
      gap_after++;
      if (monitor[p].after_ready[i] && monitor[p].after_distance[i] != 1)
        fail($sformatf("port %0d: %s: the response left %0d edges after E's closed word, not in the free cycle after it",
                       p, what, monitor[p].after_distance[i]));
    end else
      fail($sformatf("port %0d: %s: the response to C1 left after %s of packet %0d, not behind cut packet %0d ahead of E nor directly after E's end (packet %0d)",
                     p, what, monitor[p].after_end[i] ? "the end" : "a byte", monitor[p].after_packet[i], gap_d[p], gap_e[p]));
  endfunction

  // E's end in cycles 351 to 366 on every port, every shape at every cycle
  task automatic gap_cut_directed();
    $display("edge %0d: response gap behind a cut packet", edges);
    gap_cases = 0;
    gap_behind = 0;
    gap_after = 0;
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < P; p++) begin
        int arrive;
        arrive = 351 + (round + p) % 16;
        gap_directed_case(p, (p + arrive) % 5, arrive, 230 + round);
      end
      settle(900, $sformatf("response gap behind a cut packet, round %0d", round));
      for (int p = 0; p < P; p++)
        gap_verdict_cut(p, $sformatf("gap behind a cut packet, round %0d", round));
    end
    $display("response gap behind a cut packet: %0d cases, %0d responses behind the cut, %0d after E's word",
             gap_cases, gap_behind, gap_after);
  endtask

  // short packet, kept or removed whole, returns 1 if kept
  function automatic bit short_packet(int p, bit removed);
    int length;
    length = rng[p].range(1, removed ? DELTA_LIMIT : 40);
    if (removed)
      add_packet(p, length, -rng[p].range(length, DELTA_LIMIT));
    else
      add_packet(p, length, -rng[p].range(0, length - 1));
    return !removed;
  endfunction

  // random case around the same window
  function automatic void gap_random_case(int p, int tag);
    hrn_random r;
    byte unsigned bytes[$];
    byte unsigned piece[$];
    int low_to;
    int high;
    int low2_to;
    int arrive;
    int kept_ahead;
    int length;
    int code;
    int head;
    int tail;
    r = rng[p];
    low_to = r.range(290, 392);
    high = r.range(1, 3);
    low2_to = r.chance(80) ? low_to + high + r.range(20, 120) : 0;
    arrive = low_to + 1 + r.range(14, 40);
    gap_open(p, arrive, -1);
    stream[p].set_segs(SEGS, SEGS);
    gap_stalls(p, low_to, high, low2_to);
    kept_ahead = 0;
    repeat (r.range(0, 2))
      kept_ahead += short_packet(p, r.chance(30));
    add_request(p, r.chance(90) ? 0 : r.range(2, 255), tag);
    repeat (r.range(0, 1))
      kept_ahead += short_packet(p, r.chance(30));

    // cut packet
    length = r.range(1, 150);
    code = r.range(length > 20 ? -20 : 1 - length, 16);
    random_bytes(r, length, bytes);
    stream[p].packet(bytes, code, 1, 0, 0);
    if (r.chance(30))
      stream[p].flush();
    gap_d[p] = model[p].packets_kept + kept_ahead;
    gap_e[p] = gap_d[p] + 1;
    repeat (r.range(0, 2))
      void'(short_packet(p, 1));

    // cutting packet, its end after the pause
    code = -r.range(20, DELTA_LIMIT);
    head = r.chance(12) ? r.range(-code + 1, -code + 10) : r.range(1, -code);
    tail = (head < -code ? -code - head : 0) + r.range(1, 40);
    random_bytes(r, head + tail, bytes);
    piece = bytes[0:head - 1];
    stream[p].packet(piece, code, 1, 0);
    gap_pause(p, arrive);
    piece = bytes[head:head + tail - 1];
    stream[p].packet(piece, 0, 0, 1);

    // traffic behind
    repeat (r.range(0, 3))
      void'(short_packet(p, r.chance(20)));
    repeat (r.range(1, 4)) begin
      if (r.chance(25))
        stream[p].gap(r.range(1, 40));
      length = random_length(r);
      add_packet(p, length, random_code(r));
    end
    if (r.chance(25))
      add_request(p, 0, tag + 1);
    stream[p].flush();
  endfunction

  task automatic gap_cut_random(int rounds);
    $display("edge %0d: random cases of the response gap behind a cut packet", edges);
    for (int p = 0; p < P; p++) begin
      // reset settings, so that the kept packets are known
      add_request(p, 1, 239, 1, -DELTA_LIMIT, DELTA_LIMIT);
      case (seed % 3)
        1: set_egress(p, EGR_ON);
        2: set_egress(p, EGR_RANDOM, 84 + 2 * p);
        default: set_egress(p, EGR_BURST, 100, 10, 60, 1, 1 + p % 3);
      endcase
    end
    settle(800, "settings before the random gap cases");
    gap_cases = 0;
    gap_behind = 0;
    gap_after = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < P; p++)
        gap_random_case(p, 2 * round);
      settle(1000, $sformatf("random gap case, round %0d", round));
      for (int p = 0; p < P; p++)
        gap_verdict_cut(p, $sformatf("random gap case, round %0d", round));
    end
    all_egress(EGR_ON);
    $display("random cases of the response gap behind a cut packet: %0d cases, %0d responses behind the cut, %0d after E's word",
             gap_cases, gap_behind, gap_after);
  endtask

  // Response released behind a cut packet in the cycle in which the responder asks for the gap and E's
  // kept bytes reach the tile. Word 1 holds C1 and D's first 48 bytes, then come d_words full words of D
  // and a word with D's last 20 bytes and R, which is removed whole and cuts D. After the ingress pause E
  // comes alone in a word, and ten 100-byte packets follow it back to back.
  function automatic void coincide_case(int p, int d_words, int pause, int e_length, int tag);
    byte unsigned bytes[$];
    gap_open(p, 0, -1);
    stream[p].set_segs(SEGS, SEGS);
    stream[p].mark_next = 1;
    add_request(p, 0, tag);
    gap_d[p] = model[p].packets_kept;
    gap_e[p] = gap_d[p] + 1;
    random_bytes(rng[p], 48 + BYTES * d_words + 20, bytes);
    stream[p].packet(bytes, 0, 1, 0, 0);
    add_packet(p, 20, -DELTA_LIMIT);
    stream[p].gap(pause);
    add_packet(p, e_length, 0);
    stream[p].flush();
    repeat (10)
      add_packet(p, 100, 0);
    stream[p].flush();
    monitor[p].follow_check = 1;
  endfunction

  // The response must leave behind the cut or in the free cycle after a closed word that ends a packet.
  // Where it left behind the cut, the edges from E's ingress word to the response are tallied.
  int coincide_taken[longint];

  function automatic void coincide_verdict(int p, string label);
    int i;
    i = gap_responses[p];
    monitor[p].cut_from_offer = 0;
    monitor[p].follow_check = 0;
    monitor[p].follow_on = 0;
    gap_cases++;
    if (monitor[p].after_packet.size() != i + 1) begin
      fail($sformatf("port %0d: %s: %0d responses to C1", p, label, monitor[p].after_packet.size() - i));
      return;
    end
    if (monitor[p].after_packet[i] == gap_d[p] && !monitor[p].after_end[i]) begin
      gap_behind++;
      if (coincide_taken.exists(monitor[p].after_taken[i]))
        coincide_taken[monitor[p].after_taken[i]]++;
      else
        coincide_taken[monitor[p].after_taken[i]] = 1;
      return;
    end
    if (!monitor[p].after_end[i])
      fail($sformatf("port %0d: %s: the response to C1 left inside packet %0d", p, label, monitor[p].after_packet[i]));
    else if (monitor[p].after_ready[i] && monitor[p].after_distance[i] != 1)
      fail($sformatf("port %0d: %s: the response left %0d edges after the closed word of packet %0d, not in the free cycle after it",
                     p, label, monitor[p].after_distance[i], monitor[p].after_packet[i]));
    else
      gap_after++;
  endfunction

  // Port p runs D over 225 + p full words, and round r pauses 33 + r mod 8 cycles before E, which is
  // 30 bytes in the first eight rounds and 64 in the rest. The grid spans the cycle in which the drain
  // count, E's arrival and the gap request meet.
  task automatic gap_coincidence();
    string tally;
    $display("edge %0d: gap request at the end of the drain behind a cut packet", edges);
    gap_cases = 0;
    gap_behind = 0;
    gap_after = 0;
    coincide_taken.delete();
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < P; p++)
        coincide_case(p, 225 + p, 33 + round % 8, round < 8 ? 30 : BYTES, 100 + round);
      settle(900, $sformatf("gap request at the end of the drain, round %0d", round));
      for (int p = 0; p < P; p++)
        coincide_verdict(p, $sformatf("gap request at the end of the drain, round %0d, D of %0d words, pause %0d",
                                      round, 225 + p, 33 + round % 8));
    end
    tally = "";
    foreach (coincide_taken[distance])
      tally = {tally, tally == "" ? "" : ",", $sformatf(" %0d at %0d", coincide_taken[distance], distance)};
    $display("gap request at the end of the drain: %0d cases, %0d responses behind the cut, %0d after a closed word",
             gap_cases, gap_behind, gap_after);
    $display("responses behind the cut by edges after E's ingress word:%s", tally);
  endtask

  // Behind a cut packet, with a response due. On even ports R, removed whole, cuts D, and egr_ready
  // falls for 40 cycles 6 to 13 edges after R's word, so that D's last words wait in the egress staging;
  // nothing follows for 150 cycles. The tile counts its 32 cycles while the staging holds D's last word,
  // so they count from its presentation here. On odd ports D runs 300 words, so that the responder asks
  // for the gap while D is still open, and a read C2 cuts it with no input behind C2.
  task automatic gap_cut_stalled();
    byte unsigned bytes[$];
    $display("edge %0d: egress stall and gap request behind a cut packet", edges);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < P; p++) begin
        monitor[p].cut_from_offer = 1;
        stream[p].flush();
        stream[p].set_segs(SEGS, SEGS);
        add_request(p, 0, 120 + round);
        if (p % 2 == 0) begin
          random_bytes(rng[p], 48 + BYTES * 40 + 20, bytes);
          stream[p].packet(bytes, 0, 1, 0, 0);
          stream[p].mark_next = 1;
          add_packet(p, 20, -DELTA_LIMIT);
          arm_stall(p, 6 + p / 2 + 4 * round, 40);
          stream[p].gap(150);
          add_packet(p, 30, 0);
          repeat (3)
            add_packet(p, 100, 0);
        end else begin
          random_bytes(rng[p], 48 + BYTES * 300 + 20, bytes);
          stream[p].packet(bytes, 0, 1, 0, 0);
          add_request(p, 0, 122 + round);
        end
        stream[p].flush();
      end
      settle(1200, $sformatf("egress stall and gap request behind a cut packet, round %0d", round));
    end
    for (int p = 0; p < P; p++)
      monitor[p].cut_from_offer = 0;
  endtask

  // verdict
  function automatic void finish_run();
    int latency;
    int total_counted;
    latency = 0;
    total_counted = 0;
    for (int p = 0; p < P; p++) begin
      if (monitor[p].latency_max > latency)
        latency = monitor[p].latency_max;
      total_counted += monitor[p].counted;
      $display("port %0d: packets %0d, counted %0d (at least %0d), latency %0d, responses %0d, longest response wait %0d",
               p, monitor[p].kept_seen, monitor[p].counted, expect_counted[p], monitor[p].latency_max,
               responses_total[p], monitor[p].response_wait_max);
    end
    for (int p = 0; p < P; p++) begin
      if (monitor[p].cut_responses > 0)
        $display("port %0d: %0d responses behind cut packets, the latest %0d cycles after the last data word", p,
                 monitor[p].cut_responses, monitor[p].cut_distance_max);
      if (monitor[p].gap_words > 0)
        $display("port %0d: %0d words closed for a response gap in full traffic", p, monitor[p].gap_words);
    end
    for (int p = 0; p < P; p++)
      if (monitor[p].closure_checks > 0)
        $display("port %0d: %0d data words checked against a closure in their ingress word", p, monitor[p].closure_checks);
    $display("run ended at edge %0d", edges);
    $display("FIGURE latency_cycles %0d", latency);
    if (total_counted == 0)
      fail("no packet counted for latency");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : main
    if (!$value$plusargs("period_ns=%f", period_ns))
      fail("no +period_ns given");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "virus";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", trace_port));
    begin
      string order;
      if ($value$plusargs("order=%s", order))
        ipv6_first = order == "ipv6_first";
    end

    for (int p = 0; p < P; p++) begin
      rng[p] = new(longint'(seed) * 1000 + p);
      stream[p] = new(rng[p]);
      model[p] = new(p);
      monitor[p] = new(p, model[p]);
      monitor[p].verbose = $test$plusargs("verbose");
      for (int j = 0; j < 16; j++)
        virus_pattern[p][32*j +: 32] = rng[p].next();
      // every byte alike, so that a word inverts bit for bit under any rotation and every shifter lane toggles
      virus_pattern[p] = {64{virus_pattern[p][7:0]}};
      driven[p] = '0;
      last_blocked[p] = 0;
      presented[p] = 0;
      egress_waiting[p] = 0;
      first_accept[p] = 0;
      mark_edge[p] = 0;
      blocked_streak[p] = 0;
      window_bytes[p] = 0;
      window_empty[p] = 0;
      window_blocked[p] = 0;
      ready_low[p] = 0;
      expect_counted[p] = 0;
      responses_total[p] = 0;
      model[p].slots = TILE_SLOTS;
      monitor[p].check_closure = 1;
      set_egress(p, EGR_ON);
    end

    // reset at the start, egress ready throughout
    reset_fall = 1;
    reset_hold = 7;
    @(posedge clk);
    while (!rst_n)
      @(posedge clk);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "virus": test_virus();
      "line_rate": test_line_rate();
      "random": test_random();
      "backpressure": test_backpressure();
      "config": test_config();
      "reset": test_reset();
      "limits": test_limits();
      "directed": test_directed();
      "packing": test_packing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // idle tail: nothing more may leave
    all_egress(EGR_ON);
    cycles(40);
    for (int p = 0; p < P; p++) begin
      monitor[p].final_check(edges);
      if (count_percent > 0)
        fail_if_not(monitor[p].counted * 100 >= monitor[p].kept_seen * count_percent,
                    $sformatf("port %0d: %0d of %0d packets counted for latency, below %0d%%", p, monitor[p].counted,
                              monitor[p].kept_seen, count_percent));
      fail_if_not(monitor[p].counted >= expect_counted[p], $sformatf("port %0d: %0d packets counted for latency, expected at least %0d",
                  p, monitor[p].counted, expect_counted[p]));
    end

    if (window_end > window_start) begin
      longint total;
      int gbps;
      total = 0;
      for (int p = 0; p < P; p++) begin
        total += window_bytes[p];
        $display("port %0d: %0d segment bytes in %0d cycles, %0d cycles without a word, %0d with ing_ready low", p,
                 window_bytes[p], window_end - window_start, window_empty[p], window_blocked[p]);
      end
      gbps = $rtoi(real'(total) * 8.0 / (real'(window_end - window_start) * period_ns) + 0.5);
      // edge e lies at (e - 0.5) periods; the window bounds serve as the power window
      if (test_name == "virus") begin
        $display("FIGURE egress_gbps %0d", gbps);
        $display("FIGURE window_start_ns %0d", $rtoi((real'(window_start) - 0.5) * period_ns + 0.5));
        $display("FIGURE window_end_ns %0d", $rtoi((real'(window_end) - 0.5) * period_ns + 0.5));
      end
      else
        $display("egress %0d Gb/s", gbps);
      if (test_name == "line_rate" || ipv6_first)
        for (int p = 0; p < P; p++)
          fail_if_not(window_bytes[p] == 64 * (window_end - window_start), $sformatf("port %0d: %0d segment bytes in the window, not one full word a cycle",
                      p, window_bytes[p]));
    end
    finish_run();
  end

endmodule
