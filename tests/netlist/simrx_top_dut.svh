// Bench instance of simrx_top

  wire [4:0] gain;
  wire [3:0] soft_out;
  wire       out_clk;
  wire       soft_valid;
  wire       rx_lock;
  wire       ring_dout;
  wire [3:0] scan_out;
  wire       bist_done;
  wire       bist_fail;

  // Hold the ADC bus at mid-scale and the ring inputs idle
  simrx_top dut (
    .adc_clk    (adc_clk),
    .adc_ovr    (1'b0),
    .adc_data   (10'd512),
    .ring_clk   (ring_clk),
    .ring_frame (1'b0),
    .ring_din   (1'b0),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .test_mode  (test_mode),
    .gain       (gain),
    .out_clk    (out_clk),
    .soft_valid (soft_valid),
    .\soft      (soft_out),
    .rx_lock    (rx_lock),
    .ring_dout  (ring_dout),
    .scan_out   (scan_out),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );
