module hrn_prefix_residue
  import hrn_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          advance,
  input  logic                          rsp_gap_req,
  input  logic                          drained,

  input  logic                          s2_valid,
  input  logic [DATA_W-1:0]             s2_data,
  input  seg_t [SEGS-1:0]               s2_seg,
  input  logic [SEGS-1:0][SUM_W-1:0]    s2_end_sum,
  input  logic [SEGS-1:0][SUM_W-1:0]    s2_data_sum,
  input  logic [SEGS-1:0][SEGS-1:0][SUM_W-1:0] s2_jump_end,
  input  logic [SEGS-1:0][SEGS-1:0][SUM_W-1:0] s2_jump_data,

  output logic                          front_stall,
  output logic                          residue_held,
  output logic                          gap_pending,

  output logic [DATA_W-1:0]             s3_data,
  output logic                          s3_emit,
  output logic                          s3_gap,
  output logic [SLOTS-1:0]              s3_slot_on,
  output logic [SLOTS-1:0][POS_W-1:0]   s3_slot_rotate,
  output logic [SLOTS-1:0][LANE_W-1:0]  s3_slot_low,
  output logic [SLOTS-1:0][LANE_W-1:0]  s3_slot_high,
  output logic [SEGS-1:0]               s3_piece_on,
  output logic [SEGS-1:0][LANE_W-1:0]   s3_piece_start,
  output logic [SEGS-1:0][LANE_W-1:0]   s3_piece_end,
  output logic [SEGS-1:0]               s3_piece_sop,
  output logic [SEGS-1:0]               s3_piece_eop,
  output logic [SEGS-1:0]               s3_piece_extend,
  output logic [SEGS-1:0][DELTA_W-1:0]  s3_piece_delta
);

  // Bytes already placed from the word are folded into the limit: a word sum X lies in the lower
  // window word while X < lower_limit and inside the window while X <= lower_limit + 64. So the
  // loop compares the decoder's sums with a register and never adds the fill first.
  logic signed [OFFSET_W-1:0] lower_limit;
  logic                       fill_zero;
  logic [2:0]                 seg_count;
  logic [SEGS-2:0]            placed_before;
  logic [SEGS-1:0]            at_first;
  logic                       gap_issued;
  logic                       open;
  logic                       gap_request;
  logic                       gap_done;
  logic                       drain_took;

  // candidate ends: 0 to SEGS ahead of segment k, then ahead of the data of segment k
  localparam int ENDS = 2 * SEGS + 1;
  localparam int DATA_END = SEGS + 1;

  logic signed [OFFSET_W-1:0] end_sum [ENDS];

  always_comb begin
    end_sum[0] = '0;
    for (int k = 0; k < SEGS; k++) begin
      end_sum[k+1] = OFFSET_W'(s2_end_sum[k]);
      end_sum[DATA_END+k] = OFFSET_W'(s2_data_sum[k]);
    end
  end

  // Compares against the limit are written as compares, not as signs of the distances, so that
  // they need no sum bits. Moving a sum by 64 only touches its upper bits and is ready early.
  logic signed [OFFSET_W-1:0] to_lower [ENDS];
  logic signed [OFFSET_W-1:0] to_upper [ENDS];
  logic [ENDS-1:0] past_lower;
  logic [ENDS-1:0] at_lower;
  logic [ENDS-1:0] in_window;
  logic [ENDS-1:0] on_lower_word;

  always_comb begin
    for (int c = 0; c < ENDS; c++) begin
      to_lower[c] = lower_limit - end_sum[c];
      to_upper[c] = lower_limit - (end_sum[c] - OFFSET_W'(BYTES));
      past_lower[c] = end_sum[c] > lower_limit;
      at_lower[c] = end_sum[c] >= lower_limit;
      in_window[c] = (end_sum[c] - OFFSET_W'(BYTES)) <= lower_limit;
      on_lower_word[c] = (end_sum[c] + OFFSET_W'(BYTES)) == lower_limit;
    end
  end

  // segments open to this cycle
  logic [SEGS-1:0] avail;
  logic [SEGS-1:0] done_before;
  logic [SEGS-1:0] in_slots;
  logic [SEGS-1:0] data_only;
  logic [SEGS-1:0] extend;
  logic [SEGS-1:0] new_segment;

  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      done_before[k] = (k < SEGS - 1) ? placed_before[k] : 1'b0;
      in_slots[k] = (k < SLOTS) ? 1'b1 : done_before[k-SLOTS];
      avail[k] = s2_valid & s2_seg[k].valid & ~done_before[k] & in_slots[k];
      data_only[k] = at_first[k] & gap_issued;
      extend[k] = at_first[k] & ~fill_zero & (s2_seg[k].cont | gap_issued);
      new_segment[k] = avail[k] & s2_seg[k].nonempty & ~(at_first[k] & (s2_seg[k].cont | gap_issued));
    end
  end

  // A response gap closes the word after the next packet end, and its free cycle is marked, since
  // the egress staging then sends the response in that cycle only. Behind a cut packet the response
  // may leave earlier, in a cycle that the drain count marks. So no closure starts in that cycle or
  // after the response has left in it, and once a closure has started (gap_pending) it is finished
  // whatever the count does, and the count marks no cycle until the request ends.
  logic gap_mode;
  logic free_cycle;
  logic [SEGS-1:0] blocked;

  assign gap_mode = gap_request & ~gap_done & (gap_pending | ~(drain_took | drained));
  assign free_cycle = gap_mode & ~open & fill_zero;

  always_comb begin
    logic ended;
    ended = ~open;
    for (int k = 0; k < SEGS; k++) begin
      blocked[k] = gap_mode & ended;
      ended |= avail[k] & s2_seg[k].eop;
    end
  end

  // A new segment that would be the fifth of the output word starts at the next word. Which
  // segment that would be is known from the state alone; only whether it still starts in the lower
  // word waits for the compare.
  logic [2:0] segments_left;
  logic [SEGS-1:0] jump_candidate;
  logic [SEGS-1:0] candidate_by;
  logic [SEGS-1:0] jump;
  logic [SEGS-1:0] jump_by;
  logic jumped;

  assign segments_left = 3'(SEGS) - seg_count;

  always_comb begin
    logic [2:0] seen;
    logic       any;
    seen = '0;
    any = 1'b0;
    jumped = 1'b0;
    for (int k = 0; k < SEGS; k++) begin
      jump_candidate[k] = ~fill_zero & new_segment[k] & ~blocked[k] & (seen == segments_left);
      seen += {2'b00, new_segment[k]};
      any |= jump_candidate[k];
      candidate_by[k] = any;
      jump[k] = jump_candidate[k] & ~at_lower[k];
      jumped |= jump[k];
    end
    for (int k = 0; k < SEGS; k++) begin
      jump_by[k] = candidate_by[k] & jumped;
    end
  end

  // room behind the candidate: the sums from it must stay within one word
  logic [SEGS-1:0][LEN_W-1:0] jump_start_room;
  logic [SEGS-1:0][LEN_W-1:0] jump_data_room;
  logic [SEGS-1:0][LEN_W-1:0] jump_end_room;
  logic [SEGS-1:0] jump_fit;
  logic [SEGS-1:0] jump_gap_fit;
  logic signed [OFFSET_W-1:0] jump_sum;

  always_comb begin
    jump_sum = '0;
    for (int k = 0; k < SEGS; k++) begin
      jump_start_room[k] = '0;
      jump_data_room[k] = '0;
      jump_end_room[k] = '0;
      jump_fit[k] = 1'b0;
      jump_gap_fit[k] = 1'b0;
      for (int target = 0; target <= k; target++) begin
        if (jump_candidate[target]) begin
          jump_start_room[k] |= (target < k) ? LEN_W'(BYTES) - s2_jump_end[target][k-1][LEN_W-1:0] : LEN_W'(BYTES);
          jump_data_room[k] |= LEN_W'(BYTES) - s2_jump_data[target][k][LEN_W-1:0];
          jump_end_room[k] |= LEN_W'(BYTES) - s2_jump_end[target][k][LEN_W-1:0];
          jump_fit[k] |= s2_jump_end[target][k] <= SUM_W'(BYTES);
          jump_gap_fit[k] |= s2_jump_data[target][k] <= SUM_W'(BYTES);
        end
      end
      if (jump_candidate[k]) begin
        jump_sum |= end_sum[k];
      end
    end
  end

  // an empty residue takes a short word into the upper half, so that it leaves next cycle
  logic empty_window;
  logic at_limit;

  always_comb begin
    at_limit = at_lower[SEGS];
    for (int j = 0; j + SLOTS < SEGS; j++) begin
      if (at_first[j]) begin
        at_limit = at_lower[j + SLOTS];
      end
    end
  end

  assign empty_window = fill_zero & ~(s2_valid & at_limit);

  // placement: segments fit in order, the first that does not may still issue its gap
  logic [SEGS-1:0] fit;
  logic [SEGS-1:0] gap_fit;
  logic [SEGS-1:0] ok;
  logic [SEGS-1:0] ok_or_done;
  logic [SEGS-1:0] gap_ready;
  logic [SEGS-1:0] placed;
  logic [SEGS-1:0] gap_only;

  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      fit[k] = jump_by[k] ? jump_fit[k] : in_window[k+1];
      gap_fit[k] = jump_by[k] ? jump_gap_fit[k] : in_window[DATA_END+k];
      ok[k] = avail[k] & ~blocked[k] & fit[k];
      ok_or_done[k] = done_before[k] | ok[k];
      gap_ready[k] = avail[k] & ~blocked[k] & s2_seg[k].has_gap & ~data_only[k] & gap_fit[k];
    end
  end

  // Fits are monotone: a segment that fits implies that all before it fit, because the sums grow
  // and a jump is only taken while the lower word still has room. So reaching a segment needs only
  // the one before it, not a chain over all of them.
  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      placed[k] = ok[k];
      gap_only[k] = ((k == 0) || ok_or_done[k-1]) & ~ok[k] & gap_ready[k];
    end
  end

  // The word is finished when its last segment is placed. Segments past the last add nothing to
  // the sums, so the last one fits when the whole word does, and the front stall needs no choice
  // among the segments' compares; it feeds clock-gate enables, which close early.
  logic [SEGS:0] done_at;
  logic last_done;
  logic last_open;
  logic word_fit;
  logic word_done;

  always_comb begin
    done_at[SEGS] = 1'b1;
    for (int k = 0; k < SEGS; k++) begin
      done_at[k] = ~s2_valid | ~s2_seg[k].valid;
    end
    last_done = done_at[0];
    last_open = 1'b0;
    for (int k = 0; k < SEGS; k++) begin
      last_done |= s2_seg[k].last & done_before[k];
      last_open |= s2_seg[k].last & avail[k] & ~blocked[k];
    end
    word_fit = jumped ? jump_fit[SEGS-1] : in_window[SEGS];
    word_done = last_done | (last_open & word_fit);
  end

  assign front_stall = s2_valid & ~word_done;
  assign residue_held = ~fill_zero;

  // segments that reach into the upper word become the residue's segments
  logic [SEGS-1:0] piece_beyond;
  logic [SEGS-1:0] gap_beyond;

  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      piece_beyond[k] = avail[k] & s2_seg[k].nonempty & (jump_by[k] | empty_window | past_lower[k+1]);
      gap_beyond[k] = ~data_only[k] & (jump_by[k] | empty_window | past_lower[DATA_END+k]);
    end
  end

  // next state for every place where this cycle's placement can stop
  typedef struct packed {
    logic signed [OFFSET_W-1:0] lower;
    logic                       zero;
    logic [2:0]                 count;
    logic                       open;
    logic [SEGS-2:0]            placed;
    logic [SEGS-1:0]            first;
    logic                       gap;
  } step_t;

  step_t at_end [ENDS];

  always_comb begin
    logic [2:0] count_sum;
    logic       open_sum;
    count_sum = '0;
    open_sum = open;
    for (int k = 0; k <= SEGS; k++) begin
      at_end[k].count = count_sum;
      at_end[k].open = open_sum;
      at_end[k].placed = done_at[k] ? '0 : (SEGS-1)'((1 << k) - 1);
      at_end[k].first = done_at[k] ? SEGS'(1) : SEGS'(1 << k);
      at_end[k].gap = 1'b0;
      if (k < SEGS) begin
        at_end[DATA_END+k].count = count_sum + {2'b00, gap_beyond[k]};
        at_end[DATA_END+k].open = data_only[k] ? open : 1'b1;
        at_end[DATA_END+k].placed = (SEGS-1)'((1 << k) - 1);
        at_end[DATA_END+k].first = SEGS'(1 << k);
        at_end[DATA_END+k].gap = 1'b1;
        count_sum += {2'b00, piece_beyond[k]};
        if (avail[k] && s2_seg[k].nonempty) begin
          open_sum = ~s2_seg[k].eop;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < ENDS; c++) begin
      logic done;
      logic [LEN_W-1:0] room;
      done = (c <= SEGS) ? done_at[c] : 1'b0;
      room = '0;
      if (c > 0 && c <= SEGS) begin
        room = jump_end_room[c-1];
      end else if (c > SEGS) begin
        room = jump_data_room[c-DATA_END];
      end
      if (jumped) begin
        at_end[c].lower = done ? OFFSET_W'(room) : OFFSET_W'(BYTES) + jump_sum;
        at_end[c].zero = 1'b0;
      end else if (empty_window) begin
        at_end[c].lower = done ? to_lower[c] : lower_limit;
        at_end[c].zero = on_lower_word[c];
      end else if (done) begin
        at_end[c].lower = past_lower[c] ? to_upper[c] : OFFSET_W'(BYTES);
        at_end[c].zero = ~past_lower[c];
      end else begin
        at_end[c].lower = at_lower[c] ? lower_limit + OFFSET_W'(BYTES) : end_sum[c] + OFFSET_W'(BYTES);
        at_end[c].zero = ~past_lower[c];
      end
    end
  end

  // pick the stop: the first segment that is not placed ends the sums, at its data if its gap went out
  step_t stop_at [SEGS+1];
  step_t step_next;

  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      stop_at[k] = (gap_ready[k] | data_only[k]) ? at_end[DATA_END+k] : at_end[k];
    end
    stop_at[SEGS] = at_end[SEGS];
    if (ok_or_done[1]) begin
      if (ok_or_done[3]) begin
        step_next = stop_at[4];
      end else if (ok_or_done[2]) begin
        step_next = stop_at[3];
      end else begin
        step_next = stop_at[2];
      end
    end else if (ok_or_done[0]) begin
      step_next = stop_at[1];
    end else begin
      step_next = stop_at[0];
    end
  end

  logic step_clk;

  hrn_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (reset) begin
      lower_limit <= OFFSET_W'(BYTES);
      fill_zero <= 1'b1;
      seg_count <= '0;
      placed_before <= '0;
      at_first <= SEGS'(1);
      gap_issued <= 1'b0;
      open <= 1'b0;
      gap_request <= 1'b0;
      gap_done <= 1'b0;
      gap_pending <= 1'b0;
      drain_took <= 1'b0;
    end else begin
      lower_limit <= step_next.lower;
      fill_zero <= step_next.zero;
      seg_count <= step_next.count;
      placed_before <= step_next.placed;
      at_first <= step_next.first;
      gap_issued <= step_next.gap;
      open <= step_next.open;
      gap_request <= rsp_gap_req;
      gap_done <= gap_request & (gap_done | free_cycle);
      gap_pending <= gap_request & (gap_pending | (gap_mode & ~step_next.open));
      drain_took <= rsp_gap_req & (drain_took | (drained & ~gap_pending));
    end
  end

  // window positions of every segment's start, data and end
  logic [SEGS-1:0] piece_on;
  logic [SEGS-1:0][LANE_W-1:0] pos_start;
  logic [SEGS-1:0][LANE_W-1:0] pos_data;
  logic [SEGS-1:0][LANE_W-1:0] pos_end;
  logic [SEGS-1:0][POS_W-1:0]  rotate;

  // The rotation is taken modulo one word, so it needs neither the compare nor the empty window.
  // Both forms are ready before the jump is known; the three-term one uses one compressor level.
  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      logic [POS_W-1:0] data;
      logic [POS_W-1:0] skip;
      logic [POS_W-1:0] limit;
      logic [POS_W-1:0] bits;
      logic [POS_W-1:0] carries;
      logic [POS_W-1:0] normal;
      logic [POS_W-1:0] behind_jump;
      data = POS_W'(s2_data_sum[k]);
      skip = ~s2_seg[k].first;
      limit = ~POS_W'(lower_limit);
      bits = data ^ skip ^ limit;
      carries = ((data & skip) | (data & limit) | (skip & limit)) << 1;
      normal = bits + carries + POS_W'(2);
      behind_jump = ~POS_W'(jump_data_room[k]) + skip + POS_W'(2);
      rotate[k] = jump_by[k] ? behind_jump : normal;
    end
  end

  always_comb begin
    logic signed [OFFSET_W-1:0] base;
    base = empty_window ? OFFSET_W'(WINDOW) : OFFSET_W'(BYTES);
    for (int k = 0; k < SEGS; k++) begin
      piece_on[k] = s2_seg[k].nonempty & (placed[k] | gap_only[k]);
      if (jump_by[k]) begin
        pos_start[k] = LANE_W'(WINDOW) - LANE_W'(jump_start_room[k]);
        pos_data[k] = LANE_W'(WINDOW) - LANE_W'(jump_data_room[k]);
        pos_end[k] = LANE_W'(WINDOW) - LANE_W'(jump_end_room[k]);
      end else begin
        pos_start[k] = LANE_W'(base - to_lower[k]);
        pos_data[k] = LANE_W'(base - to_lower[DATA_END+k]);
        pos_end[k] = LANE_W'(base - to_lower[k+1]);
      end
    end
  end

  // segment k uses slot k mod SLOTS; a slot takes its upper segment once the lower one is placed
  logic [SLOTS-1:0][1:0] slot_segment;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_segment[s] = 2'(s);
      if (s + SLOTS < SEGS && placed_before[s]) begin
        slot_segment[s] = 2'(s + SLOTS);
      end
    end
  end

  // S3 register
  always_ff @(posedge step_clk) begin
    if (reset) begin
      s3_emit <= 1'b0;
      s3_gap <= 1'b0;
      s3_slot_on <= '0;
      s3_piece_on <= '0;
    end else begin
      s3_emit <= ~free_cycle & ~empty_window;
      s3_gap <= free_cycle;
      for (int s = 0; s < SLOTS; s++) begin
        s3_slot_on[s] <= placed[slot_segment[s]] & s2_seg[slot_segment[s]].nonempty;
      end
      s3_piece_on <= piece_on;
    end
  end

  always_ff @(posedge step_clk) begin
    s3_data <= s2_data;
    for (int s = 0; s < SLOTS; s++) begin
      s3_slot_rotate[s] <= rotate[slot_segment[s]];
      s3_slot_low[s] <= pos_data[slot_segment[s]];
      s3_slot_high[s] <= pos_end[slot_segment[s]];
    end
    for (int k = 0; k < SEGS; k++) begin
      s3_piece_start[k] <= data_only[k] ? pos_data[k] : pos_start[k];
      s3_piece_end[k] <= placed[k] ? pos_end[k] : pos_data[k];
      s3_piece_sop[k] <= s2_seg[k].sop & ~data_only[k];
      s3_piece_eop[k] <= s2_seg[k].eop & placed[k];
      s3_piece_extend[k] <= extend[k];
      s3_piece_delta[k] <= data_only[k] ? '0 : s2_seg[k].delta;
    end
  end

endmodule
