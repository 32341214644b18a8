module hrn_top_reset_x_tb;

  localparam int PORTS = 8;
  localparam int SEGS = 4;
  localparam int RUN_EDGES = 32;

  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;

  logic [PORTS-1:0]        ing_valid;
  logic [PORTS-1:0]        ing_ready;
  logic [PORTS*512-1:0]    ing_data;
  logic [PORTS*SEGS-1:0]   ing_seg_valid;
  logic [PORTS*SEGS-1:0]   ing_seg_sop;
  logic [PORTS*SEGS-1:0]   ing_seg_eop;
  logic [PORTS*SEGS*6-1:0] ing_seg_start;
  logic [PORTS*SEGS*6-1:0] ing_seg_end;
  logic [PORTS*SEGS*7-1:0] ing_seg_delta;
  logic [PORTS-1:0]        egr_valid;
  logic [PORTS-1:0]        egr_ready;
  logic [PORTS*512-1:0]    egr_data;
  logic [PORTS*SEGS-1:0]   egr_seg_valid;
  logic [PORTS*SEGS-1:0]   egr_seg_sop;
  logic [PORTS*SEGS-1:0]   egr_seg_eop;
  logic [PORTS*SEGS*6-1:0] egr_seg_start;
  logic [PORTS*SEGS*6-1:0] egr_seg_end;
  logic [PORTS*SEGS*7-1:0] egr_seg_delta;
  logic [4*PORTS-1:0]      scan_out;

  hrn_top dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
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

  // 640 ps core clock, 5 ns test clock
  always #0.32 clk = ~clk;
  always #2.5 scan_clk = ~scan_clk;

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

  // edge n = 1 is the first to sample rst_n low, edge m the first to sample it high
  int reset_edges;
  int release_edge;
  int ready_after;
  int scan_unknown;

  initial begin
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 2;
    if (!$value$plusargs("ready_after=%d", ready_after)) ready_after = 4;
    release_edge = reset_edges + 1;
    $display("top: rst_n low for %0d edges, n = 1, m = %0d, ing_ready first high after edge m+%0d", reset_edges,
             release_edge, ready_after);

    rst_n = reset_edges == 0;
    ing_valid = '0;
    ing_data = {PORTS * 64{8'h5a}};
    ing_seg_valid = '0;
    ing_seg_sop = '0;
    ing_seg_eop = '0;
    ing_seg_start = '0;
    ing_seg_end = '0;
    ing_seg_delta = '0;
    egr_ready = '1;

    for (int edge_number = 1; edge_number <= release_edge + ready_after + RUN_EDGES; edge_number++) begin
      @(posedge clk);
      @(negedge clk);

      // port reset from edge n+2, every register reset by edge n+4
      if (edge_number >= 3) begin
        expect_known(edge_number, "ing_ready", ing_ready, PORTS);
        expect_value(edge_number, "ing_ready", ing_ready, PORTS, edge_number >= release_edge + ready_after ? '1 : '0);
        expect_known(edge_number, "egr_valid", egr_valid, PORTS);
        expect_value(edge_number, "egr_valid", egr_valid, PORTS, '0);
      end
      if (edge_number >= 5) begin
        expect_known(edge_number, "egr_seg_valid", egr_seg_valid, PORTS * SEGS);
        expect_known(edge_number, "egr_seg_sop", egr_seg_sop, PORTS * SEGS);
        expect_known(edge_number, "egr_seg_eop", egr_seg_eop, PORTS * SEGS);
      end

      if (edge_number == reset_edges) rst_n = 1'b1;
    end

    scan_unknown = 0;
    for (int bit_index = 0; bit_index < 4 * PORTS; bit_index++) scan_unknown += $isunknown(scan_out[bit_index]);
    $display("scan_out (not judged in func mode): %0d of %0d bits unknown at edge %0d", scan_unknown, 4 * PORTS,
             release_edge + ready_after + RUN_EDGES);
    $display("checked %0d output samples over edges 1 to %0d, %0d wrong", checks, release_edge + ready_after + RUN_EDGES, errors);
    if (errors == 0) $display("CHECK PASS");
    else $display("CHECK FAIL");
    $finish;
  end

endmodule
