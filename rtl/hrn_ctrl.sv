module hrn_ctrl
  import hrn_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   take_word,
  input  logic                   s1_req_valid,
  input  logic                   s1_req_write,
  input  logic [7:0]             s1_req_command,
  input  logic [7:0]             s1_req_tag,
  input  logic                   s1_req_enable,
  input  logic signed [7:0]      s1_req_min,
  input  logic signed [7:0]      s1_req_max,
  input  seg_count_t [SEGS-1:0]  seg_counts,
  input  logic                   stall_cycle,

  output logic                   setting_enable,
  output logic signed [7:0]      setting_min,
  output logic signed [7:0]      setting_max,

  output logic                   cfg_rsp_valid,
  output logic                   cfg_rsp_last,
  output logic [63:0]            cfg_rsp_data
);

  function automatic logic [COUNT_W-1:0] saturate(input logic [COUNT_W-1:0] count, input logic [10:0] step);
    logic [COUNT_W:0] sum;
    sum = {1'b0, count} + (COUNT_W+1)'(step);
    return sum[COUNT_W] ? '1 : sum[COUNT_W-1:0];
  endfunction

  // request fields
  logic       write;
  logic       new_enable;
  logic signed [7:0] new_min;
  logic signed [7:0] new_max;

  assign write = s1_req_valid & s1_req_write;

  assign new_enable = write ? s1_req_enable : setting_enable;
  assign new_min = write ? s1_req_min : setting_min;
  assign new_max = write ? s1_req_max : setting_max;

  // settings change with the word that carries the request
  logic setting_clk;

  hrn_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      ((take_word & write) | reset),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (reset) begin
      setting_enable <= 1'b1;
      setting_min <= -8'(DELTA_LIMIT);
      setting_max <= 8'(DELTA_LIMIT);
    end else begin
      setting_enable <= new_enable;
      setting_min <= new_min;
      setting_max <= new_max;
    end
  end

  // the decoded word's counts, summed in the next cycle and added in the one after
  logic                  counted;
  logic                  counted_request;
  seg_count_t [SEGS-1:0] counted_segs;
  logic [7:0]            counted_command;
  logic [7:0]            counted_tag;
  logic                  counted_enable;
  logic [7:0]            counted_min;
  logic [7:0]            counted_max;
  logic                  counted_status;

  logic word_clk;

  hrn_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= 1'b0;
    end else begin
      counted <= take_word;
    end
  end

  always_ff @(posedge word_clk) begin
    counted_request <= s1_req_valid;
    counted_segs <= seg_counts;
    counted_command <= s1_req_command;
    counted_tag <= s1_req_tag;
    counted_enable <= new_enable;
    counted_min <= new_min;
    counted_max <= new_max;
    counted_status <= s1_req_command > 8'd1;
  end

  // A word's counts behind its request are held back until the next word, so that a read sees
  // exactly the packets ahead of it.
  typedef struct packed {
    logic [2:0] packets;
    logic [6:0] bytes_in;
    logic [8:0] bytes_out;
    logic [2:0] grown;
    logic [2:0] shrunk;
    logic [2:0] violations;
    logic [2:0] removed;
  } word_counts_t;

  typedef struct packed {
    logic [3:0] packets;
    logic [7:0] bytes_in;
    logic [9:0] bytes_out;
    logic [3:0] grown;
    logic [3:0] shrunk;
    logic [3:0] violations;
    logic [3:0] removed;
  } step_counts_t;

  function automatic word_counts_t side_sum(input seg_count_t [SEGS-1:0] segs, input logic ahead);
    word_counts_t sum;
    logic [SEGS-1:0] on;
    for (int k = 0; k < SEGS; k++) begin
      on[k] = segs[k].ahead == ahead;
    end
    sum.packets = 3'(on[0] & segs[0].packet) + 3'(on[1] & segs[1].packet) + 3'(on[2] & segs[2].packet) + 3'(on[3] & segs[3].packet);
    sum.bytes_in = (on[0] ? segs[0].bytes_in : '0) + (on[1] ? segs[1].bytes_in : '0) + (on[2] ? segs[2].bytes_in : '0) + (on[3] ? segs[3].bytes_in : '0);
    sum.bytes_out = (on[0] ? 9'(segs[0].bytes_out) : '0) + (on[1] ? 9'(segs[1].bytes_out) : '0) + (on[2] ? 9'(segs[2].bytes_out) : '0) + (on[3] ? 9'(segs[3].bytes_out) : '0);
    sum.grown = 3'(on[0] & segs[0].grown) + 3'(on[1] & segs[1].grown) + 3'(on[2] & segs[2].grown) + 3'(on[3] & segs[3].grown);
    sum.shrunk = 3'(on[0] & segs[0].shrunk) + 3'(on[1] & segs[1].shrunk) + 3'(on[2] & segs[2].shrunk) + 3'(on[3] & segs[3].shrunk);
    sum.violations = 3'(on[0] & segs[0].violation) + 3'(on[1] & segs[1].violation) + 3'(on[2] & segs[2].violation) + 3'(on[3] & segs[3].violation);
    sum.removed = 3'(on[0] & segs[0].removed) + 3'(on[1] & segs[1].removed) + 3'(on[2] & segs[2].removed) + 3'(on[3] & segs[3].removed);
    return sum;
  endfunction

  word_counts_t before_sum;
  word_counts_t after_sum;
  word_counts_t held_after;
  step_counts_t step;

  assign before_sum = side_sum(counted_segs, 1'b1);
  assign after_sum = side_sum(counted_segs, 1'b0);

  logic    stepped;
  logic    stepped_request;
  logic [7:0] stepped_command;
  logic [7:0] stepped_tag;
  logic       stepped_enable;
  logic [7:0] stepped_min;
  logic [7:0] stepped_max;
  logic       stepped_status;
  logic sum_clk;

  hrn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (counted | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stepped <= 1'b0;
    end else begin
      stepped <= counted;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      held_after <= '0;
    end else begin
      held_after <= after_sum;
    end
  end

  always_ff @(posedge sum_clk) begin
    step.packets <= 4'(held_after.packets) + 4'(before_sum.packets);
    step.bytes_in <= 8'(held_after.bytes_in) + 8'(before_sum.bytes_in);
    step.bytes_out <= 10'(held_after.bytes_out) + 10'(before_sum.bytes_out);
    step.grown <= 4'(held_after.grown) + 4'(before_sum.grown);
    step.shrunk <= 4'(held_after.shrunk) + 4'(before_sum.shrunk);
    step.violations <= 4'(held_after.violations) + 4'(before_sum.violations);
    step.removed <= 4'(held_after.removed) + 4'(before_sum.removed);
    stepped_request <= counted_request;
    stepped_command <= counted_command;
    stepped_tag <= counted_tag;
    stepped_enable <= counted_enable;
    stepped_min <= counted_min;
    stepped_max <= counted_max;
    stepped_status <= counted_status;
  end

  // counters
  logic [COUNTERS-2:0][COUNT_W-1:0] count;
  logic [COUNTERS-2:0][COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] stalls;

  always_comb begin
    count_next[CNT_PACKETS] = saturate(count[CNT_PACKETS], 11'(step.packets));
    count_next[CNT_BYTES_IN] = saturate(count[CNT_BYTES_IN], 11'(step.bytes_in));
    count_next[CNT_BYTES_OUT] = saturate(count[CNT_BYTES_OUT], 11'(step.bytes_out));
    count_next[CNT_GROWN] = saturate(count[CNT_GROWN], 11'(step.grown));
    count_next[CNT_SHRUNK] = saturate(count[CNT_SHRUNK], 11'(step.shrunk));
    count_next[CNT_VIOLATIONS] = saturate(count[CNT_VIOLATIONS], 11'(step.violations));
    count_next[CNT_REMOVED] = saturate(count[CNT_REMOVED], 11'(step.removed));
    count_next[CNT_REQUESTS] = saturate(count[CNT_REQUESTS], 11'(stepped_request));
  end

  logic count_clk;
  logic stall_clk;

  hrn_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (stepped | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  hrn_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (stall_cycle | reset),
    .test_enable (scan_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (reset) begin
      stalls <= '0;
    end else begin
      stalls <= saturate(stalls, 11'd1);
    end
  end

  // response, shifted out eight bytes a beat
  logic [8*BYTES-1:0] response;
  logic               load;
  logic               active;
  logic [2:0]         beat;
  logic [RSP_BEATS-2:0][63:0] beats;
  logic [COUNT_W-1:0] last_beat;

  assign load = stepped & stepped_request;

  always_comb begin
    response = '0;
    response[7:0] = stepped_command;
    response[15:8] = stepped_tag;
    response[16] = stepped_enable;
    response[31:24] = stepped_min;
    response[39:32] = stepped_max;
    response[40] = stepped_status;
    for (int i = 0; i < COUNTERS - 1; i++) begin
      response[64 + 48*i +: COUNT_W] = count_next[i];
    end
    response[64 + 48*CNT_STALLS +: COUNT_W] = stalls;
  end

  logic response_clk;

  hrn_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load | active | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  logic last;

  always_ff @(posedge response_clk) begin
    if (reset) begin
      active <= 1'b0;
      last <= 1'b0;
      beat <= '0;
    end else if (load) begin
      active <= 1'b1;
      last <= 1'b0;
      beat <= '0;
    end else begin
      active <= ~last;
      last <= beat == 3'd6;
      beat <= beat + 1'b1;
    end
  end

  // bytes 62 and 63 are zero, so the last beat holds six bytes
  always_ff @(posedge response_clk) begin
    if (load) begin
      for (int b = 0; b < RSP_BEATS - 1; b++) begin
        beats[b] <= response[64*b +: 64];
      end
      last_beat <= response[64*(RSP_BEATS-1) +: COUNT_W];
    end else begin
      for (int b = 0; b < RSP_BEATS - 2; b++) begin
        beats[b] <= beats[b+1];
      end
      beats[RSP_BEATS-2] <= 64'(last_beat);
    end
  end

  assign cfg_rsp_valid = active;
  assign cfg_rsp_last = last;
  assign cfg_rsp_data = beats[0];

endmodule
