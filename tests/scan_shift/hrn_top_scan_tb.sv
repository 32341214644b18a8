module hrn_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = 8;

  // shift mode: scan_clk through the clock mux, the functional clock and every other input held
  logic clk = 1'b0;
  logic scan_clk;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [4*P-1:0] scan_in;
  wire [4*P-1:0] scan_out;

  logic [P-1:0] ing_valid = '0;
  logic [512*P-1:0] ing_data = '0;
  logic [4*P-1:0] ing_seg_valid = '0;
  logic [4*P-1:0] ing_seg_sop = '0;
  logic [4*P-1:0] ing_seg_eop = '0;
  logic [24*P-1:0] ing_seg_start = '0;
  logic [24*P-1:0] ing_seg_end = '0;
  logic [28*P-1:0] ing_seg_delta = '0;
  logic [P-1:0] egr_ready = '0;

  wire [P-1:0] ing_ready;
  wire [P-1:0] egr_valid;
  wire [512*P-1:0] egr_data;
  wire [4*P-1:0] egr_seg_valid;
  wire [4*P-1:0] egr_seg_sop;
  wire [4*P-1:0] egr_seg_eop;
  wire [24*P-1:0] egr_seg_start;
  wire [24*P-1:0] egr_seg_end;
  wire [28*P-1:0] egr_seg_delta;

  hrn_top dut (.*);

  hrn_scan_shift_check check (
    .clock    (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
