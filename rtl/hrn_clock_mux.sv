module hrn_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic muxed_clk
);

  logic func_select;

  // kit cells, so that synthesis keeps the clock path as drawn
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (muxed_clk)
  );

endmodule
