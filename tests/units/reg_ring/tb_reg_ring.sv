// Register ring unit test

`timescale 1ps / 1ps

module tb_reg_ring;
  import simrx_pkg::*;

  localparam int N = NUM_SUBCARRIERS;
  localparam int SHADOWS = 6 + N;
  localparam int RING_HALF = 25000;
  localparam int CORE_HALF = 3571;

  // clocks and resets
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_reset_extra = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;

  // ring pins
  logic ring_frame = 1'b0;
  logic ring_din = 1'b0;
  logic ring_dout;
  logic rx_reset;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic bist_done_pad;
  logic bist_fail_pad;

  // core copies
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

  // status sources
  logic               fifo_overflow = 1'b1;
  logic               rx_lock = 1'b1;
  logic [N-1:0]       lock_mask = N'(6'b101101);
  logic [N-1:0]       aligned_mask = N'(6'b100110);
  logic [N-1:0]       inverted_mask = N'(6'b010010);
  logic [4:0]         gain = 5'd21;
  logic [11:0]        nfs_count_last = 12'hABC;
  logic [11:0]        ovr_count_last = 12'h123;
  logic [15:0]        released_count = 16'hBEEF;
  logic [8:0]         release_tag = 9'h1A5;
  logic [N-1:0][7:0]  weight;
  logic [N-1:0][23:0] freq_corr;
  logic [7:0]         write_pointer = 8'h5C;
  logic               wrapped = 1'b1;

  // fade log model
  logic               read_req;
  logic [7:0]         read_addr;
  logic               read_ack = 1'b0;
  logic [63:0]        read_data = '0;

  int errors = 0;
  int checks = 0;
  logic [31:0] shadow_model [SHADOWS];
  logic [31:0] fade_addr_model = '0;
  logic [31:0] fade_high_model = '0;
  int max_read_latency = 0;

  always #(RING_HALF) ring_clk = ~ring_clk;

  // start the core clock at a phase set by the seed
  initial begin
    int start;
    if (!$value$plusargs("seed=%d", start)) begin
      start = 1;
    end
    #((start * 1777) % (2 * CORE_HALF) + 1);
    forever #(CORE_HALF) clk = ~clk;
  end

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n && !rx_reset && !core_reset_extra),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reg_ring u_dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_frame        (ring_frame),
    .ring_din          (ring_din),
    .ring_dout         (ring_dout),
    .rx_reset          (rx_reset),
    .bist_done_pad     (bist_done_pad),
    .bist_fail_pad     (bist_fail_pad),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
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
    .rx_lock           (rx_lock),
    .lock_mask         (lock_mask),
    .aligned_mask      (aligned_mask),
    .inverted_mask     (inverted_mask),
    .gain              (gain),
    .nfs_count_last    (nfs_count_last),
    .ovr_count_last    (ovr_count_last),
    .released_count    (released_count),
    .release_tag       (release_tag),
    .weight            (weight),
    .freq_corr         (freq_corr),
    .write_pointer     (write_pointer),
    .wrapped           (wrapped),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .read_ack          (read_ack),
    .read_data         (read_data)
  );

  // answer fade log reads four cycles later
  logic [3:0] fade_delay = '0;
  logic [7:0] fade_addr_q = '0;
  always @(posedge clk) begin
    read_ack <= 1'b0;
    fade_delay <= {fade_delay[2:0], read_req};
    if (read_req) begin
      fade_addr_q <= read_addr;
    end
    if (fade_delay[3]) begin
      read_ack  <= 1'b1;
      read_data <= fade_record(fade_addr_q);
    end
  end

  function automatic logic [63:0] fade_record(input logic [7:0] address);
    return {24'hC0FFEE, address, 24'h5A5A00, ~address};
  endfunction

  // field masks of the writable registers
  function automatic logic [31:0] field_mask(input int index);
    case (index)
      0: return 32'h1F01_0001 | (32'((1 << N) - 1) << 8);
      1: return 32'h0000_01FF;
      2: return 32'h0FFF_0FFF;
      3: return 32'h0000_000F;
      4: return 32'h0000_FFFF;
      5: return 32'h01FF_01FF;
      default: return 32'h00FF_FFFF;
    endcase
  endfunction

  function automatic logic [6:0] shadow_address(input int index);
    return (index < 6) ? 7'(1 + index) : 7'(16 + index - 6);
  endfunction

  function automatic void check(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endfunction

  // send one frame and return the response of the frame before it
  task automatic frame(input logic write, input logic [6:0] address, input logic [31:0] data,
                       input int bits, input int gap, output logic [39:0] previous);
    logic [39:0] word;
    word = {write, address, data};
    previous = '0;
    for (int i = 0; i < bits; i++) begin
      @(negedge ring_clk);
      ring_frame = 1'b1;
      ring_din = (i < 40) ? word[39 - i] : 1'b0;
      if (i < 40) begin
        previous[39 - i] = ring_dout;
      end
    end
    @(negedge ring_clk);
    ring_frame = 1'b0;
    ring_din = 1'b0;
    repeat (gap - 1) @(negedge ring_clk);
  endtask

  // run one access and return its own response
  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        input int gap, output logic [39:0] response);
    logic [39:0] ignored;
    frame(write, address, data, 40, gap, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
  endtask

  task automatic write_shadow(input int index, input logic [31:0] value);
    logic [39:0] response;
    access(1'b1, shadow_address(index), value, 2, response);
    check($sformatf("write echo %02h", shadow_address(index)), 64'(response),
          64'({1'b1, shadow_address(index), value}));
    shadow_model[index] = value & field_mask(index);
    if (index == 0) begin
      shadow_model[0][0] = 1'b0;
    end
  endtask

  // compare every core copy with the shadow model
  task automatic check_core_copies(input string when);
    logic [31:0] word;
    word = '0;
    word[8 +: N] = cfg_sc_enable;
    word[16] = cfg_agc_enable;
    word[28:24] = cfg_manual_gain;
    check({when, " CONTROL"}, 64'(word), 64'(shadow_model[0]));
    check({when, " AGC_THRESHOLD"}, 64'(cfg_nfs_threshold), 64'(shadow_model[1]));
    check({when, " AGC_TARGETS"}, 64'({4'b0, cfg_low_target, 4'b0, cfg_high_target}), 64'(shadow_model[2]));
    check({when, " AGC_DECAY"}, 64'(cfg_decay_windows), 64'(shadow_model[3]));
    check({when, " LOOP_GAINS"}, 64'({cfg_timing_ki, cfg_timing_kp, cfg_carrier_ki, cfg_carrier_kp}), 64'(shadow_model[4]));
    check({when, " LOCK_LEVELS"}, 64'({7'b0, cfg_lock_off, 7'b0, cfg_lock_on}), 64'(shadow_model[5]));
    for (int k = 0; k < N; k++) begin
      check($sformatf("%s FREQ_%0d", when, k), 64'(cfg_freq_word[k]), 64'(shadow_model[6 + k]));
    end
    check({when, " config_loaded"}, 64'(config_loaded), 64'd1);
  endtask

  task automatic wait_loaded(input int limit);
    int count;
    count = 0;
    while (!config_loaded && count < limit) begin
      @(posedge ring_clk);
      count++;
    end
    // let the last transfer finish its handshake
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic set_rx_reset(input logic value);
    logic [39:0] ignored;
    frame(1'b1, ADDR_CONTROL, shadow_model[0] | 32'(value), 40, 2, ignored);
  endtask

  // expected value of a core register
  function automatic logic [31:0] core_value(input logic [6:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      ADDR_STATUS: begin
        value[0] = 1'b1;
        value[3] = rx_lock;
        value[4] = fifo_overflow;
        value[15:8] = 8'(lock_mask);
        value[23:16] = 8'(aligned_mask);
        value[28:24] = gain;
      end
      ADDR_AGC_STATUS: value = {4'b0, ovr_count_last, 4'b0, nfs_count_last};
      ADDR_SYMBOLS: value = {7'b0, release_tag, released_count};
      ADDR_FADE_WPTR: value = {23'b0, wrapped, write_pointer};
      ADDR_FADE_DATA_LO: value = 32'(fade_record(fade_addr_model[7:0]));
      default: begin
        if (address >= ADDR_SC_STATUS && address < 7'(ADDR_SC_STATUS + N)) begin
          value[0] = lock_mask[address - ADDR_SC_STATUS];
          value[1] = aligned_mask[address - ADDR_SC_STATUS];
          value[2] = inverted_mask[address - ADDR_SC_STATUS];
          value[15:8] = weight[address - ADDR_SC_STATUS];
          value[31:16] = 16'(freq_corr[address - ADDR_SC_STATUS] >> 8);
        end
      end
    endcase
    return value;
  endfunction

  // read a core register and measure the answer latency from the frame end
  task automatic read_core(input logic [6:0] address);
    logic [39:0] ignored;
    logic [39:0] response;
    int latency;
    frame(1'b0, address, 32'hFFFF_FFFF, 40, 1, ignored);
    latency = 0;
    for (int i = 1; i < 16; i++) begin
      @(posedge ring_clk);
      #1;
      if (ring_dout && latency == 0) begin
        latency = i;
      end
    end
    if (latency > max_read_latency) begin
      max_read_latency = latency;
    end
    @(negedge ring_clk);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    check($sformatf("read %02h", address), 64'(response), 64'({1'b1, address, core_value(address)}));
    if (address == ADDR_FADE_DATA_LO) begin
      fade_high_model = 32'(fade_record(fade_addr_model[7:0]) >> 32);
    end
  endtask

  // read the SC_STATUS addresses of absent subcarriers with a one-edge gap, which a ring-side
  // answer must meet
  task automatic check_absent_status(input string when);
    logic [39:0] ignored;
    logic [39:0] response;
    for (int k = N; k < 8; k++) begin
      frame(1'b0, 7'(ADDR_SC_STATUS + k), 32'h0, 40, 1, ignored);
      frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
      check($sformatf("SC_STATUS_%0d %s with a one-edge gap", k, when), 64'(response),
            64'({1'b1, 7'(ADDR_SC_STATUS + k), 32'h0}));
    end
  endtask

  // return the shadow model to its reset values
  task automatic reset_model();
    for (int j = 0; j < 6; j++) begin
      shadow_model[j] = '0;
    end
    shadow_model[0] = 32'h1001_0000 | (32'((1 << N) - 1) << 8);
    shadow_model[1] = 32'(NFS_THRESHOLD_RESET);
    shadow_model[2] = {4'b0, LOW_TARGET_RESET, 4'b0, HIGH_TARGET_RESET};
    shadow_model[3] = 32'(DECAY_RESET);
    shadow_model[4] = {16'b0, TIMING_KI_RESET, TIMING_KP_RESET, CARRIER_KI_RESET, CARRIER_KP_RESET};
    shadow_model[5] = {7'b0, LOCK_OFF_RESET, 7'b0, LOCK_ON_RESET};
    for (int k = 0; k < N; k++) begin
      shadow_model[6 + k] = 32'(FREQ_DEFAULT_WORDS[24 * k +: 24]);
    end
    fade_addr_model = '0;
  endtask

  // stop a hung run
  initial begin
    #(64'd20_000_000_000);
    $display("FAIL reg_ring: watchdog after %0d checks", checks);
    $finish;
  end

  logic [39:0] response;
  logic [39:0] ignored;
  int seed;
  int load_edges;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < N; k++) begin
      weight[k] = 8'(8'h30 + k);
      freq_corr[k] = 24'(24'h123456 * (k + 1));
    end
    reset_model();

    // leave reset
    $display("reset and first configuration load");
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    load_edges = 0;
    while (!config_loaded) begin
      @(posedge ring_clk);
      load_edges++;
    end
    $display("  config_loaded after %0d ring edges from rst_n release", load_edges);
    repeat (12) @(posedge ring_clk);
    check_core_copies("reset values");

    // access in the first ring cycle after a ring reset
    $display("access right after the ring reset");
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    @(posedge ring_rst_n);
    frame(1'b1, ADDR_AGC_DECAY, 32'h9, 40, 2, ignored);
    shadow_model[3] = 32'h9;
    access(1'b0, ADDR_AGC_DECAY, 32'h0, 2, response);
    check("AGC_DECAY after first frame", 64'(response), 64'({1'b1, ADDR_AGC_DECAY, 32'h9}));
    wait_loaded(400);
    check_core_copies("first frame after reset");

    // identity and unlisted addresses
    $display("ring-side reads");
    access(1'b0, ADDR_ID, 32'h0, 2, response);
    check("ID", 64'(response), 64'({1'b1, ADDR_ID, CHIP_ID}));
    access(1'b0, 7'h0A, 32'h0, 2, response);
    check("unlisted 0A", 64'(response), 64'({1'b1, 7'h0A, 32'h0}));
    access(1'b0, ADDR_CONFIG_DONE, 32'h0, 2, response);
    check("CONFIG_DONE read", 64'(response), 64'({1'b1, ADDR_CONFIG_DONE, 32'h0}));
    access(1'b1, ADDR_ID, 32'hDEAD_BEEF, 2, response);
    access(1'b0, ADDR_ID, 32'h0, 2, response);
    check("ID after write", 64'(response), 64'({1'b1, ADDR_ID, CHIP_ID}));

    // write every shadow and read it back
    $display("shadow writes and reads");
    for (int j = 0; j < SHADOWS; j++) begin
      write_shadow(j, $urandom() & ~32'h1);
    end
    access(1'b1, ADDR_FADE_ADDR, 32'hFFFF_FF37, 2, response);
    fade_addr_model = 32'h37;
    for (int j = 0; j < SHADOWS; j++) begin
      access(1'b0, shadow_address(j), 32'h0, 2, response);
      check($sformatf("read back %02h", shadow_address(j)), 64'(response),
            64'({1'b1, shadow_address(j), shadow_model[j]}));
    end
    access(1'b0, ADDR_FADE_ADDR, 32'h0, 2, response);
    check("read back FADE_ADDR", 64'(response), 64'({1'b1, ADDR_FADE_ADDR, 32'h37}));
    repeat (100) @(posedge ring_clk);
    check_core_copies("after writes");

    // core registers
    $display("core register reads");
    read_core(ADDR_STATUS);
    read_core(ADDR_AGC_STATUS);
    read_core(ADDR_SYMBOLS);
    read_core(ADDR_FADE_WPTR);
    for (int k = 0; k < 8; k++) begin
      read_core(7'(ADDR_SC_STATUS + k));
    end
    read_core(ADDR_FADE_DATA_LO);
    access(1'b0, ADDR_FADE_DATA_HI, 32'h0, 2, response);
    check("FADE_DATA_HI", 64'(response), 64'({1'b1, ADDR_FADE_DATA_HI, fade_high_model}));
    $display("  longest core read answer: %0d ring edges after the frame end", max_read_latency);

    check_absent_status("running");

    // a core read answered before the core is done is invalid
    frame(1'b0, ADDR_STATUS, 32'h0, 40, 1, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    check("core read with a one-edge gap", 64'(response), 64'({1'b0, ADDR_STATUS, 32'h0}));

    // a dropped FADE_DATA_LO answer leaves FADE_DATA_HI alone
    access(1'b1, ADDR_FADE_ADDR, 32'h44, 2, response);
    frame(1'b0, ADDR_FADE_DATA_LO, 32'h0, 40, 1, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    check("FADE_DATA_LO with a one-edge gap", 64'(response), 64'({1'b0, ADDR_FADE_DATA_LO, 32'h0}));
    access(1'b0, ADDR_FADE_DATA_HI, 32'h0, 2, response);
    check("FADE_DATA_HI after a dropped answer", 64'(response), 64'({1'b1, ADDR_FADE_DATA_HI, fade_high_model}));
    fade_addr_model = 32'h44;
    read_core(ADDR_FADE_DATA_LO);
    access(1'b0, ADDR_FADE_DATA_HI, 32'h0, 2, response);
    check("FADE_DATA_HI after a second record", 64'(response), 64'({1'b1, ADDR_FADE_DATA_HI, fade_high_model}));

    // answers that meet the start of the next frame
    for (int gap = 2; gap < 10; gap++) begin
      access(1'b1, ADDR_FADE_ADDR, 32'(8'h50 + gap), 2, response);
      frame(1'b0, ADDR_FADE_DATA_LO, 32'h0, 40, gap, ignored);
      frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
      if (response[39]) begin
        fade_addr_model = 32'(8'h50 + gap);
        check($sformatf("FADE_DATA_LO with gap %0d", gap), 64'(response),
              64'({1'b1, ADDR_FADE_DATA_LO, core_value(ADDR_FADE_DATA_LO)}));
        fade_high_model = 32'(fade_record(fade_addr_model[7:0]) >> 32);
      end
      access(1'b0, ADDR_FADE_DATA_HI, 32'h0, 2, response);
      check($sformatf("FADE_DATA_HI with gap %0d", gap), 64'(response),
            64'({1'b1, ADDR_FADE_DATA_HI, fade_high_model}));
    end

    // frames of bad length
    $display("frames of bad length");
    frame(1'b1, 7'h10, 32'h00AB_CDEF, 39, 2, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    check("39-bit frame response", 64'(response), 64'(0));
    frame(1'b1, 7'h10, 32'h00AB_CDEF, 41, 2, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    check("41-bit frame response", 64'(response), 64'(0));
    frame(1'b1, 7'h10, 32'h00AB_CDEF, 1, 2, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    check("1-bit frame response", 64'(response), 64'(0));
    access(1'b0, 7'h10, 32'h0, 2, response);
    check("FREQ_0 after bad frames", 64'(response), 64'({1'b1, 7'h10, shadow_model[6]}));
    repeat (20) @(posedge ring_clk);
    check_core_copies("after bad frames");

    // core in reset: reads invalid, writes kept in the shadow
    $display("accesses while the core is in reset");
    set_rx_reset(1'b1);
    repeat (6) @(posedge ring_clk);
    check("config_loaded in reset", 64'(config_loaded), 64'd0);
    access(1'b0, ADDR_STATUS, 32'h0, 20, response);
    check("core read in reset", 64'(response), 64'({1'b0, ADDR_STATUS, 32'h0}));
    check_absent_status("in reset");
    write_shadow(6, 32'h0055_AA55);
    access(1'b0, ADDR_CONTROL, 32'h0, 2, response);
    check("CONTROL in reset", 64'(response), 64'({1'b1, ADDR_CONTROL, shadow_model[0] | 32'h1}));
    set_rx_reset(1'b0);

    // read in the first ring cycle after the release
    frame(1'b0, ADDR_STATUS, 32'h0, 40, 20, ignored);
    frame(1'b0, ADDR_ID, 32'h0, 40, 2, response);
    checks++;
    if (response !== {1'b0, ADDR_STATUS, 32'h0} && response[39:32] !== {1'b1, ADDR_STATUS}) begin
      errors++;
      $display("FAIL read right after rx_reset release: %h", response);
    end
    wait_loaded(400);
    read_core(ADDR_STATUS);
    repeat (12) @(posedge ring_clk);
    check_core_copies("after rx_reset");

    // core reads queued behind the configuration load
    $display("core reads during the configuration load");
    max_read_latency = 0;
    for (int offset = 8; offset < 20; offset++) begin
      set_rx_reset(1'b1);
      repeat (8) @(posedge ring_clk);
      frame(1'b1, ADDR_CONTROL, shadow_model[0], 40, offset, ignored);
      read_core(ADDR_SYMBOLS);
      wait_loaded(400);
    end
    $display("  longest core read answer during the load: %0d ring edges after the frame end", max_read_latency);
    check_core_copies("after reads during the load");

    // rx_reset asserted at every phase of the configuration load
    $display("rx_reset in each cycle of a transfer");
    for (int delay = 1; delay <= 60; delay++) begin
      for (int j = 0; j < SHADOWS; j++) begin
        write_shadow(j, $urandom() & ~32'h1);
      end
      set_rx_reset(1'b1);
      repeat (8) @(posedge ring_clk);
      set_rx_reset(1'b0);
      repeat (delay) @(negedge ring_clk);
      set_rx_reset(1'b1);
      repeat (delay % 7) @(negedge ring_clk);
      set_rx_reset(1'b0);
      wait_loaded(400);
      check_core_copies($sformatf("rx_reset delay %0d", delay));
    end

    // a core-only reset of minimum length at every core cycle of a transfer
    $display("minimum core reset in each core cycle of a transfer");
    for (int step = 0; step < 8 * 7; step++) begin
      shadow_model[6 + step % N] = $urandom() & field_mask(6);
      frame(1'b1, shadow_address(6 + step % N), shadow_model[6 + step % N], 40, 1, ignored);
      #(step * 2 * CORE_HALF + 1);
      core_reset_extra = 1'b1;
      #(6 * RING_HALF);
      core_reset_extra = 1'b0;
      wait_loaded(400);
      check_core_copies($sformatf("core reset step %0d", step));
    end

    // minimum rst_n pulse at every ring edge of the configuration load
    $display("minimum rst_n in each cycle of a transfer");
    for (int delay = 0; delay < 14; delay++) begin
      for (int j = 0; j < SHADOWS; j++) begin
        write_shadow(j, $urandom() & ~32'h1);
      end
      set_rx_reset(1'b1);
      repeat (8) @(posedge ring_clk);
      set_rx_reset(1'b0);
      repeat (delay) @(posedge ring_clk);
      #(delay * 3 * CORE_HALF);
      rst_n = 1'b0;
      #(8 * RING_HALF);
      rst_n = 1'b1;
      reset_model();
      wait_loaded(400);
      check_core_copies($sformatf("rst_n delay %0d", delay));
      access(1'b0, ADDR_FADE_ADDR, 32'h0, 2, response);
      check("FADE_ADDR after rst_n", 64'(response), 64'({1'b1, ADDR_FADE_ADDR, 32'h0}));
    end

    // BIST flags move together
    $display("BIST flags");
    for (int pass = 0; pass < 2; pass++) begin
      @(posedge clk);
      bist_fail = (pass == 1);
      bist_done = 1'b1;
      while (!bist_done_pad) begin
        check("fail before done", 64'(bist_fail_pad), 64'd0);
        @(posedge ring_clk);
        #1;
      end
      check("fail with done", 64'(bist_fail_pad), 64'(pass == 1));
      @(posedge clk);
      bist_done = 1'b0;
      bist_fail = 1'b0;
      repeat (4) @(posedge ring_clk);
      check("done cleared", 64'({bist_done_pad, bist_fail_pad}), 64'd0);
    end

    if (errors == 0) begin
      $display("PASS reg_ring: %0d checks", checks);
    end else begin
      $display("FAIL reg_ring: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
