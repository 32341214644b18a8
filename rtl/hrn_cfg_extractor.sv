module hrn_cfg_extractor
  import hrn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    word_valid,
  input  logic [DATA_W-1:0]       word_data,
  input  logic [SEGS-1:0]         word_seg_valid,
  input  logic [SEGS-1:0]         word_seg_sop,
  input  logic [SEGS-1:0]         word_seg_eop,
  input  logic [SEGS*POS_W-1:0]   word_seg_start,
  input  logic [SEGS*POS_W-1:0]   word_seg_end,
  input  logic [SEGS*DELTA_W-1:0] word_seg_delta,
  output logic                    word_done,

  output logic                    in_valid,
  input  logic                    in_ready,
  output logic [DATA_W-1:0]       in_data,
  output logic [SEGS-1:0]         in_seg_valid,
  output logic [SEGS-1:0]         in_seg_sop,
  output logic [SEGS-1:0]         in_seg_eop,
  output logic [SEGS*POS_W-1:0]   in_seg_start,
  output logic [SEGS*POS_W-1:0]   in_seg_end,
  output logic [SEGS*DELTA_W-1:0] in_seg_delta,
  output logic                    cfg_req_valid,
  output logic [1:0]              cfg_req_slot,
  output logic [8*CFG_BYTES-1:0]  cfg_req_data,

  input  logic                    rsp_done,
  output logic                    held_cut
);

  localparam int SEEN_W = 5;
  localparam logic [SEEN_W-1:0] SEEN_LONG = SEEN_W'(CFG_BYTES + 1);

  // stream state between passes
  logic              data_open;
  logic              cfg_open;
  logic [SEEN_W-1:0] cfg_seen;
  logic              outstanding;
  logic [1:0]        first_seg;
  logic              tile_open;
  logic              tile_open_next;

  // segment walk
  logic [SEGS-1:0]   cfg_code;
  logic [SEGS-1:0]   live;
  logic [SEGS-1:0]   data_ok;
  logic [SEGS-1:0]   data_seg;
  logic [SEGS-1:0]   piece;
  logic [SEGS:0]     data_before;
  logic [SEGS:0]     cfg_before;
  logic [SEGS:0]     pass_end;
  logic [SEGS-1:0]   in_pass;
  logic [SEGS-1:0]   sent;
  logic [SEGS-1:0]   piece_sel;
  logic [2:0]        rank [SEGS];
  logic [SEGS-1:0]   first_piece;
  logic [SEGS-1:0]   piece_take;
  logic [SEGS-1:0]   first_held;
  logic              stopped;
  logic              blocked;
  logic              clean;
  logic              prepare;
  logic              pass_go;
  logic              data_after;
  logic              cfg_after;
  logic [1:0]        first_next;
  logic [1:0]        slot_next;
  logic [LEN_W-1:0]  total_sel;
  logic [SEEN_W-1:0] seen_next;
  logic              piece_eop;

  // compacted markers of the pass
  logic [SEGS-1:0]         sent_valid;
  logic [SEGS-1:0]         sent_sop;
  logic [SEGS-1:0]         sent_eop;
  logic [SEGS*POS_W-1:0]   sent_start;
  logic [SEGS*POS_W-1:0]   sent_end;
  logic [SEGS*DELTA_W-1:0] sent_delta;

  // prepared pass, sent from registers
  logic                    prepared;
  logic                    pass_request;
  logic [1:0]              pass_slot;
  logic                    pass_last;
  logic                    pass_data_open;
  logic                    pass_cfg_open;
  logic [1:0]              pass_first;
  logic [SEGS-1:0]         pass_piece;
  logic [POS_W-1:0]        pass_rotate;
  logic [SEEN_W-1:0]       pass_base;
  logic [SEEN_W-1:0]       pass_seen;
  logic                    capture;
  logic [SEGS-1:0]         pass_valid;
  logic [SEGS-1:0]         pass_sop;
  logic [SEGS-1:0]         pass_eop;
  logic [SEGS*POS_W-1:0]   pass_start;
  logic [SEGS*POS_W-1:0]   pass_end_pos;
  logic [SEGS*DELTA_W-1:0] pass_delta;
  logic                    pass_enable;
  logic                    pass_clk;

  // configuration bytes
  logic [SEEN_W-1:0]      piece_base;
  logic [POS_W-1:0]       rotate_by;
  logic [2*DATA_W-1:0]    doubled;
  logic [8*CFG_BYTES-1:0] rotated;
  logic [CFG_BYTES-1:0]   byte_enable;
  logic [CFG_BYTES-1:0]   byte_clk;

  for (genvar k = 0; k < SEGS; k++) begin : g_code
    assign cfg_code[k] = word_seg_delta[k*DELTA_W +: DELTA_W] == DELTA_CFG;
  end

  always_comb begin
    logic run;
    logic data_state;
    logic cfg_state;
    logic seen_piece;
    logic [2:0] count;
    logic sop;
    logic eop;
    logic code;

    run = 1'b1;
    seen_piece = 1'b0;
    stopped = 1'b0;
    count = 3'd0;
    data_state = data_open;
    cfg_state = cfg_open;

    for (int k = 0; k < SEGS; k++) begin
      sop = word_seg_sop[k];
      eop = word_seg_eop[k];
      code = cfg_code[k];

      // a run of ones from bit 0, from the pass's first segment on
      run = run & word_seg_valid[k];
      live[k] = run & (k >= int'(first_seg));

      // in a word that needs no change every segment is data, so the one ahead decides
      if (k == 0) begin
        data_ok[k] = sop ? ~code : data_open;
      end else begin
        data_ok[k] = sop ? ~code : ~word_seg_eop[k-1];
      end

      // classify against the packet open ahead of the segment
      data_before[k] = data_state;
      cfg_before[k] = cfg_state;
      data_seg[k] = live[k] & (sop ? ~code : data_state);
      piece[k] = live[k] & (sop ? code : cfg_state);
      data_state = live[k] ? data_seg[k] & ~eop : data_state;
      cfg_state = live[k] ? piece[k] & ~eop : cfg_state;

      // a pass takes at most one configuration piece, and no new packet while a request is out
      pass_end[k] = piece[k] & (seen_piece | (sop & outstanding)) & ~stopped;
      stopped = stopped | pass_end[k];
      seen_piece = seen_piece | piece[k];
      in_pass[k] = live[k] & ~stopped;

      sent[k] = data_seg[k] & in_pass[k];
      piece_sel[k] = piece[k] & in_pass[k];
      rank[k] = count;
      count = count + {2'b00, sent[k]};
    end
    data_before[SEGS] = data_state;
    cfg_before[SEGS] = cfg_state;
    pass_end[SEGS] = ~stopped;
  end

  // a word is clean when it is the first pass, its seg_valid is a run and every segment is data
  always_comb begin
    logic all_data;

    all_data = 1'b1;
    for (int k = 0; k < SEGS; k++) begin
      all_data = all_data & (~word_seg_valid[k] | data_ok[k]);
    end
    clean = (first_seg == 2'd0) & all_data & (word_seg_valid[3:1] == (word_seg_valid[2:0] & word_seg_valid[3:1]));
  end

  assign blocked = |first_held;
  assign prepare = word_valid & ~clean & ~prepared & ~blocked;

  // The tile's input stream has a data packet without its end. When the ingress has no data packet
  // open, or holds a configuration start, that packet was cut and its end never comes (held_cut).
  always_comb begin
    tile_open_next = tile_open;
    for (int k = 0; k < SEGS; k++) begin
      if (in_seg_valid[k]) begin
        tile_open_next = ~in_seg_eop[k];
      end
    end
  end

  // markers of the sent segments, compacted into slots 0 upward
  always_comb begin
    sent_valid = '0;
    sent_sop = '0;
    sent_eop = '0;
    sent_start = '0;
    sent_end = '0;
    sent_delta = '0;
    for (int slot = 0; slot < SEGS; slot++) begin
      for (int k = slot; k < SEGS; k++) begin
        if (sent[k] && rank[k] == 3'(slot)) begin
          sent_valid[slot] = 1'b1;
          sent_sop[slot] = word_seg_sop[k];
          sent_eop[slot] = word_seg_eop[k];
          sent_start[slot*POS_W +: POS_W] = word_seg_start[k*POS_W +: POS_W];
          sent_end[slot*POS_W +: POS_W] = word_seg_end[k*POS_W +: POS_W];
          sent_delta[slot*DELTA_W +: DELTA_W] = word_seg_delta[k*DELTA_W +: DELTA_W];
        end
      end
    end
  end

  // state after the pass
  always_comb begin
    data_after = 1'b0;
    cfg_after = 1'b0;
    for (int k = 0; k <= SEGS; k++) begin
      data_after = data_after | (pass_end[k] & data_before[k]);
      cfg_after = cfg_after | (pass_end[k] & cfg_before[k]);
    end
    slot_next = '0;
    for (int k = 0; k < SEGS; k++) begin
      slot_next = slot_next | (piece_sel[k] ? rank[k][1:0] : '0);
    end
  end

  // the pass's configuration piece, found apart from the walk so that the rotation starts early;
  // only the pass's first segment can continue a packet, so any later piece starts one
  always_comb begin
    logic found;
    logic [POS_W-1:0] start;
    logic at_first;

    found = 1'b0;
    rotate_by = '0;
    piece_base = '0;
    for (int k = 0; k < SEGS; k++) begin
      start = word_seg_start[k*POS_W +: POS_W];
      at_first = k == int'(first_seg);
      if (at_first) begin
        first_piece[k] = live[k] & (word_seg_sop[k] ? cfg_code[k] : cfg_open) & ~found;
      end else begin
        first_piece[k] = live[k] & word_seg_sop[k] & cfg_code[k] & ~found;
      end
      found = found | first_piece[k];

      // the walk ends the pass ahead of the piece when it starts a packet while a request is out
      piece_take[k] = first_piece[k] & ~(word_seg_sop[k] & outstanding);
      first_held[k] = first_piece[k] & at_first & word_seg_sop[k] & outstanding;
      if (first_piece[k] && !word_seg_sop[k]) begin
        rotate_by = start - POS_W'(cfg_seen);
        piece_base = cfg_seen;
      end else if (first_piece[k]) begin
        rotate_by = start;
      end
    end
  end

  assign first_next = {pass_end[2] | pass_end[3], pass_end[1] | pass_end[3]};

  // length of the captured piece, from the registered choice
  always_comb begin
    logic [LEN_W-1:0] seg_len;

    total_sel = '0;
    piece_eop = 1'b0;
    for (int k = 0; k < SEGS; k++) begin
      seg_len = {1'b0, word_seg_end[k*POS_W +: POS_W]} - {1'b0, word_seg_start[k*POS_W +: POS_W]} + LEN_W'(1);
      total_sel = total_sel | (pass_piece[k] ? {2'b00, pass_base} + seg_len : '0);
      piece_eop = piece_eop | (pass_piece[k] & word_seg_eop[k]);
    end
  end

  assign seen_next = (total_sel > LEN_W'(CFG_BYTES)) ? SEEN_LONG : total_sel[SEEN_W-1:0];

  // a clean word goes out from the word register; any other pass waits one cycle and goes out from here
  assign pass_enable = prepare | ~rst_n;

  hrn_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_slot <= slot_next;
    pass_last <= ~stopped;
    pass_data_open <= data_after;
    pass_cfg_open <= cfg_after;
    pass_first <= first_next;
    pass_piece <= piece_take;
    pass_rotate <= rotate_by;
    pass_base <= piece_base;
    pass_valid <= sent_valid;
    pass_sop <= sent_sop;
    pass_eop <= sent_eop;
    pass_start <= sent_start;
    pass_end_pos <= sent_end;
    pass_delta <= sent_delta;
  end

  assign in_valid = word_valid & (clean | (prepared & ~capture));
  assign in_data = word_data;
  assign in_seg_valid = prepared ? pass_valid : word_seg_valid;
  assign in_seg_sop = prepared ? pass_sop : word_seg_sop;
  assign in_seg_eop = prepared ? pass_eop : word_seg_eop;
  assign in_seg_start = prepared ? pass_start : word_seg_start;
  assign in_seg_end = prepared ? pass_end_pos : word_seg_end;
  assign in_seg_delta = prepared ? pass_delta : word_seg_delta;
  assign cfg_req_valid = pass_request;
  assign cfg_req_slot = pass_slot;

  assign pass_go = in_valid & in_ready;
  assign word_done = pass_go & (~prepared | pass_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_open <= 1'b0;
      cfg_open <= 1'b0;
      first_seg <= 2'd0;
      outstanding <= 1'b0;
      prepared <= 1'b0;
      capture <= 1'b0;
      pass_request <= 1'b0;
      held_cut <= 1'b0;
      tile_open <= 1'b0;
    end else begin
      if (pass_go) begin
        tile_open <= tile_open_next;
        data_open <= prepared ? pass_data_open : data_after;
        cfg_open <= prepared ? pass_cfg_open : cfg_after;
        first_seg <= prepared ? pass_first : 2'd0;
      end
      outstanding <= (outstanding & ~rsp_done) | (pass_go & pass_request);
      prepared <= ~pass_go & (prepared | prepare);
      capture <= prepare & |piece_take;
      held_cut <= tile_open & (~data_open | (word_valid & blocked));
      if (prepare) begin
        pass_request <= 1'b0;
      end else if (capture) begin
        pass_request <= piece_eop & (total_sel == LEN_W'(CFG_BYTES));
      end else if (pass_go) begin
        pass_request <= 1'b0;
      end
    end
  end

  // byte count of the open configuration packet, read only behind its start, so it needs no reset
  always_ff @(posedge clk) begin
    if (capture) begin
      pass_seen <= seen_next;
    end
    if (pass_go && prepared && |pass_piece) begin
      cfg_seen <= pass_seen;
    end
  end

  // configuration buffer, written in the cycle after the pass is prepared, at the byte count seen so far
  assign doubled = {word_data, word_data};
  assign rotated = doubled[8*pass_rotate +: 8*CFG_BYTES];

  for (genvar j = 0; j < CFG_BYTES; j++) begin : g_cfg_byte
    logic [7:0] cfg_byte;

    // bytes past the piece are written too; a later piece or a failed length check covers them
    assign byte_enable[j] = (capture & (pass_base <= SEEN_W'(j))) | ~rst_n;

    hrn_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (byte_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk[j])
    );

    always_ff @(posedge byte_clk[j]) begin
      cfg_byte <= rotated[8*j +: 8];
    end

    assign cfg_req_data[8*j +: 8] = cfg_byte;
  end

endmodule
