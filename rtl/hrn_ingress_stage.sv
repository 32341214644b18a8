module hrn_ingress_stage
  import hrn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ing_valid,
  output logic                    ing_ready,
  input  logic [DATA_W-1:0]       ing_data,
  input  logic [SEGS-1:0]         ing_seg_valid,
  input  logic [SEGS-1:0]         ing_seg_sop,
  input  logic [SEGS-1:0]         ing_seg_eop,
  input  logic [SEGS*POS_W-1:0]   ing_seg_start,
  input  logic [SEGS*POS_W-1:0]   ing_seg_end,
  input  logic [SEGS*DELTA_W-1:0] ing_seg_delta,

  output logic                    word_valid,
  output logic [DATA_W-1:0]       word_data,
  output logic [SEGS-1:0]         word_seg_valid,
  output logic [SEGS-1:0]         word_seg_sop,
  output logic [SEGS-1:0]         word_seg_eop,
  output logic [SEGS*POS_W-1:0]   word_seg_start,
  output logic [SEGS*POS_W-1:0]   word_seg_end,
  output logic [SEGS*DELTA_W-1:0] word_seg_delta,
  input  logic                    word_done,
  input  logic                    tile_ready
);

  localparam int WORD_W = DATA_W + 3 * SEGS + 2 * SEGS * POS_W + SEGS * DELTA_W;

  logic [WORD_W-1:0] port_word;
  logic [WORD_W-1:0] main_word;
  logic [WORD_W-1:0] skid_word;
  logic              main_valid;
  logic              skid_valid;
  logic              ready_reg;
  logic              accept;
  logic              main_free;
  logic              main_valid_next;
  logic              skid_valid_next;
  logic              main_enable;
  logic              skid_enable;
  logic              main_clk;
  logic              skid_clk;

  // handshake; ing_ready also falls after any cycle in which the word register holds or the tile's
  // in_ready is low, even with the skid entry free, so that a wait in the tile or the extractor is
  // always seen as backpressure
  assign ing_ready = ready_reg & rst_n;
  assign accept = ing_valid & ing_ready;
  assign main_free = ~main_valid | word_done;

  assign main_valid_next = main_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_reg <= ~skid_valid_next & main_free & tile_ready;
    end
  end

  // word register and skid entry
  assign port_word = {ing_seg_delta, ing_seg_end, ing_seg_start, ing_seg_eop, ing_seg_sop, ing_seg_valid, ing_data};
  assign main_enable = main_free | ~rst_n;
  assign skid_enable = accept | ~rst_n;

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

  always_ff @(posedge main_clk) begin
    main_word <= skid_valid ? skid_word : port_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= port_word;
  end

  assign word_valid = main_valid;
  assign {word_seg_delta, word_seg_end, word_seg_start, word_seg_eop, word_seg_sop, word_seg_valid, word_data} = main_word;

endmodule
