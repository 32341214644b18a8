module hrn_seg_decoder
  import hrn_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          take,

  input  logic                          s1_valid,
  input  logic [DATA_W-1:0]             s1_data,
  input  logic [SEGS-1:0]               s1_seg_valid,
  input  logic                          s1_first_sop,
  input  logic [SEGS-1:0]               s1_seg_eop,
  input  logic [SEGS*POS_W-1:0]         s1_seg_start,
  input  logic [SEGS*POS_W-1:0]         s1_seg_end,
  input  logic [SEGS*DELTA_W-1:0]       s1_seg_delta,
  input  logic [SEGS-1:0]               s1_seg_in_range,
  input  logic                          s1_req_valid,
  input  logic [1:0]                    s1_req_slot,
  input  logic                          s1_req_write,
  input  logic                          s1_req_enable,
  input  logic signed [7:0]             s1_req_min,
  input  logic signed [7:0]             s1_req_max,

  input  logic                          setting_enable,
  input  logic signed [7:0]             setting_min,
  input  logic signed [7:0]             setting_max,

  output seg_count_t [SEGS-1:0]         seg_counts,

  output logic                          s2_valid,
  output logic [DATA_W-1:0]             s2_data,
  output seg_t [SEGS-1:0]               s2_seg,
  output logic [SEGS-1:0][SUM_W-1:0]    s2_end_sum,
  output logic [SEGS-1:0][SUM_W-1:0]    s2_data_sum,
  output logic [SEGS-1:0][SEGS-1:0][SUM_W-1:0] s2_jump_end,
  output logic [SEGS-1:0][SEGS-1:0][SUM_W-1:0] s2_jump_data,

  output logic                          tail_cut
);

  // open packet carried between words
  logic [5:0]                removal;
  logic                      kept_before;
  logic signed [DELTA_W-1:0] open_delta;

  // per segment decode
  logic [SEGS-1:0]                 seg_on;
  logic [SEGS-1:0]                 sop;
  logic [SEGS-1:0][LEN_W-1:0]      length;
  logic [SEGS-1:0][LEN_W-1:0]      size;
  logic [SEGS-1:0][5:0]            gap;
  logic [SEGS-1:0]                 nonempty;
  logic [SEGS-1:0]                 sop_out;
  logic [SEGS-1:0]                 grown;
  logic [SEGS-1:0]                 shrunk;
  logic [SEGS-1:0]                 violation;
  logic [SEGS-1:0]                 removed;
  logic [SEGS-1:0][5:0]            removal_out;
  logic [SEGS-1:0][POS_W-1:0]      first;
  logic [SEGS-1:0][DELTA_W-1:0]    applied;
  seg_t [SEGS-1:0]                 seg;
  logic [SEGS-1:0]                 is_last;

  for (genvar k = 0; k < SEGS; k++) begin : g_seg
    logic [POS_W-1:0]          start_byte;
    logic [POS_W-1:0]          end_byte;
    logic signed [DELTA_W-1:0] code;
    logic                      use_new;
    logic                      enable;
    logic                      in_limits;
    logic                      apply;
    logic signed [7:0]         grown_length;
    logic [7:0]                grown_bits;
    logic [7:0]                grown_carries;
    logic signed [7:0]         left_over;

    assign start_byte = s1_seg_start[k*POS_W +: POS_W];
    assign end_byte = s1_seg_end[k*POS_W +: POS_W];
    assign code = s1_seg_delta[k*DELTA_W +: DELTA_W];
    assign seg_on[k] = s1_valid & s1_seg_valid[k];

    // lengths; end - start + 1 + code takes one compressor level and one adder
    assign length[k] = LEN_W'(end_byte) - LEN_W'(start_byte) + LEN_W'(1);
    assign grown_bits = 8'(end_byte) ^ ~8'(start_byte) ^ 8'(code);
    assign grown_carries = ((8'(end_byte) & ~8'(start_byte)) | (8'(end_byte) & 8'(code)) | (~8'(start_byte) & 8'(code))) << 1;
    assign grown_length = grown_bits + grown_carries + 8'd2;

    // settings in force: a write applies to the segments after it
    assign use_new = s1_req_valid & s1_req_write & (2'(k) >= s1_req_slot);
    assign enable = use_new ? s1_req_enable : setting_enable;
    assign in_limits = use_new ? ((8'(code) >= s1_req_min) & (8'(code) <= s1_req_max))
                               : ((8'(code) >= setting_min) & (8'(code) <= setting_max));
    assign apply = enable & s1_seg_in_range[k] & in_limits;

    // only segment 0 can continue a packet
    if (k == 0) begin : g_first
      assign sop[k] = s1_first_sop;
    end else begin : g_later
      assign sop[k] = 1'b1;
    end

    assign left_over = $signed({2'b00, removal}) - $signed({1'b0, length[k]});

    always_comb begin
      size[k] = length[k];
      gap[k] = '0;
      first[k] = start_byte;
      removal_out[k] = '0;
      applied[k] = '0;
      if (sop[k]) begin
        if (apply) begin
          applied[k] = code;
          if (grown_length[7]) begin
            size[k] = '0;
            removal_out[k] = 6'(-grown_length);
          end else begin
            size[k] = grown_length[LEN_W-1:0];
          end
          if (code[DELTA_W-1]) begin
            first[k] = start_byte - POS_W'(code);
          end else begin
            gap[k] = code[5:0];
          end
        end
      end else begin
        first[k] = start_byte + removal;
        if (left_over[7]) begin
          size[k] = LEN_W'(-left_over);
        end else begin
          size[k] = '0;
          removal_out[k] = left_over[5:0];
        end
      end
      if (!seg_on[k]) begin
        size[k] = '0;
        gap[k] = '0;
      end
    end

    assign nonempty[k] = size[k] != '0;
    assign sop_out[k] = nonempty[k] & (sop[k] | ~kept_before);
    assign grown[k] = seg_on[k] & sop[k] & (gap[k] != '0);
    assign shrunk[k] = seg_on[k] & sop[k] & applied[k][DELTA_W-1];
    assign violation[k] = seg_on[k] & sop[k] & enable & ~(s1_seg_in_range[k] & in_limits);
    assign removed[k] = seg_on[k] & s1_seg_eop[k] & ~nonempty[k];

    assign seg[k].valid = seg_on[k];
    assign seg[k].last = is_last[k];
    assign seg[k].nonempty = nonempty[k];
    assign seg[k].has_gap = gap[k] != '0;
    assign seg[k].sop = sop_out[k];
    assign seg[k].eop = s1_seg_eop[k] & nonempty[k];
    assign seg[k].cont = nonempty[k] & ~sop_out[k];
    assign seg[k].first = first[k];
    assign seg[k].delta = !sop_out[k] ? '0 : sop[k] ? applied[k] : open_delta;
  end

  // counts, split at the request
  for (genvar k = 0; k < SEGS; k++) begin : g_count
    assign seg_counts[k].ahead = s1_req_valid & (2'(k) < s1_req_slot);
    assign seg_counts[k].packet = seg_on[k] & sop[k];
    assign seg_counts[k].bytes_in = seg_on[k] ? length[k] : '0;
    assign seg_counts[k].bytes_out = size[k];
    assign seg_counts[k].grown = grown[k];
    assign seg_counts[k].shrunk = shrunk[k];
    assign seg_counts[k].violation = violation[k];
    assign seg_counts[k].removed = removed[k];
  end

  // Word sums are built from 3:2 compressors and one carry-propagate add each, so that four sizes
  // cost two compressor levels and a single adder.
  function automatic logic [SUM_W-1:0] sum_three(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                 input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] bits;
    logic [SUM_W-1:0] carries;
    bits = a ^ b ^ c;
    carries = ((a & b) | (a & c) | (b & c)) << 1;
    return bits + carries;
  endfunction

  function automatic logic [SUM_W-1:0] sum_four(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                input logic [SUM_W-1:0] c, input logic [SUM_W-1:0] d);
    logic [SUM_W-1:0] bits;
    logic [SUM_W-1:0] carries;
    logic [SUM_W-1:0] bits_2;
    logic [SUM_W-1:0] carries_2;
    bits = a ^ b ^ c;
    carries = ((a & b) | (a & c) | (b & c)) << 1;
    bits_2 = bits ^ carries ^ d;
    carries_2 = ((bits & carries) | (bits & d) | (carries & d)) << 1;
    return bits_2 + carries_2;
  endfunction

  logic [SEGS-1:0][SUM_W-1:0] wide_size;
  logic [SEGS-1:0][SUM_W-1:0] wide_gap;
  logic [SEGS-1:0][SUM_W-1:0] end_sum;
  logic [SEGS-1:0][SUM_W-1:0] data_sum;

  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      wide_size[k] = SUM_W'(size[k]);
      wide_gap[k] = SUM_W'(gap[k]);
    end
  end

  assign end_sum[0] = wide_size[0];
  assign end_sum[1] = wide_size[0] + wide_size[1];
  assign end_sum[2] = sum_three(wide_size[0], wide_size[1], wide_size[2]);
  assign end_sum[3] = sum_four(wide_size[0], wide_size[1], wide_size[2], wide_size[3]);
  assign data_sum[0] = wide_gap[0];
  assign data_sum[1] = wide_size[0] + wide_gap[1];
  assign data_sum[2] = sum_three(wide_size[0], wide_size[1], wide_gap[2]);
  assign data_sum[3] = sum_four(wide_size[0], wide_size[1], wide_size[2], wide_gap[3]);

  // sums from a jump target J above 0; from 0 they are the word sums
  logic [SEGS-1:1][SEGS-1:0][SUM_W-1:0] jump_end;
  logic [SEGS-1:1][SEGS-1:0][SUM_W-1:0] jump_data;

  assign jump_end[1][1] = wide_size[1];
  assign jump_end[1][2] = wide_size[1] + wide_size[2];
  assign jump_end[1][3] = sum_three(wide_size[1], wide_size[2], wide_size[3]);
  assign jump_end[2][2] = wide_size[2];
  assign jump_end[2][3] = wide_size[2] + wide_size[3];
  assign jump_end[3][3] = wide_size[3];
  assign jump_data[1][1] = wide_gap[1];
  assign jump_data[1][2] = wide_size[1] + wide_gap[2];
  assign jump_data[1][3] = sum_three(wide_size[1], wide_size[2], wide_gap[3]);
  assign jump_data[2][2] = wide_gap[2];
  assign jump_data[2][3] = wide_size[2] + wide_gap[3];
  assign jump_data[3][3] = wide_gap[3];
  assign jump_end[1][0] = '0;
  assign jump_end[2][1:0] = '0;
  assign jump_end[3][2:0] = '0;
  assign jump_data[1][0] = '0;
  assign jump_data[2][1:0] = '0;
  assign jump_data[3][2:0] = '0;

  // S2 register
  logic take_clk;
  logic state_clk;

  hrn_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  hrn_clock_gate u_state_gate (
    .clk         (clk),
    .enable      ((take & s1_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge take_clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge take_clk) begin
    s2_data <= s1_data;
    s2_seg <= seg;
    s2_end_sum <= end_sum;
    s2_data_sum <= data_sum;
  end

  for (genvar target = 0; target < SEGS; target++) begin : g_target
    for (genvar k = 0; k < SEGS; k++) begin : g_piece
      if (target == 0) begin : g_word
        assign s2_jump_end[target][k] = s2_end_sum[k];
        assign s2_jump_data[target][k] = s2_data_sum[k];
      end else if (k >= target) begin : g_used
        always_ff @(posedge take_clk) begin
          s2_jump_end[target][k] <= jump_end[target][k];
          s2_jump_data[target][k] <= jump_data[target][k];
        end
      end else begin : g_unused
        assign s2_jump_end[target][k] = '0;
        assign s2_jump_data[target][k] = '0;
      end
    end
  end

  // The open packet's state follows the last segment of the word. The first segment after a reset
  // starts a packet, so this state needs no reset.
  always_comb begin
    for (int k = 0; k < SEGS; k++) begin
      is_last[k] = seg_on[k];
      for (int j = k + 1; j < SEGS; j++) begin
        is_last[k] &= ~seg_on[j];
      end
    end
  end

  // The output stream stands inside a packet that a start has cut when a start without kept bytes
  // came after the last kept segment, and that segment left its packet open. Such a packet never
  // ends, so the egress staging may send a response behind it once the tile has drained.
  logic tail_open;
  logic tail_open_next;
  logic tail_cut_next;

  always_comb begin
    tail_open_next = tail_open;
    tail_cut_next = tail_cut;
    for (int k = 0; k < SEGS; k++) begin
      if (seg_on[k] && nonempty[k]) begin
        tail_open_next = ~s1_seg_eop[k];
        tail_cut_next = 1'b0;
      end else if (seg_on[k] && sop[k]) begin
        tail_cut_next = tail_open_next;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (reset) begin
      tail_open <= 1'b0;
      tail_cut <= 1'b0;
    end else begin
      tail_open <= tail_open_next;
      tail_cut <= tail_cut_next;
    end
  end

  always_ff @(posedge state_clk) begin
    for (int k = 0; k < SEGS; k++) begin
      if (is_last[k]) begin
        removal <= removal_out[k];
        kept_before <= sop[k] ? nonempty[k] : (kept_before | nonempty[k]);
        open_delta <= sop[k] ? applied[k] : open_delta;
      end
    end
  end

endmodule
