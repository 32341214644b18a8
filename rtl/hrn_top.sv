module hrn_top
  import hrn_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [4*PORTS-1:0]            scan_in,
  output logic [4*PORTS-1:0]            scan_out,

  input  logic [PORTS-1:0]              ing_valid,
  output logic [PORTS-1:0]              ing_ready,
  input  logic [PORTS*DATA_W-1:0]       ing_data,
  input  logic [PORTS*SEGS-1:0]         ing_seg_valid,
  input  logic [PORTS*SEGS-1:0]         ing_seg_sop,
  input  logic [PORTS*SEGS-1:0]         ing_seg_eop,
  input  logic [PORTS*SEGS*POS_W-1:0]   ing_seg_start,
  input  logic [PORTS*SEGS*POS_W-1:0]   ing_seg_end,
  input  logic [PORTS*SEGS*DELTA_W-1:0] ing_seg_delta,

  output logic [PORTS-1:0]              egr_valid,
  input  logic [PORTS-1:0]              egr_ready,
  output logic [PORTS*DATA_W-1:0]       egr_data,
  output logic [PORTS*SEGS-1:0]         egr_seg_valid,
  output logic [PORTS*SEGS-1:0]         egr_seg_sop,
  output logic [PORTS*SEGS-1:0]         egr_seg_eop,
  output logic [PORTS*SEGS*POS_W-1:0]   egr_seg_start,
  output logic [PORTS*SEGS*POS_W-1:0]   egr_seg_end,
  output logic [PORTS*SEGS*DELTA_W-1:0] egr_seg_delta
);

  logic core_clk;
  logic sync_rst_n;
  logic [PORTS-1:0] port_rst_n;

  // tile boundary, per port
  logic                    in_valid      [PORTS];
  logic                    in_ready      [PORTS];
  logic [DATA_W-1:0]       in_data       [PORTS];
  logic [SEGS-1:0]         in_seg_valid  [PORTS];
  logic [SEGS-1:0]         in_seg_sop    [PORTS];
  logic [SEGS-1:0]         in_seg_eop    [PORTS];
  logic [SEGS*POS_W-1:0]   in_seg_start  [PORTS];
  logic [SEGS*POS_W-1:0]   in_seg_end    [PORTS];
  logic [SEGS*DELTA_W-1:0] in_seg_delta  [PORTS];
  logic                    cfg_req_valid [PORTS];
  logic [1:0]              cfg_req_slot  [PORTS];
  logic [8*CFG_BYTES-1:0]  cfg_req_data  [PORTS];
  logic                    in_cut        [PORTS];
  logic                    out_valid     [PORTS];
  logic                    out_ready     [PORTS];
  logic [DATA_W-1:0]       out_data      [PORTS];
  logic [SEGS-1:0]         out_seg_valid [PORTS];
  logic [SEGS-1:0]         out_seg_sop   [PORTS];
  logic [SEGS-1:0]         out_seg_eop   [PORTS];
  logic [SEGS*POS_W-1:0]   out_seg_start [PORTS];
  logic [SEGS*POS_W-1:0]   out_seg_end   [PORTS];
  logic [SEGS*DELTA_W-1:0] out_seg_delta [PORTS];
  logic                    out_gap       [PORTS];
  logic                    egr_stall     [PORTS];
  logic                    cfg_rsp_valid [PORTS];
  logic                    cfg_rsp_last  [PORTS];
  logic [63:0]             cfg_rsp_data  [PORTS];
  logic                    rsp_gap_req   [PORTS];
  // tile scan outputs are joined to the top's chains when scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              tile_scan_out [PORTS];
  /* verilator lint_on UNUSEDSIGNAL */

  // clock and reset
  hrn_clock_mux u_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .muxed_clk (core_clk)
  );

  hrn_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    port_rst_n <= {PORTS{sync_rst_n}};
  end

  assign scan_out = '0;

  // staging, extractor and responder of each port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                    word_valid;
    logic [DATA_W-1:0]       word_data;
    logic [SEGS-1:0]         word_seg_valid;
    logic [SEGS-1:0]         word_seg_sop;
    logic [SEGS-1:0]         word_seg_eop;
    logic [SEGS*POS_W-1:0]   word_seg_start;
    logic [SEGS*POS_W-1:0]   word_seg_end;
    logic [SEGS*DELTA_W-1:0] word_seg_delta;
    logic                    word_done;
    logic                    rsp_valid;
    logic                    rsp_take;
    logic                    rsp_left;
    logic [DATA_W-1:0]       rsp_data;
    logic [SEGS-1:0]         rsp_seg_valid;
    logic [SEGS-1:0]         rsp_seg_sop;
    logic [SEGS-1:0]         rsp_seg_eop;
    logic [SEGS*POS_W-1:0]   rsp_seg_start;
    logic [SEGS*POS_W-1:0]   rsp_seg_end;
    logic [SEGS*DELTA_W-1:0] rsp_seg_delta;

    hrn_ingress_stage u_ingress (
      .clk            (core_clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .ing_valid      (ing_valid[p]),
      .ing_ready      (ing_ready[p]),
      .ing_data       (ing_data[p*DATA_W +: DATA_W]),
      .ing_seg_valid  (ing_seg_valid[p*SEGS +: SEGS]),
      .ing_seg_sop    (ing_seg_sop[p*SEGS +: SEGS]),
      .ing_seg_eop    (ing_seg_eop[p*SEGS +: SEGS]),
      .ing_seg_start  (ing_seg_start[p*SEGS*POS_W +: SEGS*POS_W]),
      .ing_seg_end    (ing_seg_end[p*SEGS*POS_W +: SEGS*POS_W]),
      .ing_seg_delta  (ing_seg_delta[p*SEGS*DELTA_W +: SEGS*DELTA_W]),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_seg_valid (word_seg_valid),
      .word_seg_sop   (word_seg_sop),
      .word_seg_eop   (word_seg_eop),
      .word_seg_start (word_seg_start),
      .word_seg_end   (word_seg_end),
      .word_seg_delta (word_seg_delta),
      .word_done      (word_done),
      .tile_ready     (in_ready[p])
    );

    hrn_cfg_extractor u_extractor (
      .clk            (core_clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_seg_valid (word_seg_valid),
      .word_seg_sop   (word_seg_sop),
      .word_seg_eop   (word_seg_eop),
      .word_seg_start (word_seg_start),
      .word_seg_end   (word_seg_end),
      .word_seg_delta (word_seg_delta),
      .word_done      (word_done),
      .in_valid       (in_valid[p]),
      .in_ready       (in_ready[p]),
      .in_data        (in_data[p]),
      .in_seg_valid   (in_seg_valid[p]),
      .in_seg_sop     (in_seg_sop[p]),
      .in_seg_eop     (in_seg_eop[p]),
      .in_seg_start   (in_seg_start[p]),
      .in_seg_end     (in_seg_end[p]),
      .in_seg_delta   (in_seg_delta[p]),
      .cfg_req_valid  (cfg_req_valid[p]),
      .cfg_req_slot   (cfg_req_slot[p]),
      .cfg_req_data   (cfg_req_data[p]),
      .rsp_done       (rsp_left),
      .held_cut       (in_cut[p])
    );

    hrn_cfg_responder u_responder (
      .clk            (core_clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .cfg_rsp_valid  (cfg_rsp_valid[p]),
      .cfg_rsp_last   (cfg_rsp_last[p]),
      .cfg_rsp_data   (cfg_rsp_data[p]),
      .rsp_gap_req    (rsp_gap_req[p]),
      .rsp_valid      (rsp_valid),
      .rsp_take       (rsp_take),
      .rsp_data       (rsp_data),
      .rsp_seg_valid  (rsp_seg_valid),
      .rsp_seg_sop    (rsp_seg_sop),
      .rsp_seg_eop    (rsp_seg_eop),
      .rsp_seg_start  (rsp_seg_start),
      .rsp_seg_end    (rsp_seg_end),
      .rsp_seg_delta  (rsp_seg_delta)
    );

    hrn_egress_stage u_egress (
      .clk            (core_clk),
      .rst_n          (port_rst_n[p]),
      .scan_en        (scan_en),
      .out_valid      (out_valid[p]),
      .out_ready      (out_ready[p]),
      .out_data       (out_data[p]),
      .out_seg_valid  (out_seg_valid[p]),
      .out_seg_sop    (out_seg_sop[p]),
      .out_seg_eop    (out_seg_eop[p]),
      .out_seg_start  (out_seg_start[p]),
      .out_seg_end    (out_seg_end[p]),
      .out_seg_delta  (out_seg_delta[p]),
      .out_gap        (out_gap[p]),
      .rsp_valid      (rsp_valid),
      .rsp_take       (rsp_take),
      .rsp_data       (rsp_data),
      .rsp_seg_valid  (rsp_seg_valid),
      .rsp_seg_sop    (rsp_seg_sop),
      .rsp_seg_eop    (rsp_seg_eop),
      .rsp_seg_start  (rsp_seg_start),
      .rsp_seg_end    (rsp_seg_end),
      .rsp_seg_delta  (rsp_seg_delta),
      .rsp_left       (rsp_left),
      .gap_wait       (rsp_gap_req[p]),
      .egr_stall      (egr_stall[p]),
      .egr_valid      (egr_valid[p]),
      .egr_ready      (egr_ready[p]),
      .egr_data       (egr_data[p*DATA_W +: DATA_W]),
      .egr_seg_valid  (egr_seg_valid[p*SEGS +: SEGS]),
      .egr_seg_sop    (egr_seg_sop[p*SEGS +: SEGS]),
      .egr_seg_eop    (egr_seg_eop[p*SEGS +: SEGS]),
      .egr_seg_start  (egr_seg_start[p*SEGS*POS_W +: SEGS*POS_W]),
      .egr_seg_end    (egr_seg_end[p*SEGS*POS_W +: SEGS*POS_W]),
      .egr_seg_delta  (egr_seg_delta[p*SEGS*DELTA_W +: SEGS*DELTA_W])
    );
  end

  // port tiles, west to east
  hrn_tile u_tile0 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*0 +: 4]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_data       (in_data[0]),
    .in_seg_valid  (in_seg_valid[0]),
    .in_seg_sop    (in_seg_sop[0]),
    .in_seg_eop    (in_seg_eop[0]),
    .in_seg_start  (in_seg_start[0]),
    .in_seg_end    (in_seg_end[0]),
    .in_seg_delta  (in_seg_delta[0]),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_slot  (cfg_req_slot[0]),
    .cfg_req_data  (cfg_req_data[0]),
    .in_cut        (in_cut[0]),
    .out_valid     (out_valid[0]),
    .out_ready     (out_ready[0]),
    .out_data      (out_data[0]),
    .out_seg_valid (out_seg_valid[0]),
    .out_seg_sop   (out_seg_sop[0]),
    .out_seg_eop   (out_seg_eop[0]),
    .out_seg_start (out_seg_start[0]),
    .out_seg_end   (out_seg_end[0]),
    .out_seg_delta (out_seg_delta[0]),
    .out_gap       (out_gap[0]),
    .egr_stall     (egr_stall[0]),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .cfg_rsp_last  (cfg_rsp_last[0]),
    .cfg_rsp_data  (cfg_rsp_data[0]),
    .rsp_gap_req   (rsp_gap_req[0]),
    .scan_out      (tile_scan_out[0])
  );

  hrn_tile u_tile1 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*1 +: 4]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_data       (in_data[1]),
    .in_seg_valid  (in_seg_valid[1]),
    .in_seg_sop    (in_seg_sop[1]),
    .in_seg_eop    (in_seg_eop[1]),
    .in_seg_start  (in_seg_start[1]),
    .in_seg_end    (in_seg_end[1]),
    .in_seg_delta  (in_seg_delta[1]),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_slot  (cfg_req_slot[1]),
    .cfg_req_data  (cfg_req_data[1]),
    .in_cut        (in_cut[1]),
    .out_valid     (out_valid[1]),
    .out_ready     (out_ready[1]),
    .out_data      (out_data[1]),
    .out_seg_valid (out_seg_valid[1]),
    .out_seg_sop   (out_seg_sop[1]),
    .out_seg_eop   (out_seg_eop[1]),
    .out_seg_start (out_seg_start[1]),
    .out_seg_end   (out_seg_end[1]),
    .out_seg_delta (out_seg_delta[1]),
    .out_gap       (out_gap[1]),
    .egr_stall     (egr_stall[1]),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .cfg_rsp_last  (cfg_rsp_last[1]),
    .cfg_rsp_data  (cfg_rsp_data[1]),
    .rsp_gap_req   (rsp_gap_req[1]),
    .scan_out      (tile_scan_out[1])
  );

  hrn_tile u_tile2 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*2 +: 4]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_data       (in_data[2]),
    .in_seg_valid  (in_seg_valid[2]),
    .in_seg_sop    (in_seg_sop[2]),
    .in_seg_eop    (in_seg_eop[2]),
    .in_seg_start  (in_seg_start[2]),
    .in_seg_end    (in_seg_end[2]),
    .in_seg_delta  (in_seg_delta[2]),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_slot  (cfg_req_slot[2]),
    .cfg_req_data  (cfg_req_data[2]),
    .in_cut        (in_cut[2]),
    .out_valid     (out_valid[2]),
    .out_ready     (out_ready[2]),
    .out_data      (out_data[2]),
    .out_seg_valid (out_seg_valid[2]),
    .out_seg_sop   (out_seg_sop[2]),
    .out_seg_eop   (out_seg_eop[2]),
    .out_seg_start (out_seg_start[2]),
    .out_seg_end   (out_seg_end[2]),
    .out_seg_delta (out_seg_delta[2]),
    .out_gap       (out_gap[2]),
    .egr_stall     (egr_stall[2]),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .cfg_rsp_last  (cfg_rsp_last[2]),
    .cfg_rsp_data  (cfg_rsp_data[2]),
    .rsp_gap_req   (rsp_gap_req[2]),
    .scan_out      (tile_scan_out[2])
  );

  hrn_tile u_tile3 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*3 +: 4]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_data       (in_data[3]),
    .in_seg_valid  (in_seg_valid[3]),
    .in_seg_sop    (in_seg_sop[3]),
    .in_seg_eop    (in_seg_eop[3]),
    .in_seg_start  (in_seg_start[3]),
    .in_seg_end    (in_seg_end[3]),
    .in_seg_delta  (in_seg_delta[3]),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_slot  (cfg_req_slot[3]),
    .cfg_req_data  (cfg_req_data[3]),
    .in_cut        (in_cut[3]),
    .out_valid     (out_valid[3]),
    .out_ready     (out_ready[3]),
    .out_data      (out_data[3]),
    .out_seg_valid (out_seg_valid[3]),
    .out_seg_sop   (out_seg_sop[3]),
    .out_seg_eop   (out_seg_eop[3]),
    .out_seg_start (out_seg_start[3]),
    .out_seg_end   (out_seg_end[3]),
    .out_seg_delta (out_seg_delta[3]),
    .out_gap       (out_gap[3]),
    .egr_stall     (egr_stall[3]),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .cfg_rsp_last  (cfg_rsp_last[3]),
    .cfg_rsp_data  (cfg_rsp_data[3]),
    .rsp_gap_req   (rsp_gap_req[3]),
    .scan_out      (tile_scan_out[3])
  );

  hrn_tile u_tile4 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*4 +: 4]),
    .in_valid      (in_valid[4]),
    .in_ready      (in_ready[4]),
    .in_data       (in_data[4]),
    .in_seg_valid  (in_seg_valid[4]),
    .in_seg_sop    (in_seg_sop[4]),
    .in_seg_eop    (in_seg_eop[4]),
    .in_seg_start  (in_seg_start[4]),
    .in_seg_end    (in_seg_end[4]),
    .in_seg_delta  (in_seg_delta[4]),
    .cfg_req_valid (cfg_req_valid[4]),
    .cfg_req_slot  (cfg_req_slot[4]),
    .cfg_req_data  (cfg_req_data[4]),
    .in_cut        (in_cut[4]),
    .out_valid     (out_valid[4]),
    .out_ready     (out_ready[4]),
    .out_data      (out_data[4]),
    .out_seg_valid (out_seg_valid[4]),
    .out_seg_sop   (out_seg_sop[4]),
    .out_seg_eop   (out_seg_eop[4]),
    .out_seg_start (out_seg_start[4]),
    .out_seg_end   (out_seg_end[4]),
    .out_seg_delta (out_seg_delta[4]),
    .out_gap       (out_gap[4]),
    .egr_stall     (egr_stall[4]),
    .cfg_rsp_valid (cfg_rsp_valid[4]),
    .cfg_rsp_last  (cfg_rsp_last[4]),
    .cfg_rsp_data  (cfg_rsp_data[4]),
    .rsp_gap_req   (rsp_gap_req[4]),
    .scan_out      (tile_scan_out[4])
  );

  hrn_tile u_tile5 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*5 +: 4]),
    .in_valid      (in_valid[5]),
    .in_ready      (in_ready[5]),
    .in_data       (in_data[5]),
    .in_seg_valid  (in_seg_valid[5]),
    .in_seg_sop    (in_seg_sop[5]),
    .in_seg_eop    (in_seg_eop[5]),
    .in_seg_start  (in_seg_start[5]),
    .in_seg_end    (in_seg_end[5]),
    .in_seg_delta  (in_seg_delta[5]),
    .cfg_req_valid (cfg_req_valid[5]),
    .cfg_req_slot  (cfg_req_slot[5]),
    .cfg_req_data  (cfg_req_data[5]),
    .in_cut        (in_cut[5]),
    .out_valid     (out_valid[5]),
    .out_ready     (out_ready[5]),
    .out_data      (out_data[5]),
    .out_seg_valid (out_seg_valid[5]),
    .out_seg_sop   (out_seg_sop[5]),
    .out_seg_eop   (out_seg_eop[5]),
    .out_seg_start (out_seg_start[5]),
    .out_seg_end   (out_seg_end[5]),
    .out_seg_delta (out_seg_delta[5]),
    .out_gap       (out_gap[5]),
    .egr_stall     (egr_stall[5]),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .cfg_rsp_last  (cfg_rsp_last[5]),
    .cfg_rsp_data  (cfg_rsp_data[5]),
    .rsp_gap_req   (rsp_gap_req[5]),
    .scan_out      (tile_scan_out[5])
  );

  hrn_tile u_tile6 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*6 +: 4]),
    .in_valid      (in_valid[6]),
    .in_ready      (in_ready[6]),
    .in_data       (in_data[6]),
    .in_seg_valid  (in_seg_valid[6]),
    .in_seg_sop    (in_seg_sop[6]),
    .in_seg_eop    (in_seg_eop[6]),
    .in_seg_start  (in_seg_start[6]),
    .in_seg_end    (in_seg_end[6]),
    .in_seg_delta  (in_seg_delta[6]),
    .cfg_req_valid (cfg_req_valid[6]),
    .cfg_req_slot  (cfg_req_slot[6]),
    .cfg_req_data  (cfg_req_data[6]),
    .in_cut        (in_cut[6]),
    .out_valid     (out_valid[6]),
    .out_ready     (out_ready[6]),
    .out_data      (out_data[6]),
    .out_seg_valid (out_seg_valid[6]),
    .out_seg_sop   (out_seg_sop[6]),
    .out_seg_eop   (out_seg_eop[6]),
    .out_seg_start (out_seg_start[6]),
    .out_seg_end   (out_seg_end[6]),
    .out_seg_delta (out_seg_delta[6]),
    .out_gap       (out_gap[6]),
    .egr_stall     (egr_stall[6]),
    .cfg_rsp_valid (cfg_rsp_valid[6]),
    .cfg_rsp_last  (cfg_rsp_last[6]),
    .cfg_rsp_data  (cfg_rsp_data[6]),
    .rsp_gap_req   (rsp_gap_req[6]),
    .scan_out      (tile_scan_out[6])
  );

  hrn_tile u_tile7 (
    .clk           (core_clk),
    .rst_n         (port_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*7 +: 4]),
    .in_valid      (in_valid[7]),
    .in_ready      (in_ready[7]),
    .in_data       (in_data[7]),
    .in_seg_valid  (in_seg_valid[7]),
    .in_seg_sop    (in_seg_sop[7]),
    .in_seg_eop    (in_seg_eop[7]),
    .in_seg_start  (in_seg_start[7]),
    .in_seg_end    (in_seg_end[7]),
    .in_seg_delta  (in_seg_delta[7]),
    .cfg_req_valid (cfg_req_valid[7]),
    .cfg_req_slot  (cfg_req_slot[7]),
    .cfg_req_data  (cfg_req_data[7]),
    .in_cut        (in_cut[7]),
    .out_valid     (out_valid[7]),
    .out_ready     (out_ready[7]),
    .out_data      (out_data[7]),
    .out_seg_valid (out_seg_valid[7]),
    .out_seg_sop   (out_seg_sop[7]),
    .out_seg_eop   (out_seg_eop[7]),
    .out_seg_start (out_seg_start[7]),
    .out_seg_end   (out_seg_end[7]),
    .out_seg_delta (out_seg_delta[7]),
    .out_gap       (out_gap[7]),
    .egr_stall     (egr_stall[7]),
    .cfg_rsp_valid (cfg_rsp_valid[7]),
    .cfg_rsp_last  (cfg_rsp_last[7]),
    .cfg_rsp_data  (cfg_rsp_data[7]),
    .rsp_gap_req   (rsp_gap_req[7]),
    .scan_out      (tile_scan_out[7])
  );

endmodule
