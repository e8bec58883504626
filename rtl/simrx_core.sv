// SIMRX core

module simrx_core
  import simrx_pkg::*;
#(
  parameter int N = NUM_SUBCARRIERS
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_en,

  input  logic       adc_clk,
  input  logic [9:0] adc_data,
  input  logic       adc_ovr,

  input  logic       ring_clk,
  input  logic       ring_frame,
  input  logic       ring_din,
  output logic       ring_dout,

  output logic       out_clk,
  output logic [4:0] gain,
  output logic [3:0] soft_decision,
  output logic       soft_valid,
  output logic       rx_lock,

  output logic       bist_done,
  output logic       bist_fail
);

  // clocks
  logic adc_clk_int;
  logic ring_clk_int;
  logic div4_raw;
  logic div4_raw_buffered;
  logic div4_clk;

  // resets
  logic rx_reset;
  logic rx_reset_masked;
  logic core_reset_in_n;
  logic divider_rst_n;
  logic ring_rst_n;
  logic core_rst_n;
  logic adc_rst_n;
  logic div4_rst_n;

  // configuration
  logic [N-1:0]       cfg_sc_enable;
  logic               cfg_agc_enable;
  logic [4:0]         cfg_manual_gain;
  logic [8:0]         cfg_nfs_threshold;
  logic [11:0]        cfg_high_target;
  logic [11:0]        cfg_low_target;
  logic [3:0]         cfg_decay_windows;
  logic [3:0]         cfg_carrier_kp;
  logic [3:0]         cfg_carrier_ki;
  logic [3:0]         cfg_timing_kp;
  logic [3:0]         cfg_timing_ki;
  logic [8:0]         cfg_lock_on;
  logic [8:0]         cfg_lock_off;
  logic [N-1:0][23:0] cfg_freq_word;
  logic               config_loaded;

  // samples
  logic               sample_valid;
  logic signed [9:0]  sample;
  logic               sample_ovr;
  logic               sample_rail;
  logic               fifo_overflow;
  logic [4:0]         agc_gain;
  logic [11:0]        nfs_count_last;
  logic [11:0]        ovr_count_last;
  logic [4:0]         phase25;

  // front ends and loop engine
  logic [N-1:0]              fe_valid;
  logic [N-1:0][11:0]        fe_i;
  logic [N-1:0][11:0]        fe_q;
  logic                      upd_valid;
  logic [2:0]                upd_index;
  logic [23:0]               upd_freq;
  logic [23:0]               upd_phase;
  logic                      sym_valid;
  logic [2:0]                sym_index;
  logic [7:0]                sym_soft;
  logic [7:0]                sym_weight;
  logic                      sym_hard;
  logic [N-1:0]              lock_mask;
  logic [N-1:0][7:0]         weight;
  logic [N-1:0][23:0]        freq_corr;

  // combiner and alignment store
  logic [N-1:0]              align_men;
  logic [N-1:0]              align_wen;
  logic [N-1:0]              align_ren;
  logic [N-1:0][7:0]         align_addr;
  logic [N-1:0][31:0]        align_din;
  logic [N-1:0][31:0]        align_dout;
  logic [3:0]                soft_value;
  logic                      soft_toggle;
  logic                      combiner_lock;
  logic [N-1:0]              aligned_mask;
  logic [N-1:0]              inverted_mask;
  logic [15:0]               released_count;
  logic [8:0]                release_tag;

  // fade log
  logic                      fade_read_req;
  logic [7:0]                fade_read_addr;
  logic                      fade_read_ack;
  logic [63:0]               fade_read_data;
  logic [7:0]                fade_write_pointer;
  logic                      fade_wrapped;
  logic                      log_men;
  logic                      log_wen;
  logic                      log_ren;
  logic [7:0]                log_addr;
  logic [63:0]               log_din;
  logic [63:0]               log_dout;

  // memory BIST
  logic                      bist_en_sync;
  logic                      bist_active;
  logic                      bist_done_core;
  logic                      bist_fail_core;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [7:0]                bist_addr;
  logic                      bist_din_word;

  // select the test clock for every domain in test mode
  clock_mux u_adc_clock_mux (
    .clk0    (adc_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (adc_clk_int)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clk_int)
  );

  // divide the core clock by four
  reset_sync u_divider_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (divider_rst_n)
  );

  clock_divider u_clock_divider (
    .clk   (core_clk),
    .rst_n (divider_rst_n),
    .div4  (div4_raw)
  );

  clock_buffer u_div4_buf (
    .clk_in  (div4_raw),
    .clk_out (div4_raw_buffered)
  );

  clock_mux u_div4_clock_mux (
    .clk0    (div4_raw_buffered),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (div4_clk)
  );

  // Forward the divided clock from ahead of the test mux. The divider's flops are scan chain links, so in
  // scan shift out_clk carries their shifted data.
  assign out_clk = div4_raw_buffered;

  // synchronize resets per domain
  assign rx_reset_masked = rx_reset && !test_mode;
  assign core_reset_in_n = rst_n && !rx_reset_masked;

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk_int),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk       (adc_clk_int),
    .rst_n_in  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  reset_sync u_div4_reset_sync (
    .clk       (div4_clk),
    .rst_n_in  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (div4_rst_n)
  );

  // register ring
  reg_ring #(
    .N (N)
  ) u_reg_ring (
    .ring_clk          (ring_clk_int),
    .ring_rst_n        (ring_rst_n),
    .ring_frame        (ring_frame),
    .ring_din          (ring_din),
    .ring_dout         (ring_dout),
    .rx_reset          (rx_reset),
    .bist_done_pad     (bist_done),
    .bist_fail_pad     (bist_fail),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .bist_done         (bist_done_core),
    .bist_fail         (bist_fail_core),
    .cfg_sc_enable     (cfg_sc_enable),
    .cfg_agc_enable    (cfg_agc_enable),
    .cfg_manual_gain   (cfg_manual_gain),
    .cfg_nfs_threshold (cfg_nfs_threshold),
    .cfg_high_target   (cfg_high_target),
    .cfg_low_target    (cfg_low_target),
    .cfg_decay_windows (cfg_decay_windows),
    .cfg_carrier_kp    (cfg_carrier_kp),
    .cfg_carrier_ki    (cfg_carrier_ki),
    .cfg_timing_kp     (cfg_timing_kp),
    .cfg_timing_ki     (cfg_timing_ki),
    .cfg_lock_on       (cfg_lock_on),
    .cfg_lock_off      (cfg_lock_off),
    .cfg_freq_word     (cfg_freq_word),
    .config_loaded     (config_loaded),
    .fifo_overflow     (fifo_overflow),
    .rx_lock           (combiner_lock),
    .lock_mask         (lock_mask),
    .aligned_mask      (aligned_mask),
    .inverted_mask     (inverted_mask),
    .gain              (agc_gain),
    .nfs_count_last    (nfs_count_last),
    .ovr_count_last    (ovr_count_last),
    .released_count    (released_count),
    .release_tag       (release_tag),
    .weight            (weight),
    .freq_corr         (freq_corr),
    .write_pointer     (fade_write_pointer),
    .wrapped           (fade_wrapped),
    .read_req          (fade_read_req),
    .read_addr         (fade_read_addr),
    .read_ack          (fade_read_ack),
    .read_data         (fade_read_data)
  );

  // ADC capture and gain control
  adc_capture u_adc_capture (
    .adc_clk       (adc_clk_int),
    .adc_rst_n     (adc_rst_n),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .sample_ovr    (sample_ovr),
    .sample_rail   (sample_rail),
    .fifo_overflow (fifo_overflow)
  );

  agc u_agc (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .run            (config_loaded),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_ovr     (sample_ovr),
    .sample_rail    (sample_rail),
    .nfs_threshold  (cfg_nfs_threshold),
    .high_target    (cfg_high_target),
    .low_target     (cfg_low_target),
    .decay_windows  (cfg_decay_windows),
    .agc_enable     (cfg_agc_enable),
    .manual_gain    (cfg_manual_gain),
    .gain           (agc_gain),
    .nfs_count_last (nfs_count_last),
    .ovr_count_last (ovr_count_last)
  );

  // front ends
  decimation_counter u_decimation_counter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .run          (config_loaded),
    .sample_valid (sample_valid),
    .phase25      (phase25)
  );

  for (genvar k = 0; k < N; k++) begin : g_front_end
    front_end #(
      .INDEX (k)
    ) u_front_end (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .run          (config_loaded && cfg_sc_enable[k]),
      .sample_valid (sample_valid),
      .sample       (sample),
      .phase25      (phase25),
      .freq_word    (cfg_freq_word[k]),
      .upd_valid    (upd_valid),
      .upd_index    (upd_index),
      .upd_freq     (upd_freq),
      .upd_phase    (upd_phase),
      .out_valid    (fe_valid[k]),
      .out_i        (fe_i[k]),
      .out_q        (fe_q[k])
    );
  end

  // shared loop engine
  loop_engine u_loop_engine (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .run        (config_loaded),
    .in_valid   (fe_valid),
    .in_i       (fe_i),
    .in_q       (fe_q),
    .carrier_kp (cfg_carrier_kp),
    .carrier_ki (cfg_carrier_ki),
    .timing_kp  (cfg_timing_kp),
    .timing_ki  (cfg_timing_ki),
    .lock_on    (cfg_lock_on),
    .lock_off   (cfg_lock_off),
    .sc_enable  (cfg_sc_enable),
    .upd_valid  (upd_valid),
    .upd_index  (upd_index),
    .upd_freq   (upd_freq),
    .upd_phase  (upd_phase),
    .sym_valid  (sym_valid),
    .sym_index  (sym_index),
    .sym_soft   (sym_soft),
    .sym_weight (sym_weight),
    .sym_hard   (sym_hard),
    .lock_mask  (lock_mask),
    .weight     (weight),
    .freq_corr  (freq_corr)
  );

  // alignment and combining
  combiner #(
    .N (N)
  ) u_combiner (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .run            (config_loaded),
    .bist_en_sync   (bist_en_sync),
    .sc_enable      (cfg_sc_enable),
    .sym_valid      (sym_valid),
    .sym_index      (sym_index),
    .sym_soft       (sym_soft),
    .sym_weight     (sym_weight),
    .sym_hard       (sym_hard),
    .lock_mask      (lock_mask),
    .align_men      (align_men),
    .align_wen      (align_wen),
    .align_ren      (align_ren),
    .align_addr     (align_addr),
    .align_din      (align_din),
    .align_dout     (align_dout),
    .soft_value     (soft_value),
    .soft_toggle    (soft_toggle),
    .rx_lock        (combiner_lock),
    .aligned_mask   (aligned_mask),
    .inverted_mask  (inverted_mask),
    .released_count (released_count),
    .release_tag    (release_tag)
  );

  for (genvar k = 0; k < N; k++) begin : g_align
    sram_256x32 u_align (
      .clk       (core_clk),
      .men       (align_men[k]),
      .wen       (align_wen[k]),
      .ren       (align_ren[k]),
      .addr      (align_addr[k]),
      .din       (align_din[k]),
      .bist_en   (bist_active),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  ({32{bist_din_word}}),
      .dout_q    (align_dout[k])
    );
  end

  // fade log
  fade_log #(
    .N (N)
  ) u_fade_logger (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (config_loaded),
    .weight        (weight),
    .lock_mask     (lock_mask),
    .gain          (agc_gain),
    .read_req      (fade_read_req),
    .read_addr     (fade_read_addr),
    .read_ack      (fade_read_ack),
    .read_data     (fade_read_data),
    .write_pointer (fade_write_pointer),
    .wrapped       (fade_wrapped),
    .log_men       (log_men),
    .log_wen       (log_wen),
    .log_ren       (log_ren),
    .log_addr      (log_addr),
    .log_din       (log_din),
    .log_dout      (log_dout)
  );

  sram_256x64 u_fade_log (
    .clk       (core_clk),
    .men       (log_men),
    .wen       (log_wen),
    .ren       (log_ren),
    .addr      (log_addr),
    .din       (log_din),
    .bist_en   (bist_active),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_din_word}}),
    .dout_q    (log_dout)
  );

  // memory BIST
  sync_2ff u_bist_en_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_en),
    .q     (bist_en_sync)
  );

  mbist #(
    .N (N)
  ) u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bist_en_sync  (bist_en_sync),
    .bist_active   (bist_active),
    .bist_done     (bist_done_core),
    .bist_fail     (bist_fail_core),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din_word (bist_din_word),
    .align_dout    (align_dout),
    .log_dout      (log_dout)
  );

  // The combiner keeps its own copy of the BIST flag
  a_bist_flag_copy: assert property (@(posedge core_clk) disable iff (!core_rst_n) u_combiner.bist_active == bist_active);

  // forwarded outputs
  output_if u_output_if (
    .div4_clk      (div4_clk),
    .div4_rst_n    (div4_rst_n),
    .gain_in       (agc_gain),
    .soft_value    (soft_value),
    .soft_toggle   (soft_toggle),
    .rx_lock_in    (combiner_lock),
    .gain          (gain),
    .soft_decision (soft_decision),
    .soft_valid    (soft_valid),
    .rx_lock       (rx_lock)
  );

endmodule
