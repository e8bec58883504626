// Shared loop engine

module loop_engine
  import simrx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 run,
  input  logic [NUM_SUBCARRIERS-1:0]           in_valid,
  input  logic [NUM_SUBCARRIERS-1:0][11:0]     in_i,
  input  logic [NUM_SUBCARRIERS-1:0][11:0]     in_q,
  input  logic [3:0]                           carrier_kp,
  input  logic [3:0]                           carrier_ki,
  input  logic [3:0]                           timing_kp,
  input  logic [3:0]                           timing_ki,
  input  logic [8:0]                           lock_on,
  input  logic [8:0]                           lock_off,
  input  logic [NUM_SUBCARRIERS-1:0]           sc_enable,
  output logic                                 upd_valid,
  output logic [2:0]                           upd_index,
  output logic [23:0]                          upd_freq,
  output logic [23:0]                          upd_phase,
  output logic                                 sym_valid,
  output logic [2:0]                           sym_index,
  output logic [7:0]                           sym_soft,
  output logic [7:0]                           sym_weight,
  output logic                                 sym_hard,
  output logic [NUM_SUBCARRIERS-1:0]           lock_mask,
  output logic [NUM_SUBCARRIERS-1:0][7:0]      weight,
  output logic [NUM_SUBCARRIERS-1:0][23:0]     freq_corr
);

  localparam int N = NUM_SUBCARRIERS;
  localparam int STAGES = 9;

  // subcarrier rows
  logic signed [11:0] row_previous_i [N];
  logic signed [11:0] row_previous_q [N];
  logic signed [11:0] row_current_i [N];
  logic signed [11:0] row_current_q [N];
  logic [16:0]        row_mu [N];
  logic               row_strobe_next [N];
  logic signed [20:0] row_timing_integrator [N];
  logic signed [31:0] row_carrier_integrator [N];
  logic [16:0]        row_amplitude [N];
  logic [13:0]        row_deviation [N];
  logic [16:0]        row_envelope [N];
  logic signed [15:0] row_lock_metric [N];
  logic signed [16:0] row_rotated_metric [N];
  logic signed [15:0] row_timing_metric [N];
  logic signed [9:0]  row_strobe_i [N];
  logic signed [9:0]  row_mid_i [N];

  logic [N-1:0] active;
  logic [N-1:0] accept;
  logic [N-1:0] ready;
  logic [N-1:0] busy;
  logic [N-1:0] pending;
  logic [N-1:0] locked;
  logic [N-1:0] timing_load;
  logic [N-1:0] strobe_load;
  logic [N-1:0] mid_load;
  logic [N-1:0] issue_load;
  logic [N-1:0] issue_second;
  logic [N-1:0] second_due;
  logic [11:0]  second_mu [N];

  // pipeline control, index 1 to 9 by stage
  logic       stage_valid [1:STAGES];
  logic [2:0] stage_index [1:STAGES];
  logic       stage_new [1:STAGES];
  logic       stage_skip [2:STAGES];
  logic       stage_strobe [2:STAGES];
  logic       stage_clk [2:STAGES];
  logic       stage_early;
  logic [11:0] early_mu;

  logic       issue_valid;
  logic [2:0] issue_index;
  logic       issue_new;
  logic [2:0] new_index;
  logic [2:0] second_index;

  // pick a new sample first, else the lowest ready second entry
  assign active = sc_enable & {N{run}};
  assign accept = in_valid & active;
  assign ready = pending & active;

  always_comb begin
    new_index = '0;
    second_index = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (accept[k]) begin
        new_index = 3'(k);
      end
      if (ready[k]) begin
        second_index = 3'(k);
      end
    end
  end

  assign issue_new = |accept;
  assign issue_valid = issue_new | (|ready);
  assign issue_index = issue_new ? new_index : second_index;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      issue_load[k] = issue_valid && (issue_index == 3'(k));
      issue_second[k] = issue_load[k] && !issue_new;
    end
  end

  // move control down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
        stage_index[s] <= '0;
        stage_new[s] <= 1'b0;
      end
      for (int s = 2; s <= STAGES; s++) begin
        stage_skip[s] <= 1'b0;
        stage_strobe[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      stage_index[1] <= issue_index;
      stage_new[1] <= issue_new;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_index[s] <= stage_index[s-1];
        stage_new[s] <= stage_new[s-1];
      end
      stage_skip[2] <= stage_new[1] && row_mu[stage_index[1]][16];
      stage_strobe[2] <= row_strobe_next[stage_index[1]] || stage_early;
      for (int s = 3; s <= STAGES; s++) begin
        stage_skip[s] <= stage_skip[s-1];
        stage_strobe[s] <= stage_strobe[s-1];
      end
    end
  end

  // Hold the mu of a second entry issued while its first is still in flight. That first is a
  // midpoint, which has not yet written the strobe flag and mu that this entry needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_early <= 1'b0;
      early_mu <= '0;
    end else begin
      stage_early <= |(issue_second & busy);
      early_mu <= second_mu[second_index];
    end
  end

  // gate each data stage by the valid of the stage before
  for (genvar s = 2; s <= STAGES; s++) begin : g_stage_gate
    clock_gate u_gate (.clk(clk), .enable(stage_valid[s-1]), .scan_en(scan_en), .gated_clk(stage_clk[s]));
  end

  // stage 1: read the pair, mu and amplitude
  logic signed [11:0] read_previous_i;
  logic signed [11:0] read_previous_q;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic [11:0]        amplitude_level;
  logic [11:0]        amplitude_clamped;
  logic [2:0]         exponent;
  logic [11:0]        amplitude_normalized;

  assign read_previous_i = row_previous_i[stage_index[1]];
  assign read_previous_q = row_previous_q[stage_index[1]];
  assign difference_i = 13'(row_current_i[stage_index[1]]) - 13'(read_previous_i);
  assign difference_q = 13'(row_current_q[stage_index[1]]) - 13'(read_previous_q);
  assign amplitude_level = row_amplitude[stage_index[1]][16:5];
  assign amplitude_clamped = (amplitude_level[11:4] == 8'd0) ? 12'd16 : amplitude_level;

  // find the leading one, bit 4 to bit 11
  always_comb begin
    exponent = 3'd0;
    for (int b = 5; b <= 11; b++) begin
      if (amplitude_clamped[b]) begin
        exponent = 3'(b - 4);
      end
    end
  end

  assign amplitude_normalized = amplitude_clamped << (3'd7 - exponent);

  logic signed [11:0] s2_previous_i;
  logic signed [11:0] s2_previous_q;
  logic signed [12:0] s2_difference_i;
  logic signed [12:0] s2_difference_q;
  logic [15:0]        s2_mu_fraction;
  logic [2:0]         s2_exponent;
  logic [5:0]         s2_recip_index;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      s2_previous_i <= '0;
      s2_previous_q <= '0;
      s2_difference_i <= '0;
      s2_difference_q <= '0;
      s2_mu_fraction <= '0;
      s2_exponent <= '0;
      s2_recip_index <= '0;
    end else begin
      s2_previous_i <= read_previous_i;
      s2_previous_q <= read_previous_q;
      s2_difference_i <= difference_i;
      s2_difference_q <= difference_q;
      s2_mu_fraction <= stage_early ? {4'hF, early_mu} : row_mu[stage_index[1]][15:0];
      s2_exponent <= exponent;
      s2_recip_index <= amplitude_normalized[10:5];
    end
  end

  // stages 2 and 3: interpolate
  logic signed [11:0] s4_interpolant_i;
  logic signed [11:0] s4_interpolant_q;

  loop_interpolator u_interpolator_i (
    .clk_product (stage_clk[3]),
    .clk_sum     (stage_clk[4]),
    .rst_n       (rst_n),
    .mu_fraction (s2_mu_fraction),
    .previous    (s2_previous_i),
    .difference  (s2_difference_i),
    .interpolant (s4_interpolant_i)
  );

  loop_interpolator u_interpolator_q (
    .clk_product (stage_clk[3]),
    .clk_sum     (stage_clk[4]),
    .rst_n       (rst_n),
    .mu_fraction (s2_mu_fraction),
    .previous    (s2_previous_q),
    .difference  (s2_difference_q),
    .interpolant (s4_interpolant_q)
  );

  // look up the reciprocal alongside
  logic [8:0] reciprocal;
  logic [8:0] s3_reciprocal;
  logic [2:0] s3_exponent;
  logic [8:0] s4_reciprocal;
  logic [2:0] s4_exponent;

  loop_reciprocal u_reciprocal (.index(s2_recip_index), .reciprocal(reciprocal));

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      s3_reciprocal <= '0;
      s3_exponent <= '0;
    end else begin
      s3_reciprocal <= reciprocal;
      s3_exponent <= s2_exponent;
    end
  end

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      s4_reciprocal <= '0;
      s4_exponent <= '0;
    end else begin
      s4_reciprocal <= s3_reciprocal;
      s4_exponent <= s3_exponent;
    end
  end

  // stages 4 and 5: scale by the reciprocal amplitude
  logic [11:0]       s5_magnitude_i;
  logic [11:0]       s5_magnitude_q;
  logic signed [9:0] s6_norm_i;
  logic signed [9:0] s6_norm_q;

  loop_scaler u_scaler_i (
    .clk_product (stage_clk[5]),
    .clk_shift   (stage_clk[6]),
    .rst_n       (rst_n),
    .interpolant (s4_interpolant_i),
    .reciprocal  (s4_reciprocal),
    .exponent    (s4_exponent),
    .magnitude   (s5_magnitude_i),
    .normalized  (s6_norm_i)
  );

  loop_scaler u_scaler_q (
    .clk_product (stage_clk[5]),
    .clk_shift   (stage_clk[6]),
    .rst_n       (rst_n),
    .interpolant (s4_interpolant_q),
    .reciprocal  (s4_reciprocal),
    .exponent    (s4_exponent),
    .magnitude   (s5_magnitude_q),
    .normalized  (s6_norm_q)
  );

  // estimate the raw magnitude
  logic [11:0] magnitude_large;
  logic [11:0] magnitude_small;
  logic [11:0] s6_magnitude;

  assign magnitude_large = (s5_magnitude_i >= s5_magnitude_q) ? s5_magnitude_i : s5_magnitude_q;
  assign magnitude_small = (s5_magnitude_i >= s5_magnitude_q) ? s5_magnitude_q : s5_magnitude_i;

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      s6_magnitude <= '0;
    end else begin
      s6_magnitude <= magnitude_large + (magnitude_small >> 1);
    end
  end

  // stage 6: detector inputs
  logic signed [10:0] costas_error;
  logic signed [10:0] gardner_difference;
  logic [9:0]         abs_norm_i;
  logic [9:0]         abs_norm_q;
  logic signed [10:0] deviation_offset;
  logic [8:0]         deviation_sample;
  logic [9:0]         envelope_large;
  logic [9:0]         envelope_small;
  logic signed [11:0] envelope_offset;
  logic [9:0]         envelope_sample;
  logic signed [10:0] lock_sample;
  logic signed [10:0] diagonal_sum;
  logic signed [10:0] diagonal_difference;
  logic [10:0]        abs_diagonal_sum;
  logic [10:0]        abs_diagonal_difference;
  logic signed [11:0] rotated_sample;
  logic [9:0]         abs_mid_i;
  logic signed [10:0] timing_sample;
  logic               behind_7;
  logic               behind_8;
  logic               behind_9;
  logic signed [9:0]  mid_read;
  logic [16:0]        mu_read;

  assign costas_error = s6_norm_i[9] ? -11'(s6_norm_q) : 11'(s6_norm_q);
  assign gardner_difference = 11'(row_strobe_i[stage_index[6]]) - 11'(s6_norm_i);
  assign abs_norm_i = s6_norm_i[9] ? 10'(-11'(s6_norm_i)) : 10'(s6_norm_i);
  assign abs_norm_q = s6_norm_q[9] ? 10'(-11'(s6_norm_q)) : 10'(s6_norm_q);
  assign deviation_offset = signed'({1'b0, abs_norm_i}) - 11'sd256;
  assign deviation_sample = deviation_offset[10] ? 9'(-deviation_offset) : 9'(deviation_offset);
  assign lock_sample = signed'({1'b0, abs_norm_i}) - signed'({1'b0, abs_norm_q});

  // envelope max(|In|, |Qn|) + min(|In|, |Qn|) / 2 and its distance from 256
  assign envelope_large = (abs_norm_i >= abs_norm_q) ? abs_norm_i : abs_norm_q;
  assign envelope_small = (abs_norm_i >= abs_norm_q) ? abs_norm_q : abs_norm_i;
  assign envelope_offset = signed'({2'b0, envelope_large}) + signed'({3'b0, envelope_small[9:1]}) - 12'sd256;
  assign envelope_sample = envelope_offset[11] ? 10'(-envelope_offset) : 10'(envelope_offset);

  // |In + Qn| - |In - Qn|, the lock sample of axes turned by 45 degrees
  assign diagonal_sum = 11'(s6_norm_i) + 11'(s6_norm_q);
  assign diagonal_difference = 11'(s6_norm_i) - 11'(s6_norm_q);
  assign abs_diagonal_sum = diagonal_sum[10] ? 11'(-12'(diagonal_sum)) : 11'(diagonal_sum);
  assign abs_diagonal_difference = diagonal_difference[10] ? 11'(-12'(diagonal_difference)) : 11'(diagonal_difference);
  assign rotated_sample = signed'({1'b0, abs_diagonal_sum}) - signed'({1'b0, abs_diagonal_difference});
  assign abs_mid_i = mid_read[9] ? 10'(-11'(mid_read)) : 10'(mid_read);
  assign timing_sample = signed'({1'b0, abs_norm_i}) - signed'({1'b0, abs_mid_i});

  // Hold both integrators while a detector input is above 1.5 times the normalized amplitude.
  // The amplitude estimate then lags behind the signal (a return from a fade), so the large
  // samples magnify the detector outputs and would wind the integrators up.
  logic large_i;
  logic large_q;
  logic large_strobe;

  assign large_i = (s6_norm_i > 10'sd383) || (s6_norm_i < -10'sd383);
  assign large_q = (s6_norm_q > 10'sd383) || (s6_norm_q < -10'sd383);
  assign large_strobe = (row_strobe_i[stage_index[6]] > 10'sd383) || (row_strobe_i[stage_index[6]] < -10'sd383);

  logic signed [9:0]  s7_norm_i;
  logic signed [9:0]  s7_mid_i;
  logic [16:0]        s7_amplitude;
  logic [13:0]        s7_deviation;
  logic signed [15:0] s7_lock_metric;
  logic [16:0]        s7_envelope;
  logic [9:0]         s7_envelope_sample;
  logic signed [16:0] s7_rotated_metric;
  logic signed [11:0] s7_rotated_sample;
  logic [16:0]        s7_mu;
  logic signed [12:0] s7_timing_step_trim;
  logic signed [10:0] s7_costas_error;
  logic signed [10:0] s7_gardner_difference;
  logic [8:0]         s7_deviation_sample;
  logic signed [10:0] s7_lock_sample;
  logic signed [15:0] s7_timing_metric;
  logic signed [10:0] s7_timing_sample;
  logic [11:0]        s7_magnitude;
  logic               s7_carrier_hold;
  logic               s7_timing_hold;

  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      s7_norm_i <= '0;
      s7_mid_i <= '0;
      s7_amplitude <= '0;
      s7_deviation <= '0;
      s7_lock_metric <= '0;
      s7_envelope <= '0;
      s7_envelope_sample <= '0;
      s7_rotated_metric <= '0;
      s7_rotated_sample <= '0;
      s7_mu <= '0;
      s7_timing_step_trim <= '0;
      s7_costas_error <= '0;
      s7_gardner_difference <= '0;
      s7_deviation_sample <= '0;
      s7_lock_sample <= '0;
      s7_timing_metric <= '0;
      s7_timing_sample <= '0;
      s7_magnitude <= '0;
      s7_carrier_hold <= 1'b0;
      s7_timing_hold <= 1'b0;
    end else begin
      s7_norm_i <= s6_norm_i;
      s7_mid_i <= mid_read;
      s7_amplitude <= row_amplitude[stage_index[6]];
      s7_deviation <= row_deviation[stage_index[6]];
      s7_lock_metric <= row_lock_metric[stage_index[6]];
      s7_envelope <= row_envelope[stage_index[6]];
      s7_envelope_sample <= envelope_sample;
      s7_rotated_metric <= row_rotated_metric[stage_index[6]];
      s7_rotated_sample <= rotated_sample;
      s7_mu <= mu_read;
      s7_timing_step_trim <= 13'(row_timing_integrator[stage_index[6]] >>> 8);
      s7_costas_error <= costas_error;
      s7_gardner_difference <= gardner_difference;
      s7_deviation_sample <= deviation_sample;
      s7_lock_sample <= lock_sample;
      s7_timing_metric <= row_timing_metric[stage_index[6]];
      s7_timing_sample <= timing_sample;
      s7_magnitude <= s6_magnitude;
      s7_carrier_hold <= large_i || large_q;
      s7_timing_hold <= large_i || large_strobe;
    end
  end

  // stage 7: Gardner product, loop increments and estimates
  logic signed [20:0] gardner_product;
  logic signed [18:0] carrier_increment;
  logic signed [23:0] phase_step;
  logic [16:0]        amplitude_next;
  logic [13:0]        deviation_next;
  logic signed [15:0] lock_metric_next;
  logic [16:0]        envelope_next;
  logic signed [16:0] rotated_metric_next;
  logic signed [10:0] s7_lock_level;
  logic signed [11:0] s7_rotated_level;
  logic [10:0]        abs_lock_level;
  logic [11:0]        abs_rotated_level;
  logic [12:0]        coherence;
  logic               below_off;
  logic               carrier_quiet;
  logic signed [15:0] timing_metric_next;
  logic [7:0]         weight_before;
  logic signed [18:0] mu_base;
  logic               inputs_large;
  logic               timing_hold;
  logic [4:0]         integral_shift;

  assign gardner_product = s7_mid_i * s7_gardner_difference;
  // An unlocked subcarrier whose lock metric before the strobe is below the lock-off level
  assign s7_lock_level = s7_lock_metric[15:5];
  assign s7_rotated_level = s7_rotated_metric[16:5];
  assign below_off = !locked[stage_index[7]] && (s7_lock_level < signed'({2'b0, lock_off}));

  // The carrier's coherence: the magnitudes of the lock metric and of the rotated lock metric added,
  // which a BPSK carrier keeps at any phase and a noise input does not reach
  assign abs_lock_level = s7_lock_level[10] ? 11'(-12'(s7_lock_level)) : 11'(s7_lock_level);
  assign abs_rotated_level = s7_rotated_level[11] ? 12'(-13'(s7_rotated_level)) : 12'(s7_rotated_level);
  assign coherence = 13'(abs_lock_level) + 13'(abs_rotated_level);

  // Hold the frequency correction of such a subcarrier while it shows neither a steady envelope
  // nor a coherent carrier. Noise alone shows neither, and the detector output would take the front
  // end's rounding bias and a random walk into the correction.
  assign carrier_quiet = below_off && (s7_envelope[16:7] >= 10'd80) && (coherence < 13'd128);
  assign carrier_increment = (s7_carrier_hold || carrier_quiet) ? 19'sd0 : ((19'(s7_costas_error) <<< 8) >>> carrier_ki);
  assign inputs_large = s7_timing_hold || (s7_mid_i > 10'sd383) || (s7_mid_i < -10'sd383);
  assign phase_step = 24'(s7_costas_error) << carrier_kp;

  // Acquire at a quarter of the integral gain until the subcarrier locks. Near the detector's
  // unstable point (strobes on the transitions) its output keeps one sign for many symbols, and
  // at full gain the integrator would take that up as a false rate.
  assign integral_shift = 5'(timing_ki) + (locked[stage_index[7]] ? 5'd0 : 5'd2);

  // Hold the timing integrator of an unlocked subcarrier while its lock metric is below the
  // lock-off level. The detector then sees noise or an unsettled carrier, and the increments'
  // rounding toward minus infinity would drift the integrator through a long fade.
  assign timing_hold = inputs_large || below_off;

  assign amplitude_next = s7_amplitude - (s7_amplitude >> 5) + 17'(s7_magnitude);
  assign deviation_next = s7_deviation - (s7_deviation >> 5) + 14'(s7_deviation_sample);
  assign lock_metric_next = s7_lock_metric - (s7_lock_metric >>> 5) + 16'(s7_lock_sample);
  assign envelope_next = s7_envelope - (s7_envelope >> 7) + 17'(s7_envelope_sample);
  assign rotated_metric_next = s7_rotated_metric - (s7_rotated_metric >>> 5) + 17'(s7_rotated_sample);
  assign timing_metric_next = s7_timing_metric - (s7_timing_metric >>> 5) + 16'(s7_timing_sample);

  loop_weight u_weight_before (.deviation(s7_deviation), .weight(weight_before));

  // add the nominal step and the integrator, or take one sample off a skip
  assign mu_base = stage_skip[7] ? (19'(s7_mu) - 19'sd65536) : (19'(s7_mu) + 19'sd65536 + 19'(s7_timing_step_trim));

  logic signed [9:0]  s8_norm_i;
  logic signed [20:0] s8_gardner_product;
  logic signed [18:0] s8_carrier_increment;
  logic signed [23:0] s8_phase_step;
  logic [16:0]        s8_amplitude;
  logic [13:0]        s8_deviation;
  logic signed [15:0] s8_lock_metric;
  logic [16:0]        s8_envelope;
  logic signed [16:0] s8_rotated_metric;
  logic signed [15:0] s8_timing_metric;
  logic [7:0]         s8_weight;
  logic signed [18:0] s8_mu_base;
  logic signed [31:0] s8_carrier;
  logic               s8_locked;
  logic [4:0]         s8_integral_shift;
  logic               s8_inputs_large;
  logic               s8_timing_hold;

  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      s8_norm_i <= '0;
      s8_gardner_product <= '0;
      s8_carrier_increment <= '0;
      s8_phase_step <= '0;
      s8_amplitude <= '0;
      s8_deviation <= '0;
      s8_lock_metric <= '0;
      s8_envelope <= '0;
      s8_rotated_metric <= '0;
      s8_timing_metric <= '0;
      s8_weight <= '0;
      s8_mu_base <= '0;
      s8_carrier <= '0;
      s8_locked <= 1'b0;
      s8_integral_shift <= '0;
      s8_inputs_large <= 1'b0;
      s8_timing_hold <= 1'b0;
    end else begin
      s8_norm_i <= s7_norm_i;
      s8_gardner_product <= gardner_product;
      s8_carrier_increment <= carrier_increment;
      s8_phase_step <= phase_step;
      s8_amplitude <= amplitude_next;
      s8_deviation <= deviation_next;
      s8_lock_metric <= lock_metric_next;
      s8_envelope <= envelope_next;
      s8_rotated_metric <= rotated_metric_next;
      s8_timing_metric <= timing_metric_next;
      s8_weight <= weight_before;
      s8_mu_base <= mu_base;
      s8_carrier <= row_carrier_integrator[stage_index[7]];
      s8_locked <= locked[stage_index[7]];
      s8_integral_shift <= integral_shift;
      s8_inputs_large <= inputs_large;
      s8_timing_hold <= timing_hold;
    end
  end

  // stage 8: carrier integrator, timing terms and lock
  logic signed [32:0] carrier_sum;
  logic signed [31:0] carrier_next;
  logic signed [20:0] proportional_shifted;
  logic signed [12:0] proportional;
  logic signed [28:0] integral_shifted;
  logic signed [21:0] integral_increment;
  logic signed [10:0] lock_level;
  logic signed [10:0] timing_level;
  logic               lock_next;
  logic               flip;
  logic               output_valid;

  assign carrier_sum = 33'(s8_carrier) + 33'(s8_carrier_increment);

  always_comb begin
    if (carrier_sum[32] != carrier_sum[31]) begin
      carrier_next = carrier_sum[32] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
    end else begin
      carrier_next = carrier_sum[31:0];
    end
  end

  assign proportional_shifted = s8_gardner_product >>> timing_kp;
  assign integral_shifted = (29'(s8_gardner_product) <<< 8) >>> s8_integral_shift;

  always_comb begin
    if (proportional_shifted > 21'sd4095) begin
      proportional = 13'sd4095;
    end else if (proportional_shifted < -21'sd4096) begin
      proportional = -13'sd4096;
    end else begin
      proportional = proportional_shifted[12:0];
    end
    if (s8_timing_hold) begin
      integral_increment = 22'sd0;
    end else if (integral_shifted > 29'sd2097151) begin
      integral_increment = 22'sd2097151;
    end else if (integral_shifted < -29'sd2097152) begin
      integral_increment = -22'sd2097152;
    end else begin
      integral_increment = integral_shifted[21:0];
    end
  end

  // lock on only with the strobes nearer the symbol centres than the midpoints, with a weight and
  // with no large detector input
  assign lock_level = s8_lock_metric[15:5];
  assign timing_level = s8_timing_metric[15:5];
  assign lock_next = s8_locked ? (lock_level >= signed'({2'b0, lock_off}))
                               : ((lock_level >= signed'({2'b0, lock_on})) && (timing_level >= 11'sd32)
                                  && (s8_weight != 8'd0) && !s8_inputs_large);

  // Swap strobes and midpoints of an unlocked subcarrier whose strobes sit on the transitions.
  // The loop would leave that unstable point only slowly, so the next interpolant becomes a
  // strobe and the timing metric starts again from zero. The timing metric shows the transitions
  // at any carrier phase, so the swap does not wait for the carrier.
  assign flip = stage_strobe[8] && !stage_skip[8] && !s8_locked && (timing_level <= -11'sd32);
  assign output_valid = stage_valid[8] && stage_strobe[8] && !stage_skip[8] && active[stage_index[8]];

  logic signed [9:0]  s9_norm_i;
  logic signed [31:0] s9_carrier;
  logic signed [12:0] s9_proportional;
  logic signed [21:0] s9_integral_increment;
  logic [16:0]        s9_amplitude;
  logic [13:0]        s9_deviation;
  logic signed [15:0] s9_lock_metric;
  logic [16:0]        s9_envelope;
  logic signed [16:0] s9_rotated_metric;
  logic signed [15:0] s9_timing_metric;
  logic               s9_lock;
  logic               s9_flip;
  logic signed [18:0] s9_mu_base;
  logic signed [20:0] s9_timing_integrator;

  always_ff @(posedge stage_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      s9_norm_i <= '0;
      s9_carrier <= '0;
      s9_proportional <= '0;
      s9_integral_increment <= '0;
      s9_amplitude <= '0;
      s9_deviation <= '0;
      s9_lock_metric <= '0;
      s9_envelope <= '0;
      s9_rotated_metric <= '0;
      s9_timing_metric <= '0;
      s9_lock <= 1'b0;
      s9_flip <= 1'b0;
      s9_mu_base <= '0;
      s9_timing_integrator <= '0;
      upd_phase <= '0;
      sym_weight <= '0;
    end else begin
      s9_norm_i <= s8_norm_i;
      s9_carrier <= carrier_next;
      s9_proportional <= proportional;
      s9_integral_increment <= integral_increment;
      s9_amplitude <= s8_amplitude;
      s9_deviation <= s8_deviation;
      s9_lock_metric <= s8_lock_metric;
      s9_envelope <= s8_envelope;
      s9_rotated_metric <= s8_rotated_metric;
      s9_timing_metric <= s8_timing_metric;
      s9_lock <= lock_next;
      s9_flip <= flip;
      s9_mu_base <= s8_mu_base;
      s9_timing_integrator <= row_timing_integrator[stage_index[8]];
      upd_phase <= s8_phase_step;
      sym_weight <= s8_weight;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      upd_valid <= output_valid;
      sym_valid <= output_valid;
    end
  end

  // the symbol and NCO update words come straight from the stage 9 registers
  assign upd_index = stage_index[9];
  assign upd_freq = s9_carrier[31:8];
  assign sym_index = stage_index[9];
  assign sym_soft = s9_norm_i[9:2];
  assign sym_hard = s9_norm_i[9];

  // stage 9: next mu, timing integrator and write-back
  logic signed [22:0] timing_sum;
  logic signed [20:0] timing_next;
  logic signed [18:0] mu_next;
  logic [16:0]        mu_written;
  logic               set_pending;
  logic               strobe_written;
  logic               swap;
  logic signed [15:0] timing_metric_written;

  assign timing_sum = 23'(s9_timing_integrator) + 23'(s9_integral_increment);

  // limit the integrator to about 1,465 ppm
  always_comb begin
    if (timing_sum > 23'sd24576) begin
      timing_next = 21'sd24576;
    end else if (timing_sum < -23'sd24576) begin
      timing_next = -21'sd24576;
    end else begin
      timing_next = timing_sum[20:0];
    end
  end

  assign mu_next = (stage_strobe[9] && !stage_skip[9]) ? (s9_mu_base + 19'(s9_proportional)) : s9_mu_base;

  always_comb begin
    set_pending = 1'b0;
    if (stage_skip[9]) begin
      mu_written = mu_next[16:0];
    end else if (mu_next >= 19'sd65536) begin
      mu_written = 17'(mu_next - 19'sd65536);
    end else begin
      mu_written = mu_next[16:0];
      set_pending = stage_new[9];
    end
  end

  // A swap waits for a strobe that sets no second interpolant of its pair, whose carrier update
  // would otherwise come 9 cycles late.
  assign swap = s9_flip && !set_pending;
  assign strobe_written = stage_skip[9] ? stage_strobe[9] : (!stage_strobe[9] || swap);
  assign timing_metric_written = swap ? 16'sd0 : s9_timing_metric;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      timing_load[k] = stage_valid[9] && (stage_index[9] == 3'(k));
      strobe_load[k] = timing_load[k] && stage_strobe[9] && !stage_skip[9];
      mid_load[k] = timing_load[k] && !stage_strobe[9] && !stage_skip[9];
    end
  end

  // subcarrier state rows
  for (genvar k = 0; k < N; k++) begin : g_row
    loop_state u_state (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (scan_en),
      .clear                   (!active[k]),
      .sample_load             (accept[k]),
      .sample_i                (in_i[k]),
      .sample_q                (in_q[k]),
      .timing_load             (timing_load[k]),
      .strobe_load             (strobe_load[k]),
      .mid_load                (mid_load[k]),
      .next_mu                 (mu_written),
      .next_strobe             (strobe_written),
      .next_timing_integrator  (timing_next),
      .next_carrier_integrator (s9_carrier),
      .next_amplitude          (s9_amplitude),
      .next_deviation          (s9_deviation),
      .next_envelope           (s9_envelope),
      .next_lock_metric        (s9_lock_metric),
      .next_rotated_metric     (s9_rotated_metric),
      .next_timing_metric      (timing_metric_written),
      .next_normalized         (s9_norm_i),
      .previous_i              (row_previous_i[k]),
      .previous_q              (row_previous_q[k]),
      .current_i               (row_current_i[k]),
      .current_q               (row_current_q[k]),
      .mu                      (row_mu[k]),
      .strobe_next             (row_strobe_next[k]),
      .timing_integrator       (row_timing_integrator[k]),
      .carrier_integrator      (row_carrier_integrator[k]),
      .amplitude               (row_amplitude[k]),
      .deviation               (row_deviation[k]),
      .envelope                (row_envelope[k]),
      .lock_metric             (row_lock_metric[k]),
      .rotated_metric          (row_rotated_metric[k]),
      .timing_metric           (row_timing_metric[k]),
      .strobe_i                (row_strobe_i[k]),
      .mid_i                   (row_mid_i[k])
    );

    loop_weight u_weight (.deviation(row_deviation[k]), .weight(weight[k]));

    // Find whether the next sample yields a midpoint and then a strobe from the same pair. The
    // midpoint's step is 1.0 plus the integrator's trim, so mu + trim below zero needs a second
    // interpolant at mu + 1.0 + trim, which lies between 0xF000 and 0xFFFF.
    logic [12:0] midpoint_sum;

    assign midpoint_sum = 13'(row_mu[k][11:0]) + 13'(row_timing_integrator[k][19:8]);
    assign second_due[k] = !row_strobe_next[k] && (row_mu[k][16:12] == 5'd0) && row_timing_integrator[k][20] && !midpoint_sum[12];
    assign second_mu[k] = midpoint_sum[11:0];

    assign freq_corr[k] = row_carrier_integrator[k][31:8];
  end

  // Read around the state rows while a second entry follows its midpoint closely, since the
  // midpoint writes its value, mu and strobe flag back only in stage 9. The row's own mu and trim
  // still give the strobe's mu until then.
  assign behind_7 = stage_valid[7] && (stage_index[7] == stage_index[6]);
  assign behind_8 = stage_valid[8] && (stage_index[8] == stage_index[6]);
  assign behind_9 = stage_valid[9] && (stage_index[9] == stage_index[6]);

  always_comb begin
    if (behind_7) begin
      mid_read = s7_norm_i;
    end else if (behind_8) begin
      mid_read = s8_norm_i;
    end else if (behind_9) begin
      mid_read = s9_norm_i;
    end else begin
      mid_read = row_mid_i[stage_index[6]];
    end
  end

  assign mu_read = (behind_7 || behind_8 || behind_9) ? {5'b01111, second_mu[stage_index[6]]} : row_mu[stage_index[6]];

  // busy, pending and lock flags
  logic [N-1:0] busy_next;
  logic [N-1:0] pending_next;
  logic [N-1:0] locked_next;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      busy_next[k] = (busy[k] && !timing_load[k]) || issue_load[k];
      pending_next[k] = active[k] && ((pending[k] && !issue_second[k]) || (accept[k] && second_due[k])
                                      || (timing_load[k] && set_pending && stage_strobe[9]));
      locked_next[k] = active[k] && (strobe_load[k] ? s9_lock : locked[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      pending <= '0;
      locked <= '0;
    end else begin
      busy <= busy_next;
      pending <= pending_next;
      locked <= locked_next;
    end
  end

  assign lock_mask = locked;

  // at most one front end delivers in a cycle
  a_single_delivery: assert property (@(posedge clk) disable iff (!rst_n) $countones(in_valid) <= 1);

  for (genvar k = 0; k < N; k++) begin : g_check
    logic [STAGES-1:0] in_flight;

    always_comb begin
      for (int s = 1; s <= STAGES; s++) begin
        in_flight[s-1] = stage_valid[s] && (stage_index[s] == 3'(k));
      end
    end

    // at most a midpoint and the strobe behind it in the pipeline
    a_two_in_flight: assert property (@(posedge clk) disable iff (!rst_n) $countones(in_flight) <= 2);

    // a midpoint's write-back agrees with the second entry set when its sample arrived
    a_early_second: assert property (@(posedge clk) disable iff (!rst_n)
      !(timing_load[k] && active[k] && stage_new[9] && !stage_skip[9] && !stage_strobe[9])
      || (set_pending == (pending[k] || $countones(in_flight) == 2)));

    // no new sample while a second entry waits or runs
    a_sample_spacing: assert property (@(posedge clk) disable iff (!rst_n) !accept[k] || (!pending[k] && !busy[k] && in_flight == '0));

    // a pending entry is never overwritten or dropped
    a_pending_kept: assert property (@(posedge clk) disable iff (!rst_n) !(timing_load[k] && set_pending && stage_strobe[9]) || !pending[k]);
    a_pending_issued: assert property (@(posedge clk) disable iff (!rst_n) !(pending[k] && !issue_second[k] && active[k]) || pending_next[k]);
  end

endmodule
