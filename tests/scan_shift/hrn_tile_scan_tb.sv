module hrn_tile_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // shift mode: the clock pin carries the shift clock, every other input is held
  logic clk;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  logic cfg_req_valid = 1'b0;
  logic [127:0] cfg_req_data = '0;
  logic [1:0] cfg_req_slot = '0;
  logic rsp_gap_req = 1'b0;
  logic egr_stall = 1'b0;
  logic in_cut = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [27:0] in_seg_delta = '0;
  logic [23:0] in_seg_end = '0;
  logic [3:0] in_seg_eop = '0;
  logic [3:0] in_seg_sop = '0;
  logic [23:0] in_seg_start = '0;
  logic [3:0] in_seg_valid = '0;
  logic out_ready = 1'b0;

  wire cfg_rsp_last;
  wire cfg_rsp_valid;
  wire [63:0] cfg_rsp_data;
  wire in_ready;
  wire out_valid;
  wire out_gap;
  wire [511:0] out_data;
  wire [27:0] out_seg_delta;
  wire [23:0] out_seg_end;
  wire [3:0] out_seg_eop;
  wire [3:0] out_seg_sop;
  wire [23:0] out_seg_start;
  wire [3:0] out_seg_valid;

  hrn_tile dut (.*);

  hrn_scan_shift_check check (
    .clock    (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
