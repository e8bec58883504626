// Alignment correlation search

module combiner_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic [31:0] window,
  input  logic [62:0] reference,
  input  logic [8:0]  reference_count,
  input  logic [8:0]  window_count,
  output logic        busy,
  output logic        finishing,
  output logic        done,
  output logic        accept,
  output logic        negative,
  output logic [8:0]  delta
);

  localparam logic [5:0] LAST_STEP = 6'd33;
  localparam logic [4:0] ACCEPT_DEVIATION = 5'd14;

  logic [5:0]  step;
  logic [31:0] window_q;
  logic [62:0] reference_q;
  logic [8:0]  reference_count_q;
  logic [8:0]  window_count_q;
  logic [8:0]  base_q;

  logic        count_valid;
  logic [4:0]  count_offset;
  logic [4:0]  disagree_low;
  logic [4:0]  disagree_high;

  logic [4:0]  best_deviation;
  logic [4:0]  best_offset;
  logic        best_negative;

  // count disagreements of one offset
  logic [31:0] mismatch;
  logic [4:0]  low_sum;
  logic [4:0]  high_sum;

  assign mismatch = window_q ^ reference_q[31:0];

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int j = 0; j < 16; j++) begin
      low_sum = low_sum + 5'(mismatch[j]);
      high_sum = high_sum + 5'(mismatch[j + 16]);
    end
  end

  // fold the count into a distance from 16
  logic [5:0] disagree;
  logic [4:0] deviation;
  logic       offset_negative;

  assign disagree = {1'b0, disagree_low} + {1'b0, disagree_high};
  assign offset_negative = disagree > 6'd16;
  assign deviation = offset_negative ? 5'(disagree - 6'd16) : 5'(6'd16 - disagree);

  // sequence the offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      window_q <= '0;
      reference_q <= '0;
      reference_count_q <= '0;
      window_count_q <= '0;
    end else if (abort) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      step <= '0;
      window_q <= window;
      reference_q <= reference;
      reference_count_q <= reference_count;
      window_count_q <= window_count;
    end else if (busy) begin
      reference_q <= {1'b0, reference_q[62:1]};
      if (step == LAST_STEP) begin
        busy <= 1'b0;
        step <= '0;
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // Subtract the two symbol counts taken at the start one cycle later, off the start path, which was the
  // longest of the chip. The difference is read only in the last step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
    end else begin
      base_q <= reference_count_q - window_count_q;
    end
  end

  // register the half counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_offset <= '0;
      disagree_low <= '0;
      disagree_high <= '0;
    end else begin
      count_valid <= busy && !abort && !step[5];
      count_offset <= step[4:0];
      disagree_low <= low_sum;
      disagree_high <= high_sum;
    end
  end

  // keep the first largest peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_deviation <= '0;
      best_offset <= '0;
      best_negative <= 1'b0;
    end else if (start && !busy) begin
      best_deviation <= '0;
      best_offset <= '0;
      best_negative <= 1'b0;
    end else if (count_valid && deviation > best_deviation) begin
      best_deviation <= deviation;
      best_offset <= count_offset;
      best_negative <= offset_negative;
    end
  end

  // report the result in the last step
  assign finishing = busy && step == LAST_STEP;
  assign done = finishing && !abort;
  assign accept = best_deviation >= ACCEPT_DEVIATION;
  assign negative = best_negative;

  // offset o = best_offset - 16, delta = base - o
  assign delta = base_q - {4'b0, best_offset} + 9'd16;

endmodule
