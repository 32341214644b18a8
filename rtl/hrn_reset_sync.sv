module hrn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // plain flops: the kit's scan flops have no asynchronous reset, so assertion is synchronized too
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
