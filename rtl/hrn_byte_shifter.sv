module hrn_byte_shifter
  import hrn_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              advance,
  input  logic [DATA_W-1:0] word,
  input  logic [POS_W-1:0]  rotate,
  output logic [DATA_W-1:0] rotated
);

  logic shift_clk;

  hrn_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  logic [1:0] rotate_high;

  always_ff @(posedge shift_clk) begin
    rotate_high <= rotate[5:4];
  end

  // each bit plane rotates on its own, byte j of the word is lane j of every plane
  for (genvar b = 0; b < 8; b++) begin : g_plane
    logic [BYTES-1:0] plane;
    logic [BYTES-1:0] stride1;
    logic [BYTES-1:0] stride2;
    logic [BYTES-1:0] stride4;
    logic [BYTES-1:0] stride8;
    logic [BYTES-1:0] half;
    logic [BYTES-1:0] stride16;
    logic [BYTES-1:0] stride32;
    logic [BYTES-1:0] full;

    for (genvar j = 0; j < BYTES; j++) begin : g_lane
      assign plane[j] = word[8*j + b];
      assign rotated[8*j + b] = full[j];
    end

    // S4: strides 1, 2, 4 and 8
    assign stride1 = rotate[0] ? {plane[BYTES-2:0], plane[BYTES-1]} : plane;
    assign stride2 = rotate[1] ? {stride1[BYTES-3:0], stride1[BYTES-1:BYTES-2]} : stride1;
    assign stride4 = rotate[2] ? {stride2[BYTES-5:0], stride2[BYTES-1:BYTES-4]} : stride2;
    assign stride8 = rotate[3] ? {stride4[BYTES-9:0], stride4[BYTES-1:BYTES-8]} : stride4;

    always_ff @(posedge shift_clk) begin
      half <= stride8;
    end

    // S5: strides 16 and 32
    assign stride16 = rotate_high[0] ? {half[BYTES-17:0], half[BYTES-1:BYTES-16]} : half;
    assign stride32 = rotate_high[1] ? {stride16[BYTES-33:0], stride16[BYTES-1:BYTES-32]} : stride16;

    always_ff @(posedge shift_clk) begin
      full <= stride32;
    end
  end

endmodule
