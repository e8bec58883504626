// Loop engine subcarrier state

module loop_state (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               sample_load,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               timing_load,
  input  logic               strobe_load,
  input  logic               mid_load,
  input  logic [16:0]        next_mu,
  input  logic               next_strobe,
  input  logic signed [20:0] next_timing_integrator,
  input  logic signed [31:0] next_carrier_integrator,
  input  logic [16:0]        next_amplitude,
  input  logic [13:0]        next_deviation,
  input  logic [16:0]        next_envelope,
  input  logic signed [15:0] next_lock_metric,
  input  logic signed [16:0] next_rotated_metric,
  input  logic signed [15:0] next_timing_metric,
  input  logic signed [9:0]  next_normalized,
  output logic signed [11:0] previous_i,
  output logic signed [11:0] previous_q,
  output logic signed [11:0] current_i,
  output logic signed [11:0] current_q,
  output logic [16:0]        mu,
  output logic               strobe_next,
  output logic signed [20:0] timing_integrator,
  output logic signed [31:0] carrier_integrator,
  output logic [16:0]        amplitude,
  output logic [13:0]        deviation,
  output logic [16:0]        envelope,
  output logic signed [15:0] lock_metric,
  output logic signed [16:0] rotated_metric,
  output logic signed [15:0] timing_metric,
  output logic signed [9:0]  strobe_i,
  output logic signed [9:0]  mid_i
);

  logic sample_enable;
  logic timing_enable;
  logic strobe_enable;
  logic mid_enable;
  logic sample_clk;
  logic timing_clk;
  logic strobe_clk;
  logic mid_clk;

  // gate each row by its own load, and clock every row while it is cleared
  assign sample_enable = sample_load || clear;
  assign timing_enable = timing_load || clear;
  assign strobe_enable = strobe_load || clear;
  assign mid_enable = mid_load || clear;

  clock_gate u_sample_gate (.clk(clk), .enable(sample_enable), .scan_en(scan_en), .gated_clk(sample_clk));
  clock_gate u_timing_gate (.clk(clk), .enable(timing_enable), .scan_en(scan_en), .gated_clk(timing_clk));
  clock_gate u_strobe_gate (.clk(clk), .enable(strobe_enable), .scan_en(scan_en), .gated_clk(strobe_clk));
  clock_gate u_mid_gate (.clk(clk), .enable(mid_enable), .scan_en(scan_en), .gated_clk(mid_clk));

  // shift the sample pair
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
      current_i <= '0;
      current_q <= '0;
    end else if (clear) begin
      previous_i <= '0;
      previous_q <= '0;
      current_i <= '0;
      current_q <= '0;
    end else begin
      previous_i <= current_i;
      previous_q <= current_q;
      current_i <= sample_i;
      current_q <= sample_q;
    end
  end

  // timing row, written by every entry
  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
      strobe_next <= 1'b1;
    end else if (clear) begin
      mu <= '0;
      strobe_next <= 1'b1;
    end else begin
      mu <= next_mu;
      strobe_next <= next_strobe;
    end
  end

  // strobe row
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_integrator <= '0;
      carrier_integrator <= '0;
      amplitude <= 17'd8192;
      deviation <= 14'd8192;
      envelope <= 17'd16384;
      lock_metric <= '0;
      rotated_metric <= '0;
      timing_metric <= '0;
      strobe_i <= '0;
    end else if (clear) begin
      timing_integrator <= '0;
      carrier_integrator <= '0;
      amplitude <= 17'd8192;
      deviation <= 14'd8192;
      envelope <= 17'd16384;
      lock_metric <= '0;
      rotated_metric <= '0;
      timing_metric <= '0;
      strobe_i <= '0;
    end else begin
      timing_integrator <= next_timing_integrator;
      carrier_integrator <= next_carrier_integrator;
      amplitude <= next_amplitude;
      deviation <= next_deviation;
      envelope <= next_envelope;
      lock_metric <= next_lock_metric;
      rotated_metric <= next_rotated_metric;
      timing_metric <= next_timing_metric;
      strobe_i <= next_normalized;
    end
  end

  // midpoint row
  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_i <= '0;
    end else if (clear) begin
      mid_i <= '0;
    end else begin
      mid_i <= next_normalized;
    end
  end

endmodule
