module hrn_egress_stage
  import hrn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    out_valid,
  output logic                    out_ready,
  input  logic [DATA_W-1:0]       out_data,
  input  logic [SEGS-1:0]         out_seg_valid,
  input  logic [SEGS-1:0]         out_seg_sop,
  input  logic [SEGS-1:0]         out_seg_eop,
  input  logic [SEGS*POS_W-1:0]   out_seg_start,
  input  logic [SEGS*POS_W-1:0]   out_seg_end,
  input  logic [SEGS*DELTA_W-1:0] out_seg_delta,
  input  logic                    out_gap,

  input  logic                    rsp_valid,
  output logic                    rsp_take,
  input  logic [DATA_W-1:0]       rsp_data,
  input  logic [SEGS-1:0]         rsp_seg_valid,
  input  logic [SEGS-1:0]         rsp_seg_sop,
  input  logic [SEGS-1:0]         rsp_seg_eop,
  input  logic [SEGS*POS_W-1:0]   rsp_seg_start,
  input  logic [SEGS*POS_W-1:0]   rsp_seg_end,
  input  logic [SEGS*DELTA_W-1:0] rsp_seg_delta,
  output logic                    rsp_left,
  input  logic                    gap_wait,

  output logic                    egr_stall,

  output logic                    egr_valid,
  input  logic                    egr_ready,
  output logic [DATA_W-1:0]       egr_data,
  output logic [SEGS-1:0]         egr_seg_valid,
  output logic [SEGS-1:0]         egr_seg_sop,
  output logic [SEGS-1:0]         egr_seg_eop,
  output logic [SEGS*POS_W-1:0]   egr_seg_start,
  output logic [SEGS*POS_W-1:0]   egr_seg_end,
  output logic [SEGS*DELTA_W-1:0] egr_seg_delta
);

  localparam int WORD_W = DATA_W + 3 * SEGS + 2 * SEGS * POS_W + SEGS * DELTA_W;

  logic [WORD_W-1:0] tile_word;
  logic [WORD_W-1:0] response_word;
  logic [WORD_W-1:0] main_word;
  logic [WORD_W-1:0] skid_word;
  logic              main_response;
  logic              skid_response;
  logic              main_valid;
  logic              skid_valid;
  logic              ready_reg;
  logic              stream_open;
  logic              stream_open_next;
  logic              tile_take;
  logic              tile_word_valid;
  logic              arrival;
  logic              leave;
  logic              main_free;
  logic              main_valid_next;
  logic              skid_valid_next;
  logic              main_enable;
  logic              skid_enable;
  logic              main_clk;
  logic              skid_clk;

  // arrivals: the tile's word, or the response in a cycle that the tile leaves free
  assign out_ready = ready_reg;
  assign tile_take = out_valid & ready_reg;
  assign tile_word = {out_seg_delta, out_seg_end, out_seg_start, out_seg_eop, out_seg_sop, out_seg_valid, out_data};
  assign response_word = {rsp_seg_delta, rsp_seg_end, rsp_seg_start, rsp_seg_eop, rsp_seg_sop, rsp_seg_valid, rsp_data};

  // the tile's stream is open after a word whose last segment has no end of packet
  always_comb begin
    stream_open_next = stream_open;
    for (int k = 0; k < SEGS; k++) begin
      if (out_seg_valid[k]) begin
        stream_open_next = ~out_seg_eop[k];
      end
    end
  end

  // output register and skid entry
  assign egr_valid = main_valid & rst_n;
  assign leave = egr_valid & egr_ready;
  assign main_free = ~main_valid | leave;
  assign rsp_left = leave & main_response;

  // The response takes a free cycle as a tile word would, into the skid entry if the output register
  // is held. The tile marks the cycles that may carry it behind a cut packet and the free cycle of a
  // gap (out_gap); once the gap is requested the response takes only those, so that no word is
  // closed for a response that has left.
  // A response in the skid entry is only a flag: the responder's buffer holds its bytes until it has
  // left, since the extractor sends no request before that.
  assign rsp_take = rsp_valid & ~out_valid & ready_reg & (out_gap | (~gap_wait & ~stream_open));
  assign arrival = tile_take | rsp_take;

  assign main_valid_next = main_free ? (skid_valid | arrival) : 1'b1;
  assign skid_valid_next = ~main_free & (skid_valid | arrival);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
      stream_open <= 1'b0;
      skid_response <= 1'b0;
      egr_stall <= 1'b0;
    end else begin
      egr_stall <= ~egr_ready;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_reg <= ~skid_valid_next;
      if (arrival & ~main_free) begin
        skid_response <= rsp_take;
      end
      if (tile_take) begin
        stream_open <= stream_open_next;
      end else if (rsp_take) begin
        stream_open <= 1'b0;
      end
    end
  end

  assign main_enable = main_free | ~rst_n;
  assign skid_enable = tile_take | ~rst_n;

  hrn_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  hrn_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // the tile leaves reset one edge after the port, so its out_valid is unknown at the port's last
  // reset edge; the word register then takes the response word, whose markers are constant
  assign tile_word_valid = out_valid & rst_n;

  always_ff @(posedge main_clk) begin
    if (skid_valid && !skid_response) begin
      main_word <= skid_word;
    end else if (tile_word_valid && !skid_valid) begin
      main_word <= tile_word;
    end else begin
      main_word <= response_word;
    end
    main_response <= skid_valid ? skid_response : ~tile_word_valid;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= tile_word;
  end

  assign {egr_seg_delta, egr_seg_end, egr_seg_start, egr_seg_eop, egr_seg_sop, egr_seg_valid, egr_data} = main_word;

endmodule
