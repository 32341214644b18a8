module hrn_lane_toggle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hrn_pkg::*;

  localparam int P = PORTS;
  localparam int WORDS = 1216;
  localparam int RESET_EDGES = 8;
  localparam int WINDOW_DELAY = 68;
  localparam int WINDOW_CYCLES = 200;
  localparam int STAGES = 2;
  localparam realtime PERIOD = 0.64ns;

  // clocks, reset and test pins
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  logic [P-1:0] ing_valid = '0;
  wire [P-1:0] ing_ready;
  logic [512*P-1:0] ing_data = '0;
  logic [4*P-1:0] ing_seg_valid = '0;
  logic [4*P-1:0] ing_seg_sop = '0;
  logic [4*P-1:0] ing_seg_eop = '0;
  logic [24*P-1:0] ing_seg_start = '0;
  logic [24*P-1:0] ing_seg_end = '0;
  logic [28*P-1:0] ing_seg_delta = '0;

  wire [P-1:0] egr_valid;
  logic [P-1:0] egr_ready = '1;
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

  always #(PERIOD / 2) clk = ~clk;
  always #2.5ns scan_clk = ~scan_clk;

  // shifter stage registers, bit plane b of every slot in every tile
  wire [BYTES-1:0] stage_bits [P][SLOTS][STAGES][8];

  `define LANE_TOGGLE_TILE(t) \
    for (genvar s = 0; s < SLOTS; s++) begin : g_tile``t \
      for (genvar b = 0; b < 8; b++) begin : g_plane \
        assign stage_bits[t][s][0][b] = dut.u_tile``t.g_slot[s].u_shifter.g_plane[b].half; \
        assign stage_bits[t][s][1][b] = dut.u_tile``t.g_slot[s].u_shifter.g_plane[b].full; \
      end \
    end

  `LANE_TOGGLE_TILE(0)
  `LANE_TOGGLE_TILE(1)
  `LANE_TOGGLE_TILE(2)
  `LANE_TOGGLE_TILE(3)
  `LANE_TOGGLE_TILE(4)
  `LANE_TOGGLE_TILE(5)
  `LANE_TOGGLE_TILE(6)
  `LANE_TOGGLE_TILE(7)

  `undef LANE_TOGGLE_TILE

  // virus words, markers only; data is the port's pattern, inverted on odd edges
  typedef struct packed {
    logic [SEGS-1:0]         seg_valid;
    logic [SEGS-1:0]         seg_sop;
    logic [SEGS-1:0]         seg_eop;
    logic [SEGS*POS_W-1:0]   seg_start;
    logic [SEGS*POS_W-1:0]   seg_end;
    logic [SEGS*DELTA_W-1:0] seg_delta;
  } markers_t;

  markers_t words[P][$];
  logic [DATA_W-1:0] pattern[P];
  bit solid;
  int next_word[P];

  // The pattern repeats the top-level testbench's at seed 1: its generator, seeded with 1000 + port,
  // spends 84 draws on the stream's first word before the 16 draws of the pattern.
  function automatic int unsigned draw(ref longint unsigned state);
    longint unsigned product;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [DATA_W-1:0] virus_pattern(int p);
    longint unsigned state;
    logic [DATA_W-1:0] value;
    state = longint'(1000 + p) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
    repeat (4 + 84) void'(draw(state));
    for (int j = 0; j < 16; j++)
      value[32*j +: 32] = draw(state);
    return {64{value[7:0]}};
  endfunction

  // 28-byte IPv4 at +48 and 48-byte IPv6 at -48, back to back, at most SEGS segments a word
  function automatic void build_words(int p);
    markers_t word;
    int position;
    int count;
    bit ipv4;
    word = '0;
    position = 0;
    count = 0;
    ipv4 = 1;
    while (words[p].size() < WORDS) begin
      int length;
      int done;
      length = ipv4 ? 28 : 48;
      done = 0;
      while (done < length) begin
        int n;
        if (position >= BYTES || count >= SEGS) begin
          word.seg_valid = SEGS'((1 << count) - 1);
          words[p].push_back(word);
          word = '0;
          position = 0;
          count = 0;
        end
        n = length - done;
        if (n > BYTES - position)
          n = BYTES - position;
        word.seg_start[POS_W*count +: POS_W] = POS_W'(position);
        word.seg_end[POS_W*count +: POS_W] = POS_W'(position + n - 1);
        word.seg_sop[count] = done == 0;
        word.seg_eop[count] = done + n == length;
        word.seg_delta[DELTA_W*count +: DELTA_W] = done == 0 ? DELTA_W'(ipv4 ? DELTA_LIMIT : -DELTA_LIMIT) : '0;
        count++;
        position += n;
        done += n;
      end
      ipv4 = !ipv4;
    end
  endfunction

  // toggle bookkeeping
  longint edges = 0;
  longint window_start;
  longint window_end;
  logic [BYTES-1:0] previous [P][SLOTS][STAGES][8];
  int holds [P][SLOTS][STAGES];
  longint total_holds = 0;
  int cycles_checked = 0;
  int words_moved [P];
  int ready_low [P];

  always @(posedge clk)
    edges <= edges + 1;

  function automatic string lane_name(int t, int s, int stage, int b, int j);
    return $sformatf("dut.u_tile%0d.g_slot[%0d].u_shifter.g_plane[%0d].%s[%0d] (tile %0d slot %0d %s, byte %0d bit %0d)",
                     t, s, b, stage == 0 ? "half" : "full", j, t, s, stage == 0 ? "S4" : "S5", j, b);
  endfunction

  function automatic void check_cycle(longint e);
    for (int t = 0; t < P; t++)
      for (int s = 0; s < SLOTS; s++)
        for (int stage = 0; stage < STAGES; stage++)
          for (int b = 0; b < 8; b++) begin
            logic [BYTES-1:0] changed;
            changed = stage_bits[t][s][stage][b] ^ previous[t][s][stage][b];
            if (changed !== '1)
              for (int j = 0; j < BYTES; j++)
                if (changed[j] !== 1'b1) begin
                  if (total_holds == 0) begin
                    $display("first held lane: edge %0d (%0d into the window), %s", e, e - window_start,
                             lane_name(t, s, stage, b, j));
                    $error("lane holds at edge %0d: %s", e, lane_name(t, s, stage, b, j));
                  end
                  holds[t][s][stage]++;
                  total_holds++;
                end
          end
    cycles_checked++;
  endfunction

  function automatic void report();
    int lanes;
    lanes = P * SLOTS * STAGES * DATA_W;
    for (int p = 0; p < P; p++)
      $display("port %0d: %0d words taken in the window, ing_ready low in %0d cycles", p, words_moved[p],
               ready_low[p]);
    if (total_holds > 0)
      for (int t = 0; t < P; t++)
        for (int s = 0; s < SLOTS; s++)
          $display("tile %0d slot %0d: S4 held %0d and S5 held %0d of %0d lane cycles", t, s, holds[t][s][0],
                   holds[t][s][1], DATA_W * cycles_checked);
    $display("checked %0d lanes over %0d cycles (edges %0d to %0d), %0d lane cycles held", lanes, cycles_checked,
             window_start, window_end - 1, total_holds);
    if (cycles_checked != WINDOW_CYCLES)
      $error("window cut short: %0d of %0d cycles checked", cycles_checked, WINDOW_CYCLES);
    if (total_holds == 0 && cycles_checked == WINDOW_CYCLES)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
  endfunction

  // +solid drives all-zero and all-one words instead, so that a lane's toggle does not depend on
  // its rotate amount; it isolates gating and held inputs from the pattern
  initial begin
    solid = $test$plusargs("solid");
    $display("data %s", solid ? "solid, all zeros and all ones" : "virus pattern of seed 1");
    for (int p = 0; p < P; p++) begin
      pattern[p] = solid ? '0 : virus_pattern(p);
      build_words(p);
      next_word[p] = 0;
      words_moved[p] = 0;
      ready_low[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        for (int stage = 0; stage < STAGES; stage++)
          holds[p][s][stage] = 0;
    end

    // rst_n is low for eight edges and first sampled high at edge 9
    window_start = RESET_EDGES + 1 + WINDOW_DELAY;
    window_end = window_start + WINDOW_CYCLES;
  end

  // per cycle: check the edge just taken, then drive after the falling edge
  always @(negedge clk) begin : cycle
    longint e;
    e = edges + 1;

    if (edges >= window_start && edges < window_end) begin
      check_cycle(edges);
      for (int p = 0; p < P; p++)
        if (!ing_ready[p])
          ready_low[p]++;
    end
    previous = stage_bits;

    if (edges >= window_end) begin
      report();
      $finish;
    end

    if (e == RESET_EDGES + 1)
      rst_n = 1'b1;

    for (int p = 0; p < P; p++) begin
      markers_t word;
      bit valid;
      word = '0;
      valid = e > RESET_EDGES + 1 && next_word[p] < words[p].size();
      if (valid)
        word = words[p][next_word[p]];
      ing_valid[p] = valid;
      ing_data[512*p +: 512] = valid ? pattern[p] ^ {DATA_W{e[0]}} : '0;
      ing_seg_valid[4*p +: 4] = word.seg_valid;
      ing_seg_sop[4*p +: 4] = word.seg_sop;
      ing_seg_eop[4*p +: 4] = word.seg_eop;
      ing_seg_start[24*p +: 24] = word.seg_start;
      ing_seg_end[24*p +: 24] = word.seg_end;
      ing_seg_delta[28*p +: 28] = word.seg_delta;
    end

    #(PERIOD / 4);
    for (int p = 0; p < P; p++)
      if (ing_valid[p] && ing_ready[p]) begin
        next_word[p]++;
        if (e >= window_start && e < window_end)
          words_moved[p]++;
      end
  end

endmodule
