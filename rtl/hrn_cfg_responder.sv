module hrn_cfg_responder
  import hrn_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    cfg_rsp_valid,
  input  logic                    cfg_rsp_last,
  input  logic [63:0]             cfg_rsp_data,
  output logic                    rsp_gap_req,

  output logic                    rsp_valid,
  input  logic                    rsp_take,
  output logic [DATA_W-1:0]       rsp_data,
  output logic [SEGS-1:0]         rsp_seg_valid,
  output logic [SEGS-1:0]         rsp_seg_sop,
  output logic [SEGS-1:0]         rsp_seg_eop,
  output logic [SEGS*POS_W-1:0]   rsp_seg_start,
  output logic [SEGS*POS_W-1:0]   rsp_seg_end,
  output logic [SEGS*DELTA_W-1:0] rsp_seg_delta
);

  localparam int BEAT_W = $clog2(RSP_BEATS);
  localparam int WAIT_W = $clog2(RSP_WAIT);

  logic [BEAT_W-1:0] beat;
  logic              full;
  logic [WAIT_W-1:0] wait_count;
  logic              gap_request;
  logic [RSP_BEATS-1:0] beat_enable;
  logic [RSP_BEATS-1:0] beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      full <= 1'b0;
      wait_count <= '0;
      gap_request <= 1'b0;
    end else begin
      if (cfg_rsp_valid) begin
        beat <= beat + BEAT_W'(1);
      end
      if (rsp_take) begin
        full <= 1'b0;
        wait_count <= '0;
        gap_request <= 1'b0;
      end else if (full) begin
        full <= 1'b1;
        wait_count <= wait_count + WAIT_W'(1);
        gap_request <= gap_request | (&wait_count);
      end else begin
        full <= cfg_rsp_valid & cfg_rsp_last;
      end
    end
  end

  // response buffer, one beat a clock gate
  for (genvar b = 0; b < RSP_BEATS; b++) begin : g_beat
    assign beat_enable[b] = (cfg_rsp_valid & (beat == BEAT_W'(b))) | ~rst_n;

    hrn_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[b])
    );

    logic [63:0] beat_data;

    always_ff @(posedge beat_clk[b]) begin
      beat_data <= cfg_rsp_data;
    end

    assign rsp_data[64*b +: 64] = beat_data;
  end

  // one segment over the whole word, start and end of packet, configuration code
  assign rsp_valid = full;
  assign rsp_gap_req = gap_request;
  assign rsp_seg_valid = SEGS'(1);
  assign rsp_seg_sop = SEGS'(1);
  assign rsp_seg_eop = SEGS'(1);
  assign rsp_seg_start = '0;
  assign rsp_seg_end = (SEGS*POS_W)'(BYTES - 1);
  assign rsp_seg_delta = {{(SEGS-1)*DELTA_W{1'b0}}, DELTA_CFG};

endmodule
