module hrn_tile_reset_x_tb;

  localparam int SEGS = 4;
  localparam int RUN_EDGES = 32;

  logic clk = 1'b0;
  logic rst_n;

  logic                in_valid;
  logic                in_ready;
  logic [511:0]        in_data;
  logic [SEGS-1:0]     in_seg_valid;
  logic [SEGS-1:0]     in_seg_sop;
  logic [SEGS-1:0]     in_seg_eop;
  logic [SEGS*6-1:0]   in_seg_start;
  logic [SEGS*6-1:0]   in_seg_end;
  logic [SEGS*7-1:0]   in_seg_delta;
  logic                cfg_req_valid;
  logic [1:0]          cfg_req_slot;
  logic [127:0]        cfg_req_data;
  logic                in_cut;
  logic                out_valid;
  logic                out_gap;
  logic                out_ready;
  logic [511:0]        out_data;
  logic [SEGS-1:0]     out_seg_valid;
  logic [SEGS-1:0]     out_seg_sop;
  logic [SEGS-1:0]     out_seg_eop;
  logic [SEGS*6-1:0]   out_seg_start;
  logic [SEGS*6-1:0]   out_seg_end;
  logic [SEGS*7-1:0]   out_seg_delta;
  logic                cfg_rsp_valid;
  logic                cfg_rsp_last;
  logic [63:0]         cfg_rsp_data;
  logic                rsp_gap_req;
  logic                egr_stall;
  logic [3:0]          scan_out;

  hrn_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_seg_valid  (in_seg_valid),
    .in_seg_sop    (in_seg_sop),
    .in_seg_eop    (in_seg_eop),
    .in_seg_start  (in_seg_start),
    .in_seg_end    (in_seg_end),
    .in_seg_delta  (in_seg_delta),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_slot  (cfg_req_slot),
    .cfg_req_data  (cfg_req_data),
    .in_cut        (in_cut),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_seg_valid (out_seg_valid),
    .out_seg_sop   (out_seg_sop),
    .out_seg_eop   (out_seg_eop),
    .out_seg_start (out_seg_start),
    .out_seg_end   (out_seg_end),
    .out_seg_delta (out_seg_delta),
    .out_gap       (out_gap),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_last  (cfg_rsp_last),
    .cfg_rsp_data  (cfg_rsp_data),
    .rsp_gap_req   (rsp_gap_req),
    .egr_stall     (egr_stall),
    .scan_out      (scan_out)
  );

  // 640 ps core clock
  always #0.32 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // bits above width are masked to 0, which also clears any X in them
  task automatic expect_known(int edge_number, string name, logic [31:0] value, int width);
    logic [31:0] mask = 32'hffffffff >> (32 - width);
    checks++;
    if ($isunknown(value & mask)) begin
      errors++;
      if (errors <= 20) $error("edge %0d: %s is %b, not known", edge_number, name, value & mask);
    end
  endtask

  task automatic expect_value(int edge_number, string name, logic [31:0] value, int width, logic [31:0] wanted);
    logic [31:0] mask = 32'hffffffff >> (32 - width);
    checks++;
    if ((value & mask) !== (wanted & mask)) begin
      errors++;
      if (errors <= 20) $error("edge %0d: %s is %b, expected %b", edge_number, name, value & mask, wanted & mask);
    end
  endtask

  // edge 1 is the first to sample rst_n low (k), edge release the first to sample it high (j)
  int reset_edges;
  int release_edge;
  int scan_unknown;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 2;
    release_edge = reset_edges + 1;
    $display("tile: rst_n low for %0d edges, first sampled high at edge %0d", reset_edges, release_edge);

    rst_n = reset_edges == 0;
    in_valid = 1'b0;
    in_data = {64{8'h5a}};
    in_seg_valid = '0;
    in_seg_sop = '0;
    in_seg_eop = '0;
    in_seg_start = '0;
    in_seg_end = '0;
    in_seg_delta = '0;
    cfg_req_valid = 1'b0;
    cfg_req_slot = '0;
    cfg_req_data = '0;
    in_cut = 1'b0;
    out_ready = 1'b1;
    rsp_gap_req = 1'b0;
    egr_stall = 1'b0;

    for (int edge_number = 1; edge_number <= release_edge + RUN_EDGES; edge_number++) begin
      @(posedge clk);
      @(negedge clk);

      // the ready register samples rst_n itself; every other register takes its reset one edge later
      if (edge_number >= 1) begin
        expect_known(edge_number, "in_ready", in_ready, 1);
        expect_value(edge_number, "in_ready", in_ready, 1, edge_number >= release_edge);
      end
      if (edge_number >= 2) begin
        expect_known(edge_number, "out_valid", out_valid, 1);
        expect_known(edge_number, "out_gap", out_gap, 1);
        expect_known(edge_number, "out_seg_valid", out_seg_valid, SEGS);
        expect_known(edge_number, "out_seg_sop", out_seg_sop, SEGS);
        expect_known(edge_number, "out_seg_eop", out_seg_eop, SEGS);
        expect_known(edge_number, "cfg_rsp_valid", cfg_rsp_valid, 1);
        expect_known(edge_number, "cfg_rsp_last", cfg_rsp_last, 1);
        expect_value(edge_number, "out_valid", out_valid, 1, 0);
        expect_value(edge_number, "out_gap", out_gap, 1, 0);
        expect_value(edge_number, "cfg_rsp_valid", cfg_rsp_valid, 1, 0);
      end

      if (edge_number == reset_edges) rst_n = 1'b1;
    end

    scan_unknown = 0;
    for (int bit_index = 0; bit_index < 4; bit_index++) scan_unknown += $isunknown(scan_out[bit_index]);
    $display("scan_out (not judged in func mode): %0d of 4 bits unknown at edge %0d", scan_unknown,
             release_edge + RUN_EDGES);
    $display("checked %0d output samples over edges 1 to %0d, %0d wrong", checks, release_edge + RUN_EDGES, errors);
    if (errors == 0) $display("CHECK PASS");
    else $display("CHECK FAIL");
    $finish;
  end

endmodule
