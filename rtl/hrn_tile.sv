module hrn_tile
  import hrn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [DATA_W-1:0]       in_data,
  input  logic [SEGS-1:0]         in_seg_valid,
  input  logic [SEGS-1:0]         in_seg_sop,
  input  logic [SEGS-1:0]         in_seg_eop,
  input  logic [SEGS*POS_W-1:0]   in_seg_start,
  input  logic [SEGS*POS_W-1:0]   in_seg_end,
  input  logic [SEGS*DELTA_W-1:0] in_seg_delta,

  input  logic                    cfg_req_valid,
  input  logic [1:0]              cfg_req_slot,
  input  logic [8*CFG_BYTES-1:0]  cfg_req_data,
  input  logic                    in_cut,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [DATA_W-1:0]       out_data,
  output logic [SEGS-1:0]         out_seg_valid,
  output logic [SEGS-1:0]         out_seg_sop,
  output logic [SEGS-1:0]         out_seg_eop,
  output logic [SEGS*POS_W-1:0]   out_seg_start,
  output logic [SEGS*POS_W-1:0]   out_seg_end,
  output logic [SEGS*DELTA_W-1:0] out_seg_delta,
  output logic                    out_gap,

  output logic                    cfg_rsp_valid,
  output logic                    cfg_rsp_last,
  output logic [63:0]             cfg_rsp_data,
  input  logic                    rsp_gap_req,
  input  logic                    egr_stall,

  output logic [3:0]              scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // tile reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // ingress word with its request, as one bundle
  typedef struct packed {
    logic [DATA_W-1:0]       data;
    logic [SEGS-1:0]         seg_valid;
    logic                    first_sop;
    logic [SEGS-1:0]         seg_eop;
    logic [SEGS*POS_W-1:0]   seg_start;
    logic [SEGS*POS_W-1:0]   seg_end;
    logic [SEGS*DELTA_W-1:0] seg_delta;
    logic [SEGS-1:0]         seg_in_range;
    logic                    req_valid;
    logic [1:0]              req_slot;
    logic                    req_write;
    logic [7:0]              req_command;
    logic [7:0]              req_tag;
    logic                    req_enable;
    logic signed [7:0]       req_min;
    logic signed [7:0]       req_max;
  } word_t;

  word_t incoming;

  // segments after the first always start a packet, so only the first start flag is kept
  assign incoming.data = in_data;
  assign incoming.seg_valid = in_seg_valid;
  assign incoming.first_sop = in_seg_sop[0];
  assign incoming.seg_eop = in_seg_eop;
  assign incoming.seg_start = in_seg_start;
  assign incoming.seg_end = in_seg_end;
  assign incoming.seg_delta = in_seg_delta;
  assign incoming.req_valid = cfg_req_valid;
  assign incoming.req_slot = cfg_req_slot;
  assign incoming.req_write = cfg_req_data[7:0] == 8'd1;
  assign incoming.req_command = cfg_req_data[7:0];
  assign incoming.req_tag = cfg_req_data[15:8];
  assign incoming.req_enable = cfg_req_data[16];
  assign incoming.req_min = cfg_req_data[31:24];
  assign incoming.req_max = cfg_req_data[39:32];

  for (genvar k = 0; k < SEGS; k++) begin : g_range
    assign incoming.seg_in_range[k] = code_in_range(in_seg_delta[k*DELTA_W +: DELTA_W]);
  end

  // Every front stall also lowers in_ready, so that a wait in S3 is seen at the port. The ready
  // register samples the reset input itself, not the tile reset, so that in_ready falls at the edge
  // at which the tile reset becomes active and rises at the edge at which it is released.
  logic advance;
  logic front_stall;
  logic take;
  logic s1_valid;
  logic skid_valid;
  logic ready_q;
  logic main_free;
  logic in_fire;
  logic skid_valid_next;

  assign advance = out_ready;
  assign take = out_ready & ~front_stall;
  assign main_free = ~s1_valid | take;
  assign in_fire = in_valid & in_ready;
  assign skid_valid_next = ~main_free & (skid_valid | in_fire);
  assign in_ready = ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        s1_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= rst_n & ~skid_valid_next & ~front_stall;
  end

  // S1: input register and skid entry
  word_t s1;
  word_t skid;
  logic main_clk;
  logic skid_clk;

  hrn_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free | reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  hrn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((~main_free & in_fire) | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    s1 <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  logic pipe_busy;
  logic stall_cycle;

  // Behind a cut packet the response may leave once the output has stood idle for 32 cycles with
  // out_ready high. The count is kept in the tile, not in the egress staging, so that the fill stage
  // decides a gap closure on the same count that releases the response.
  logic       tail_cut;
  logic [4:0] drain_count;
  logic       drained;
  logic       gap_pending;
  logic       gap_free;

  always_ff @(posedge clk) begin
    if (reset || out_valid || !out_ready || !(in_cut || tail_cut)) begin
      drain_count <= '0;
    end else if (!(&drain_count)) begin
      drain_count <= drain_count + 5'd1;
    end
  end

  assign drained = (&drain_count) & ~out_valid;

  // S2: segment decoder, with the control unit beside it
  logic                          setting_enable;
  logic signed [7:0]             setting_min;
  logic signed [7:0]             setting_max;
  seg_count_t [SEGS-1:0]         seg_counts;
  logic                          s2_valid;
  logic [DATA_W-1:0]             s2_data;
  seg_t [SEGS-1:0]               s2_seg;
  logic [SEGS-1:0][SUM_W-1:0]    s2_end_sum;
  logic [SEGS-1:0][SUM_W-1:0]    s2_data_sum;
  logic [SEGS-1:0][SEGS-1:0][SUM_W-1:0] s2_jump_end;
  logic [SEGS-1:0][SEGS-1:0][SUM_W-1:0] s2_jump_data;

  hrn_seg_decoder u_decoder (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .take            (take),
    .s1_valid        (s1_valid),
    .s1_data         (s1.data),
    .s1_seg_valid    (s1.seg_valid),
    .s1_first_sop    (s1.first_sop),
    .s1_seg_eop      (s1.seg_eop),
    .s1_seg_start    (s1.seg_start),
    .s1_seg_end      (s1.seg_end),
    .s1_seg_delta    (s1.seg_delta),
    .s1_seg_in_range (s1.seg_in_range),
    .s1_req_valid    (s1.req_valid),
    .s1_req_slot     (s1.req_slot),
    .s1_req_write    (s1.req_write),
    .s1_req_enable   (s1.req_enable),
    .s1_req_min      (s1.req_min),
    .s1_req_max      (s1.req_max),
    .setting_enable  (setting_enable),
    .setting_min     (setting_min),
    .setting_max     (setting_max),
    .seg_counts      (seg_counts),
    .s2_valid        (s2_valid),
    .s2_data         (s2_data),
    .s2_seg          (s2_seg),
    .s2_end_sum      (s2_end_sum),
    .s2_data_sum     (s2_data_sum),
    .s2_jump_end     (s2_jump_end),
    .s2_jump_data    (s2_jump_data),
    .tail_cut        (tail_cut)
  );

  hrn_ctrl u_ctrl (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .take_word      (take & s1_valid),
    .s1_req_valid   (s1_valid & s1.req_valid),
    .s1_req_write   (s1.req_write),
    .s1_req_command (s1.req_command),
    .s1_req_tag     (s1.req_tag),
    .s1_req_enable  (s1.req_enable),
    .s1_req_min     (s1.req_min),
    .s1_req_max     (s1.req_max),
    .seg_counts     (seg_counts),
    .stall_cycle    (stall_cycle),
    .setting_enable (setting_enable),
    .setting_min    (setting_min),
    .setting_max    (setting_max),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_last   (cfg_rsp_last),
    .cfg_rsp_data   (cfg_rsp_data)
  );

  // S3: fill recurrence
  logic                          residue_held;
  logic                          s3_gap;
  logic [DATA_W-1:0]             s3_data;
  logic                          s3_emit;
  logic [SLOTS-1:0]              s3_slot_on;
  logic [SLOTS-1:0][POS_W-1:0]   s3_slot_rotate;
  logic [SLOTS-1:0][LANE_W-1:0]  s3_slot_low;
  logic [SLOTS-1:0][LANE_W-1:0]  s3_slot_high;
  logic [SEGS-1:0]               s3_piece_on;
  logic [SEGS-1:0][LANE_W-1:0]   s3_piece_start;
  logic [SEGS-1:0][LANE_W-1:0]   s3_piece_end;
  logic [SEGS-1:0]               s3_piece_sop;
  logic [SEGS-1:0]               s3_piece_eop;
  logic [SEGS-1:0]               s3_piece_extend;
  logic [SEGS-1:0][DELTA_W-1:0]  s3_piece_delta;

  hrn_prefix_residue u_residue (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .rsp_gap_req     (rsp_gap_req),
    .drained         (drained),
    .s2_valid        (s2_valid),
    .s2_data         (s2_data),
    .s2_seg          (s2_seg),
    .s2_end_sum      (s2_end_sum),
    .s2_data_sum     (s2_data_sum),
    .s2_jump_end     (s2_jump_end),
    .s2_jump_data    (s2_jump_data),
    .front_stall     (front_stall),
    .residue_held    (residue_held),
    .gap_pending     (gap_pending),
    .s3_data         (s3_data),
    .s3_emit         (s3_emit),
    .s3_gap          (s3_gap),
    .s3_slot_on      (s3_slot_on),
    .s3_slot_rotate  (s3_slot_rotate),
    .s3_slot_low     (s3_slot_low),
    .s3_slot_high    (s3_slot_high),
    .s3_piece_on     (s3_piece_on),
    .s3_piece_start  (s3_piece_start),
    .s3_piece_end    (s3_piece_end),
    .s3_piece_sop    (s3_piece_sop),
    .s3_piece_eop    (s3_piece_eop),
    .s3_piece_extend (s3_piece_extend),
    .s3_piece_delta  (s3_piece_delta)
  );

  // S4 and S5: one byte shifter per slot
  logic [SLOTS-1:0][DATA_W-1:0] rotated;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    hrn_byte_shifter u_shifter (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .advance (advance),
      .word    (s3_data),
      .rotate  (s3_slot_rotate[s]),
      .rotated (rotated[s])
    );
  end

  // S6: merger
  hrn_merger u_merger (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .s3_emit         (s3_emit),
    .s3_gap          (s3_gap),
    .s3_slot_on      (s3_slot_on),
    .s3_slot_low     (s3_slot_low),
    .s3_slot_high    (s3_slot_high),
    .s3_piece_on     (s3_piece_on),
    .s3_piece_start  (s3_piece_start),
    .s3_piece_end    (s3_piece_end),
    .s3_piece_sop    (s3_piece_sop),
    .s3_piece_eop    (s3_piece_eop),
    .s3_piece_extend (s3_piece_extend),
    .s3_piece_delta  (s3_piece_delta),
    .rotated         (rotated),
    .out_valid       (out_valid),
    .out_gap         (gap_free),
    .pipe_busy       (pipe_busy),
    .out_data        (out_data),
    .out_seg_valid   (out_seg_valid),
    .out_seg_sop     (out_seg_sop),
    .out_seg_eop     (out_seg_eop),
    .out_seg_start   (out_seg_start),
    .out_seg_end     (out_seg_end),
    .out_seg_delta   (out_seg_delta)
  );

  // the cycles that may carry the response: a gap's free cycle, or the drained output behind a cut
  // packet while no word is closed for the gap
  assign out_gap = gap_free | (drained & ~gap_pending);

  // Stall cycles are counted at the port: egr_ready low, from a top register, while any stage held a
  // word or residue bytes in the same cycle. out_ready alone misses the cycle in which the egress
  // staging takes a bubble as egr_ready falls.
  logic busy_q;

  always_ff @(posedge clk) begin
    busy_q <= ~reset & (s1_valid | s2_valid | s3_emit | pipe_busy | out_valid | residue_held);
  end

  assign stall_cycle = egr_stall & busy_q;

endmodule
