module hrn_merger
  import hrn_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          advance,

  input  logic                          s3_emit,
  input  logic                          s3_gap,
  input  logic [SLOTS-1:0]              s3_slot_on,
  input  logic [SLOTS-1:0][LANE_W-1:0]  s3_slot_low,
  input  logic [SLOTS-1:0][LANE_W-1:0]  s3_slot_high,
  input  logic [SEGS-1:0]               s3_piece_on,
  input  logic [SEGS-1:0][LANE_W-1:0]   s3_piece_start,
  input  logic [SEGS-1:0][LANE_W-1:0]   s3_piece_end,
  input  logic [SEGS-1:0]               s3_piece_sop,
  input  logic [SEGS-1:0]               s3_piece_eop,
  input  logic [SEGS-1:0]               s3_piece_extend,
  input  logic [SEGS-1:0][DELTA_W-1:0]  s3_piece_delta,

  input  logic [SLOTS-1:0][DATA_W-1:0]  rotated,

  output logic                          out_valid,
  output logic                          out_gap,
  output logic                          pipe_busy,
  output logic [DATA_W-1:0]             out_data,
  output logic [SEGS-1:0]               out_seg_valid,
  output logic [SEGS-1:0]               out_seg_sop,
  output logic [SEGS-1:0]               out_seg_eop,
  output logic [SEGS*POS_W-1:0]         out_seg_start,
  output logic [SEGS*POS_W-1:0]         out_seg_end,
  output logic [SEGS*DELTA_W-1:0]       out_seg_delta
);

  logic pipe_clk;

  hrn_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // markers of the segments in the residue word
  logic [2:0]                   res_count;
  logic [SEGS-1:0][POS_W-1:0]   res_start;
  logic [SEGS-1:0][POS_W-1:0]   res_end;
  logic [SEGS-1:0]              res_sop;
  logic [SEGS-1:0]              res_eop;
  logic [SEGS-1:0][DELTA_W-1:0] res_delta;

  // pieces in the lower word, in the upper word, or across both
  logic [SEGS-1:0] lower;
  logic [SEGS-1:0] upper;
  logic [SEGS-1:0] closes;
  logic [SEGS-1:0][POS_W-1:0] lower_end;
  logic [SEGS-1:0][2:0] lower_index;
  logic [SEGS-1:0][2:0] upper_index;

  always_comb begin
    logic [2:0] lower_seen;
    logic [2:0] upper_seen;
    lower_seen = res_count;
    upper_seen = '0;
    for (int k = 0; k < SEGS; k++) begin
      lower[k] = s3_piece_on[k] & (s3_piece_start[k] < LANE_W'(BYTES));
      upper[k] = s3_piece_on[k] & (s3_piece_end[k] > LANE_W'(BYTES));
      closes[k] = s3_piece_eop[k] & ~upper[k];
      lower_end[k] = upper[k] ? POS_W'(BYTES - 1) : POS_W'(s3_piece_end[k] - 1'b1);
      lower_index[k] = lower_seen;
      upper_index[k] = upper_seen;
      if (lower[k] && !s3_piece_extend[k]) begin
        lower_seen += 1'b1;
      end
      upper_seen += 3'(upper[k]);
    end
  end

  // markers of the emitted word; slots without a segment read zero, so that the markers are known
  // from the first word after a reset
  logic [SEGS-1:0]              word_valid;
  logic [SEGS-1:0][POS_W-1:0]   word_start;
  logic [SEGS-1:0][POS_W-1:0]   word_end;
  logic [SEGS-1:0]              word_sop;
  logic [SEGS-1:0]              word_eop;
  logic [SEGS-1:0][DELTA_W-1:0] word_delta;

  always_comb begin
    for (int j = 0; j < SEGS; j++) begin
      word_valid[j] = 3'(j) < res_count;
      word_start[j] = '0;
      word_end[j] = '0;
      word_sop[j] = 1'b0;
      word_eop[j] = 1'b0;
      word_delta[j] = '0;
      if (word_valid[j]) begin
        word_start[j] = res_start[j];
        word_end[j] = res_end[j];
        word_sop[j] = res_sop[j];
        word_eop[j] = res_eop[j];
        word_delta[j] = res_delta[j];
      end
      for (int k = 0; k < SEGS; k++) begin
        if (lower[k] && s3_piece_extend[k] && 3'(j + 1) == res_count) begin
          word_end[j] = lower_end[k];
          word_eop[j] = closes[k];
        end
        if (lower[k] && !s3_piece_extend[k] && lower_index[k] == 3'(j)) begin
          word_valid[j] = 1'b1;
          word_start[j] = s3_piece_start[k][POS_W-1:0];
          word_end[j] = lower_end[k];
          word_sop[j] = s3_piece_sop[k];
          word_eop[j] = closes[k];
          word_delta[j] = s3_piece_delta[k];
        end
      end
    end
  end

  // markers of the next residue word
  logic [2:0]                   res_count_next;
  logic [SEGS-1:0][POS_W-1:0]   res_start_next;
  logic [SEGS-1:0][POS_W-1:0]   res_end_next;
  logic [SEGS-1:0]              res_sop_next;
  logic [SEGS-1:0]              res_eop_next;
  logic [SEGS-1:0][DELTA_W-1:0] res_delta_next;

  always_comb begin
    res_count_next = '0;
    res_start_next = '0;
    res_end_next = '0;
    res_sop_next = '0;
    res_eop_next = '0;
    res_delta_next = '0;
    for (int k = 0; k < SEGS; k++) begin
      res_count_next += 3'(upper[k]);
      for (int j = 0; j < SEGS; j++) begin
        if (upper[k] && upper_index[k] == 3'(j)) begin
          res_start_next[j] = lower[k] ? '0 : s3_piece_start[k][POS_W-1:0];
          res_end_next[j] = POS_W'(s3_piece_end[k] - 1'b1);
          res_sop_next[j] = s3_piece_sop[k] & ~lower[k];
          res_eop_next[j] = s3_piece_eop[k];
          res_delta_next[j] = lower[k] ? '0 : s3_piece_delta[k];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      res_count <= '0;
    end else begin
      res_count <= res_count_next;
    end
  end

  always_ff @(posedge pipe_clk) begin
    res_start <= res_start_next;
    res_end <= res_end_next;
    res_sop <= res_sop_next;
    res_eop <= res_eop_next;
    res_delta <= res_delta_next;
  end

  // S4 and S5 registers beside the shifters
  logic                         s4_emit;
  logic                         s4_gap;
  logic [SLOTS-1:0]             s4_slot_on;
  logic [SLOTS-1:0][LANE_W-1:0] s4_slot_low;
  logic [SLOTS-1:0][LANE_W-1:0] s4_slot_high;
  logic [SEGS-1:0]              s4_valid;
  logic [SEGS-1:0][POS_W-1:0]   s4_start;
  logic [SEGS-1:0][POS_W-1:0]   s4_end;
  logic [SEGS-1:0]              s4_sop;
  logic [SEGS-1:0]              s4_eop;
  logic [SEGS-1:0][DELTA_W-1:0] s4_delta;

  logic                         s5_emit;
  logic                         s5_gap;
  logic [SLOTS-1:0]             s5_slot_on;
  logic [SLOTS-1:0][LANE_W-1:0] s5_slot_low;
  logic [SLOTS-1:0][LANE_W-1:0] s5_slot_high;
  logic [SEGS-1:0]              s5_valid;
  logic [SEGS-1:0][POS_W-1:0]   s5_start;
  logic [SEGS-1:0][POS_W-1:0]   s5_end;
  logic [SEGS-1:0]              s5_sop;
  logic [SEGS-1:0]              s5_eop;
  logic [SEGS-1:0][DELTA_W-1:0] s5_delta;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      s4_emit <= 1'b0;
      s4_gap <= 1'b0;
      s4_slot_on <= '0;
      s4_valid <= '0;
      s4_sop <= '0;
      s4_eop <= '0;
      s5_emit <= 1'b0;
      s5_gap <= 1'b0;
      s5_slot_on <= '0;
      s5_valid <= '0;
      s5_sop <= '0;
      s5_eop <= '0;
    end else begin
      s4_emit <= s3_emit;
      s4_gap <= s3_gap;
      s4_slot_on <= s3_slot_on;
      s4_valid <= word_valid;
      s4_sop <= word_sop;
      s4_eop <= word_eop;
      s5_emit <= s4_emit;
      s5_gap <= s4_gap;
      s5_slot_on <= s4_slot_on;
      s5_valid <= s4_valid;
      s5_sop <= s4_sop;
      s5_eop <= s4_eop;
    end
  end

  always_ff @(posedge pipe_clk) begin
    s4_slot_low <= s3_slot_low;
    s4_slot_high <= s3_slot_high;
    s4_start <= word_start;
    s4_end <= word_end;
    s4_delta <= word_delta;
    s5_slot_low <= s4_slot_low;
    s5_slot_high <= s4_slot_high;
    s5_start <= s4_start;
    s5_end <= s4_end;
    s5_delta <= s4_delta;
  end

  assign pipe_busy = s4_emit | s5_emit;

  // S6: every window lane takes the residue, one slot's byte, or zero
  logic [SLOTS-1:0][WINDOW-1:0] take;
  logic [DATA_W-1:0] residue;
  logic [DATA_W-1:0] lower_word;
  logic [DATA_W-1:0] upper_word;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int q = 0; q < WINDOW; q++) begin
        take[s][q] = s5_slot_on[s] & (LANE_W'(q) >= s5_slot_low[s]) & (LANE_W'(q) < s5_slot_high[s]);
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_plane
    for (genvar q = 0; q < BYTES; q++) begin : g_lane
      always_comb begin
        lower_word[8*q + b] = residue[8*q + b];
        upper_word[8*q + b] = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          lower_word[8*q + b] |= take[s][q] & rotated[s][8*q + b];
          upper_word[8*q + b] |= take[s][q + BYTES] & rotated[s][8*q + b];
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_gap <= 1'b0;
      out_seg_valid <= '0;
      out_seg_sop <= '0;
      out_seg_eop <= '0;
    end else begin
      out_valid <= s5_emit;
      out_gap <= s5_gap;
      out_seg_valid <= s5_valid;
      out_seg_sop <= s5_sop;
      out_seg_eop <= s5_eop;
    end
  end

  always_ff @(posedge pipe_clk) begin
    residue <= upper_word;
    out_data <= lower_word;
    for (int j = 0; j < SEGS; j++) begin
      out_seg_start[j*POS_W +: POS_W] <= s5_start[j];
      out_seg_end[j*POS_W +: POS_W] <= s5_end[j];
      out_seg_delta[j*DELTA_W +: DELTA_W] <= s5_delta[j];
    end
  end

endmodule
