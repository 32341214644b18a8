module hrn_scan_shift_check
  import hrn_scan_chains::*;
(
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 5ns;
  localparam int FLUSHED = 64;
  localparam int REPORTED = 4;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + FLUSHED;

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int unflushed [CHAINS];
  int failures = 0;

  // one 31-bit sequence (x^31 + x^28 + 1) a chain, from seeds of its own
  function automatic logic [30:0] step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    logic [30:0] state [CHAINS];
    foreach (state[chain]) state[chain] = 31'h1234567 ^ (31'(chain) * 31'h2545f491) | 31'h1;
    clock = 1'b0;
    scan_in = '0;
    $display("%s: %0d chains, shift for %0d cycles of %0.1f ns", LEVEL, CHAINS, CYCLES, PERIOD);

    // sample every scan_out at the falling edge, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = step(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - LENGTH[chain] + 1;
        automatic logic expected;
        if (first < 0) begin
          unflushed[chain] += $isunknown(scan_out[chain]);
          continue;
        end
        expected = sent[chain][first] ^ INVERSION[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) unknown[chain]++;
        else if (scan_out[chain] !== expected) wrong[chain]++;
        else continue;
        if (failures++ < REPORTED)
          $display("cycle %0d: scan_out[%0d] is %b, expected %b (scan_in bit of cycle %0d after %0d flops, inversion %0d)",
                   cycle, chain, scan_out[chain], expected, first, LENGTH[chain], INVERSION[chain]);
      end
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, inversion %0d, unknown in %0d cycles before the flush, %0d bits compared, %0d wrong, %0d unknown%s",
               chain, LENGTH[chain], INVERSION[chain], unflushed[chain], compared[chain], wrong[chain], unknown[chain],
               wrong[chain] + unknown[chain] > 0 ? ", FAIL" : "");
    foreach (compared[chain])
      if (compared[chain] < FLUSHED) begin
        $display("chain %0d: %0d bits compared, fewer than %0d", chain, compared[chain], FLUSHED);
        failures++;
      end
    if (failures == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL: %0d bits wrong, unknown or missing", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
