// SIMRX top-level testbench

`timescale 1ns/1ps

module simrx_tb;

  import simrx_pkg::*;

  localparam int N = NUM_SUBCARRIERS;
  localparam logic [7:0] ALL_ENABLED = 8'((1 << N) - 1);

  // Register reset values of the built chip (N = 5), typed in from the tables Register map and
  // FREQ_k reset values of the interface specification, section Register map. The bench takes
  // every expected register value after reset from here, never from the RTL package.
  // FADE_DATA_LO has no reset value.
  function automatic logic [31:0] map_reset(input logic [6:0] address);
    case (address)
      7'h00: return 32'h51D0_0501;  // ID
      7'h01: return 32'h1001_1F00;  // CONTROL
      7'h02: return 32'h0000_01C0;  // AGC_THRESHOLD
      7'h03: return 32'h0004_0040;  // AGC_TARGETS
      7'h04: return 32'h0000_000F;  // AGC_DECAY
      7'h05: return 32'h0000_F748;  // LOOP_GAINS
      7'h06: return 32'h0060_00A0;  // LOCK_LEVELS
      7'h07: return 32'h1000_0001;  // STATUS, once configured
      7'h08: return 32'h0000_0000;  // AGC_STATUS
      7'h09: return 32'h0000_0000;  // SYMBOLS
      7'h10: return 32'h000F_5C29;  // FREQ_0
      7'h11: return 32'h001C_28F6;  // FREQ_1
      7'h12: return 32'h0028_F5C3;  // FREQ_2
      7'h13: return 32'h0035_C28F;  // FREQ_3
      7'h14: return 32'h0042_8F5C;  // FREQ_4
      7'h15, 7'h16, 7'h17: return 32'h0000_0000;  // FREQ_5 to FREQ_7, not present
      7'h18, 7'h19, 7'h1A, 7'h1B, 7'h1C: return 32'h0000_0000;  // SC_STATUS_0 to SC_STATUS_4
      7'h1D, 7'h1E, 7'h1F: return 32'h0000_0000;  // SC_STATUS_5 to SC_STATUS_7, not present
      7'h20: return 32'h0000_0000;  // FADE_ADDR
      7'h22: return 32'h0000_0000;  // FADE_DATA_HI
      7'h23: return 32'h0000_0000;  // FADE_WPTR
      7'h7F: return 32'h0000_0000;  // CONFIG_DONE
      default: return 32'h0000_0000;  // unlisted
    endcase
  endfunction

  // Addresses that the map lists, and those read from the core through the handshake (RO core).
  // SC_STATUS_k is a core register only for k < N.
  function automatic bit map_listed(input logic [6:0] address);
    return address inside {[7'h00:7'h09], [7'h10:7'h23], 7'h7F};
  endfunction

  function automatic bit map_core_side(input logic [6:0] address);
    return address inside {7'h07, 7'h08, 7'h09, [7'h18:7'h18 + 7'(N) - 7'd1], 7'h21, 7'h23};
  endfunction

  localparam logic [6:0] FADE_DATA_LO_ADDRESS = 7'h21;

  function automatic logic [23:0] freq_reset(input int k);
    return 24'(map_reset(7'h10 + 7'(k)));
  endfunction

  localparam logic [31:0] ID_VALUE = map_reset(7'h00);
  localparam logic [31:0] CONTROL_RESET = map_reset(7'h01);
  localparam logic [31:0] LOCK_LEVELS_RESET = map_reset(7'h06);

  localparam int MAX_BITS = 1 << 16;

  // Bit alignment: window that must match first, and decisions that may precede it
  localparam int MATCH_WINDOW = 32;
  localparam int SKIP_LIMIT = 4;

  // Soft values may differ from the model by one step, by two in a few percent of them, and
  // never by more. The chip starts on the stream at a decimation and NCO phase of its own,
  // so it cannot repeat the model bit for bit.
  localparam int SOFT_TOLERANCE = 1;
  localparam int SOFT_OUTLIER_PERCENT = 5;
  localparam int SOFT_LIMIT = 2;

  // Frequency offsets programmed for the configuration checks, in NCO steps of 5.96 Hz, and
  // the time that the carrier loops get after lock before their corrections are read
  localparam int FREQ_OFFSET = 768;
  localparam int SETTLE_SAMPLES = 10000;

  // Pads
  logic       core_clk;
  logic       adc_clk;
  logic       ring_clk;
  logic       rst_n;
  wire  [9:0] adc_data;
  wire        adc_ovr;
  wire        ring_frame;
  wire        ring_din;
  wire        ring_dout;
  logic [3:0] scan_in;
  logic       scan_en;
  logic       bist_en;
  logic       test_mode;
  wire  [4:0] gain;
  wire        out_clk;
  wire        soft_valid;
  wire  [3:0] soft_pins;
  wire        rx_lock;
  wire  [3:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  simrx_top dut (
    .adc_clk    (adc_clk),
    .adc_ovr    (adc_ovr),
    .adc_data   (adc_data),
    .ring_clk   (ring_clk),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .test_mode  (test_mode),
    .gain       (gain),
    .out_clk    (out_clk),
    .soft_valid (soft_valid),
    .\soft      (soft_pins),
    .rx_lock    (rx_lock),
    .ring_dout  (ring_dout),
    .scan_out   (scan_out),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  simrx_adc_source adc (
    .adc_clk  (adc_clk),
    .gain     (gain),
    .adc_data (adc_data),
    .adc_ovr  (adc_ovr)
  );

  // Shift ring frames on core_clk in test mode, as the chip does
  wire host_clock = test_mode ? core_clk : ring_clk;

  simrx_ring_host #(
    .ID_VALUE (ID_VALUE)
  ) ring (
    .rst_n      (rst_n),
    .host_clock (host_clock),
    .ring_dout  (ring_dout),
    .ring_frame (ring_frame),
    .ring_din   (ring_din)
  );

  simrx_soft_monitor monitor (
    .out_clk    (out_clk),
    .soft_valid (soft_valid),
    .decision   (soft_pins),
    .rx_lock    (rx_lock),
    .gain       (gain)
  );

  string   test;
  string   case_name;
  real     period_ns;
  int      seed;
  int      errors;

  // Case files
  logic [3:0] bits [MAX_BITS];
  logic [3:0] expected [MAX_BITS];
  int         bit_count;
  int         expected_count;
  int         sent_bits;
  int         lock_index;
  int         settle_index;
  int         surge_index;
  int         attack_done_index;
  int         relock_index;
  int         return_rx_lock_index;
  real        carrier_offset_hz [8];
  int         fade_subcarrier;
  int         fade_start;
  int         fade_end;
  int         outage_subcarrier;
  int         outage_start;
  int         outage_end;
  int         realign_index;
  int         allowed_errors;
  int         model_gain_steps;
  int         model_gain_sample [64];
  logic [4:0] model_gain_value [64];
  logic [7:0] enable_mask;
  logic [6:0] case_write_address [64];
  logic [31:0] case_write_data [64];
  int         case_write_sample [64];
  int         case_writes;

  // Model weights over the mid-run status reads
  int         weight_from;
  int         weight_to;
  int         weight_low [8];
  int         weight_high [8];
  bit         weight_given [8];
  bit         weight_check;

  // Decimation periods in which several subcarriers need a second interpolant, and the
  // decisions whose weighted sum reaches 2^17, both from the model
  localparam int MAX_LISTED = 64;
  int         shared_periods;
  int         shared_sample [MAX_LISTED];
  logic [7:0] shared_mask [MAX_LISTED];
  int         wide_sums;
  int         wide_index [MAX_LISTED];
  int         wide_total [MAX_LISTED];

  // Samples at which the frequency correction reads of a fade start, the model's correction field
  // at each, and the fields read before the fade
  int         correction_read_before;
  int         correction_read_end;
  int         model_correction_before [8];
  int         model_correction_end [8];
  int         correction_before [8];

  // Samples at which the model's rx_lock rises after a restart, for each number of idle samples
  // ahead of line 0
  localparam int MAX_IDLE_COUNTS = 8;
  int         restart_locks;
  int         restart_lock_idle [MAX_IDLE_COUNTS];
  int         restart_lock_sample [MAX_IDLE_COUNTS];

  // Subcarriers that the model unlocks, and the sample of the last such event
  logic [7:0] model_unlocked;
  int         model_unlock_last;

  // Alignment of the last check_bits: chip decision start matches line offset of bits.hex
  int         match_start;
  int         match_offset;
  int         match_polarity;
  bit         match_found;

  // Turns of the stream found by the last check_sequence
  int         sequence_turns;

  // Register state that the bench keeps in step with the chip
  logic [31:0] control_value;
  logic [23:0] freq_value [N];

  // Output checks during reset
  bit quiet_expected;

  // Inverted flags seen by the last status check
  logic [7:0] inverted_seen;

  // Random numbers of the bench's own, so a run repeats from its seed
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL %0.3f us: %s", $realtime / 1000.0, text);
    errors = errors + 1;
  endtask

  task automatic note(input string text);
    $display("BENCH %0.1f us: %s", $realtime / 1000.0, text);
  endtask

  // Start the clocks with phases drawn from the seed
  real core_phase;
  real adc_phase;
  real ring_phase;

  initial begin
    core_clk = 1'b0;
    adc_clk = 1'b0;
    ring_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.1428;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    core_phase = 0.1 + (next_random() % 1000) * period_ns / 1000.0;
    adc_phase = 0.1 + (next_random() % 1000) * 0.01;
    ring_phase = 0.1 + (next_random() % 1000) * 0.05;
    fork
      begin
        #(core_phase);
        forever #(period_ns / 2.0) core_clk = ~core_clk;
      end
      begin
        #(adc_phase);
        forever #5.0 adc_clk = ~adc_clk;
      end
      begin
        #(ring_phase);
        forever #25.0 ring_clk = ~ring_clk;
      end
    join_none
  end

  // Check the outputs while the core is held in reset
  always @(posedge core_clk) begin
    if (quiet_expected) begin
      if (soft_valid !== 1'b0 || rx_lock !== 1'b0 || gain !== GAIN_RESET || bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("outputs not quiet in reset: soft_valid %b rx_lock %b gain %0d bist %b%b",
                       soft_valid, rx_lock, gain, bist_done, bist_fail));
    end
  end

  // Check scan_out only once test_mode was already low at the edge before. The AND with
  // test_mode and the output pad follow its fall, and a check in the edge where it falls
  // would race them.
  logic test_mode_before;

  initial test_mode_before = 1'b1;

  always @(posedge core_clk) begin
    if (test_mode === 1'b0 && test_mode_before === 1'b0 && scan_out !== 4'd0)
      fail($sformatf("scan_out %b outside test mode", scan_out));
    test_mode_before = test_mode;
  end

  // Check that out_clk stays low through every rst_n pulse and starts within its window after
  // rst_n rises. Power-on is skipped until the first core_clk edge has applied the reset.
  localparam int OUT_CLK_FIRST_EDGE = 4;
  localparam int OUT_CLK_LAST_EDGE = 5;
  localparam int OUT_CLK_EDGE_TEST = 2;
  localparam realtime POWER_ON_SETTLE = 20.0;

  realtime rst_n_fall_time;
  bit      out_clk_waiting;
  int      out_clk_wait_edges;
  int      out_clk_start_limit;
  int      out_clk_start_first;
  bit      out_clk_moved;

  initial begin
    rst_n_fall_time = 0.0;
    out_clk_moved = 1'b0;
    out_clk_waiting = 1'b0;
    out_clk_wait_edges = 0;
  end

  always @(negedge rst_n) begin
    rst_n_fall_time = $realtime;
    out_clk_waiting = 1'b0;
    #1;
    if (rst_n === 1'b0 && out_clk !== 1'b0)
      fail($sformatf("out_clk %b 1 ns after rst_n fell", out_clk));
  end

  always @(out_clk) begin
    if (rst_n === 1'b0 && $realtime > POWER_ON_SETTLE && $realtime - rst_n_fall_time > 1.0 && !out_clk_moved) begin
      fail($sformatf("out_clk moved to %b while rst_n is low", out_clk));
      out_clk_moved = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    out_clk_moved = 1'b0;
    out_clk_waiting = 1'b1;
    out_clk_wait_edges = 0;
    out_clk_start_first = test_mode ? OUT_CLK_EDGE_TEST : OUT_CLK_FIRST_EDGE;
    out_clk_start_limit = test_mode ? OUT_CLK_EDGE_TEST : OUT_CLK_LAST_EDGE;
  end

  always @(posedge core_clk) begin
    if (out_clk_waiting) begin
      out_clk_wait_edges = out_clk_wait_edges + 1;
      if (out_clk_wait_edges > out_clk_start_limit) begin
        fail($sformatf("out_clk did not start within %0d core_clk edges after rst_n rose", out_clk_start_limit));
        out_clk_waiting = 1'b0;
      end
    end
  end

  always @(posedge out_clk) begin
    if (out_clk_waiting) begin
      if (test_mode)
        note($sformatf("out_clk started at core_clk edge %0d after rst_n rose in test mode", out_clk_wait_edges));
      else
        note($sformatf("out_clk started at core_clk edge %0d after rst_n rose", out_clk_wait_edges));
      if (out_clk_wait_edges < out_clk_start_first)
        fail($sformatf("out_clk started at core_clk edge %0d after rst_n rose, before edge %0d",
                       out_clk_wait_edges, out_clk_start_first));
      out_clk_waiting = 1'b0;
    end
  end

  // Check that bist_done and bist_fail change on the same ring edge
  logic bist_done_seen;
  logic bist_fail_seen;
  int   bist_done_rises;
  realtime bist_done_time;

  initial begin
    bist_done_seen = 1'b0;
    bist_fail_seen = 1'b0;
    bist_done_rises = 0;
  end

  // Judge the BIST flags only after the first reset has acted, since the start state is random
  bit reset_seen;
  bit flags_judged;

  initial begin
    reset_seen = 1'b0;
    flags_judged = 1'b0;
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(posedge rst_n)
    if (reset_seen)
      flags_judged = 1'b1;

  always @(negedge ring_clk) begin
    if (flags_judged && bist_fail !== bist_fail_seen && bist_done === bist_done_seen)
      fail($sformatf("bist_fail changed to %b without bist_done", bist_fail));
    if (flags_judged && bist_done === 1'b0 && bist_fail !== 1'b0)
      fail("bist_fail high while bist_done is low");
    if (bist_done === 1'b1 && bist_done_seen === 1'b0) begin
      bist_done_rises = bist_done_rises + 1;
      bist_done_time = $realtime;
    end
    bist_done_seen = bist_done;
    bist_fail_seen = bist_fail;
  end

  // Count the rises of rx_lock at the pad
  int rx_lock_rises;

  initial rx_lock_rises = 0;

  always @(posedge rx_lock)
    rx_lock_rises = rx_lock_rises + 1;

  // Read the case folder
  task automatic load_case(input string name);
    string folder;
    string line;
    string key;
    int fd;
    int value;
    int address;
    int data;
    int sample;

    folder = {"tests/cases/", name};
    adc.load(folder, "tests/cases/amplifier.hex");

    for (int i = 0; i < MAX_BITS; i++) begin
      bits[i] = 4'hF;
      expected[i] = 4'hF;
    end
    $readmemh({folder, "/bits.hex"}, bits);
    bit_count = 0;
    while (bit_count < MAX_BITS && bits[bit_count] != 4'hF)
      bit_count = bit_count + 1;
    $readmemh({folder, "/expected.hex"}, expected);
    expected_count = bit_count;

    lock_index = 0;
    settle_index = 0;
    surge_index = 0;
    attack_done_index = 0;
    relock_index = 0;
    return_rx_lock_index = 0;
    fade_subcarrier = 0;
    fade_start = 0;
    fade_end = 0;
    outage_subcarrier = 0;
    outage_start = 0;
    outage_end = 0;
    realign_index = 0;
    allowed_errors = 0;
    sent_bits = 0;
    model_gain_steps = 0;
    for (int k = 0; k < 8; k++)
      carrier_offset_hz[k] = 0.0;
    enable_mask = ALL_ENABLED;
    case_writes = 0;
    weight_from = -1;
    weight_to = -1;
    for (int k = 0; k < 8; k++)
      weight_given[k] = 1'b0;
    shared_periods = 0;
    wide_sums = 0;
    correction_read_before = -1;
    correction_read_end = -1;
    restart_locks = 0;
    model_unlocked = 8'd0;
    model_unlock_last = -1;
    fd = $fopen({folder, "/run.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "/run.txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      key = "";
      if ($sscanf(line, "%s", key) != 1 || key.len() == 0 || key[0] == "#")
        continue;
      if (key == "lock_index" && $sscanf(line, "%s %d", key, value) == 2)
        lock_index = value;
      else if (key == "settle_index" && $sscanf(line, "%s %d", key, value) == 2)
        settle_index = value;
      else if (key == "surge_index" && $sscanf(line, "%s %d", key, value) == 2)
        surge_index = value;
      else if (key == "attack_done_index" && $sscanf(line, "%s %d", key, value) == 2)
        attack_done_index = value;
      else if (key.substr(0, 17) == "carrier_offset_hz_" && $sscanf(line, "carrier_offset_hz_%d %d", address, value) == 2)
        carrier_offset_hz[address & 7] = value;
      else if (key == "relock_index" && $sscanf(line, "%s %d", key, value) == 2)
        relock_index = value;
      else if (key == "return_rx_lock_index" && $sscanf(line, "%s %d", key, value) == 2)
        return_rx_lock_index = value;
      else if (key == "noise_span" && $sscanf(line, "%s %d %d %d", key, sample, value, data) == 4)
        adc.insert_noise(sample, value, data);
      else if (key == "fading" && $sscanf(line, "fading fade_%d off from %d to %d", value, sample, data) == 3) begin
        fade_subcarrier = value;
        fade_start = sample;
        fade_end = data;
      end
      else if (key == "outage" && $sscanf(line, "outage %d off from %d to %d", value, sample, data) == 3) begin
        outage_subcarrier = value;
        outage_start = sample;
        outage_end = data;
      end
      else if (key == "realign_index" && $sscanf(line, "%s %d", key, value) == 2)
        realign_index = value;
      else if (key == "gain_change" && $sscanf(line, "%s %d %d", key, sample, value) == 3 && model_gain_steps < 64) begin
        model_gain_sample[model_gain_steps] = sample;
        model_gain_value[model_gain_steps] = value[4:0];
        model_gain_steps = model_gain_steps + 1;
      end
      else if (key == "weight_window" && $sscanf(line, "%s %d %d", key, sample, value) == 3) begin
        weight_from = sample;
        weight_to = value;
      end
      else if (key.substr(0, 12) == "weight_range_" && $sscanf(line, "weight_range_%d %d %d", address, sample, value) == 3) begin
        weight_low[address & 7] = sample;
        weight_high[address & 7] = value;
        weight_given[address & 7] = 1'b1;
      end
      else if (key == "shared_second_period" && $sscanf(line, "%s %d %h", key, sample, value) == 3 &&
               shared_periods < MAX_LISTED) begin
        shared_sample[shared_periods] = sample;
        shared_mask[shared_periods] = value[7:0];
        shared_periods = shared_periods + 1;
      end
      else if (key == "wide_sum" && $sscanf(line, "%s %d %d", key, sample, value) == 3 && wide_sums < MAX_LISTED) begin
        wide_index[wide_sums] = sample;
        wide_total[wide_sums] = value;
        wide_sums = wide_sums + 1;
      end
      else if (key == "correction_reads" && $sscanf(line, "%s %d %d", key, sample, value) == 3) begin
        correction_read_before = sample;
        correction_read_end = value;
      end
      else if (key.substr(0, 16) == "model_correction_" &&
               $sscanf(line, "model_correction_%d %d %d", address, sample, value) == 3) begin
        model_correction_before[address & 7] = sample;
        model_correction_end[address & 7] = value;
      end
      else if (key == "restart_rx_lock" && $sscanf(line, "%s %d %d", key, value, sample) == 3 &&
               restart_locks < MAX_IDLE_COUNTS) begin
        restart_lock_idle[restart_locks] = value;
        restart_lock_sample[restart_locks] = sample;
        restart_locks = restart_locks + 1;
      end
      else if (key == "event" && $sscanf(line, "event %d unlock %d", sample, value) == 2) begin
        model_unlocked[value & 7] = 1'b1;
        model_unlock_last = sample;
      end
      else if (key == "allowed_errors" && $sscanf(line, "%s %d", key, value) == 2)
        allowed_errors = value;
      else if (key == "sent_bits" && $sscanf(line, "%s %d", key, value) == 2)
        sent_bits = value;
      else if (key == "enable_mask" && $sscanf(line, "%s %h", key, value) == 2)
        enable_mask = value[7:0];
      else if (key == "ring_write" && $sscanf(line, "%s %h %h", key, address, data) == 3 && case_writes < 64) begin
        if ($sscanf(line, "%s %h %h %d", key, address, data, sample) != 4)
          sample = 0;
        case_write_address[case_writes] = address[6:0];
        case_write_data[case_writes] = data;
        case_write_sample[case_writes] = sample;
        case_writes = case_writes + 1;
      end
    end
    $fclose(fd);

    // Judge a restarted stream against every transmitted bit. The chip may lock at another
    // symbol than the model, so its first decisions can precede line 0 of bits.hex.
    if (sent_bits > 0) begin
      for (int i = 0; i < MAX_BITS; i++)
        bits[i] = 4'hF;
      $readmemh({folder, "/sent.hex"}, bits);
      bit_count = sent_bits;
    end
    note($sformatf("case %s: %0d bits, lock at sample %0d, enable mask %02h, %0d ring writes",
                   name, bit_count, lock_index, enable_mask, case_writes));
  endtask

  // Hold rst_n low for a length, with every clock running
  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    #1;
    quiet_expected = 1'b1;
    #(length - 1.0);
    quiet_expected = 1'b0;
    rst_n = 1'b1;
    control_value = CONTROL_RESET;
    for (int k = 0; k < N; k++)
      freq_value[k] = freq_reset(k);
  endtask

  // Wait until the ring leaves reset and sits ready for a frame at the fourth edge
  task automatic wait_ring_ready();
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic write_control(input logic [31:0] value);
    control_value = value;
    ring.write(ADDR_CONTROL, value);
  endtask

  task automatic write_freq(input int k, input logic [23:0] value);
    freq_value[k] = value;
    ring.write(ADDR_FREQ_BASE + 7'(k), {8'd0, value});
  endtask

  // Apply the ring writes of the case that come before the stream
  task automatic configure_case();
    for (int i = 0; i < case_writes; i++)
      if (case_write_sample[i] == 0)
        case_write(i);
  endtask

  task automatic case_write(input int i);
    logic [6:0] address;

    address = case_write_address[i];
    if (address == ADDR_CONTROL)
      control_value = case_write_data[i];
    if (address >= ADDR_FREQ_BASE && address < ADDR_FREQ_BASE + 7'(N))
      freq_value[3'(address - ADDR_FREQ_BASE)] = case_write_data[i][23:0];
    ring.write(address, case_write_data[i]);
  endtask

  // Apply the later ring writes as the stream reaches them
  task automatic later_case_writes();
    for (int i = 0; i < case_writes; i++)
      if (case_write_sample[i] > 0) begin
        wait_sample(case_write_sample[i]);
        case_write(i);
      end
  endtask

  // Poll STATUS until the core has its configuration
  task automatic wait_core_ready(input string what);
    logic [31:0] status;
    logic valid;

    for (int tries = 0; tries < 20; tries++) begin
      ring.read_try(ADDR_STATUS, status, valid);
      if (valid && status[0])
        return;
    end
    fail({what, ": core never reports config_loaded"});
  endtask

  // Power-on reset, then program the case and start the ADC stream
  task automatic start_case(input string name);
    load_case(name);
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    wait_ring_ready();
    ring.expect_read(ADDR_ID, ID_VALUE, "ID after reset");
    configure_case();
    wait_core_ready("start");
    adc.start();
    fork
      later_case_writes();
    join_none
  endtask

  task automatic wait_sample(input int index);
    while (adc.sample_index < index && !adc.finished())
      @(posedge adc_clk);
  endtask

  task automatic wait_end_of_signal();
    while (!adc.finished())
      @(posedge adc_clk);
  endtask

  function automatic int soft_value(input logic [3:0] value);
    return int'($signed(value));
  endfunction

  // Tell whether MATCH_WINDOW decisions from one on equal the transmitted bits from a line on
  function automatic bit window_matches(input int decision, input int line, input int polarity);
    if (line < 0 || line + MATCH_WINDOW > bit_count || decision + MATCH_WINDOW > monitor.decisions)
      return 1'b0;
    for (int j = 0; j < MATCH_WINDOW; j++)
      if ((monitor.soft_log[decision + j][3] ^ polarity[0]) != bits[line + j][0])
        return 1'b0;
    return 1'b1;
  endfunction

  // Find the first window of decisions after a time that matches the transmitted bits
  task automatic find_match(input string what, input realtime from, input realtime to_time);
    int first;
    int last;

    match_found = 1'b0;
    first = monitor.first_since(from);
    last = monitor.first_since(to_time);
    for (int s = first; s <= first + SKIP_LIMIT && s + MATCH_WINDOW <= last && !match_found; s++)
      for (int o = 0; o + MATCH_WINDOW <= bit_count && !match_found; o++)
        for (int p = 0; p < 2 && !match_found; p++)
          if (window_matches(s, o, p)) begin
            match_found = 1'b1;
            match_start = s;
            match_offset = o;
            match_polarity = p;
          end
    if (!match_found)
      fail($sformatf("%s: no %0d decisions in a row match the transmitted bits (%0d decisions from %0.1f us)",
                     what, MATCH_WINDOW, last - first, from / 1000.0));
  endtask

  // Follow the transmitted bits from the first match to a time, without the model, whose stream
  // may slip with the chip's. Each decision must be the bit at one fixed offset. The whole stream
  // may turn over when a new reference starts, but an added or dropped decision moves the offset.
  localparam int JUMP_LIMIT = 16;

  task automatic check_sequence(input string what, input realtime from, input realtime to_time, input int allowed);
    int last;
    int line;
    int polarity;
    int jump;
    int turn;
    int bit_errors;
    int turns;
    int jumps;
    bit moved;

    find_match(what, from, to_time);
    if (!match_found)
      return;
    last = monitor.first_since(to_time);
    line = match_offset - match_start;
    polarity = match_polarity;
    bit_errors = 0;
    turns = 0;
    jumps = 0;
    for (int j = match_start; j < last && line + j < bit_count; j++) begin
      if ((monitor.soft_log[j][3] ^ polarity[0]) == bits[line + j][0])
        continue;

      // Find the offset and polarity that the decisions from here follow
      moved = 1'b0;
      for (int s = 0; s <= 2 * JUMP_LIMIT && !moved; s++)
        for (int p = 0; p < 2 && !moved; p++) begin
          jump = (s % 2 == 0) ? s / 2 : -(s + 1) / 2;
          if (window_matches(j, line + j + jump, p)) begin
            moved = 1'b1;
            turn = p;
          end
        end
      if (moved && jump == 0) begin
        note($sformatf("%s: the stream turns over at decision %0d (%0.3f us)", what, j, monitor.soft_time[j] / 1000.0));
        polarity = turn;
        turns = turns + 1;
      end else if (moved) begin
        fail($sformatf("%s: decision %0d (%0.3f us) follows transmitted bit %0d, a jump of %0d symbols from the offset held since decision %0d",
                       what, j, monitor.soft_time[j] / 1000.0, line + j + jump, jump, match_start));
        line = line + jump;
        polarity = turn;
        jumps = jumps + 1;
      end else begin
        if (bit_errors < 5)
          note($sformatf("%s: decision %0d (%0.3f us) is %h, transmitted bit %0d is %0d", what, j,
                         monitor.soft_time[j] / 1000.0, monitor.soft_log[j], line + j, bits[line + j][0]));
        bit_errors = bit_errors + 1;
      end
    end
    sequence_turns = turns;
    note($sformatf("%s: decisions %0d to %0d against the transmitted bits: %0d jumps, %0d turns, %0d bit errors (allowed %0d)",
                   what, match_start, last - 1, jumps, turns, bit_errors, allowed));
    if (bit_errors > allowed)
      fail($sformatf("%s: %0d bit errors against the transmitted bits", what, bit_errors));
  endtask

  // Find the decided bits in the transmitted stream and check every later one. Up to
  // SKIP_LIMIT decisions may come before the first match. BPSK leaves the reference's phase
  // open, and the chip's start phases differ from the model's, so a stream decided in the
  // opposite phase as a whole is accepted and reported. Soft values follow the model's only
  // in a run from power-on.
  task automatic check_bits(input string what, input realtime from, input realtime to_time,
                            input int allowed, input bit from_power_on, output int checked);
    int first;
    int last;
    int start;
    int offset;
    int polarity;
    int bit_errors;
    int soft_outliers;
    int soft_worst;
    int soft_histogram [4];
    int difference;
    int model;
    int chip;
    string sense;

    checked = 0;
    first = monitor.first_since(from);
    last = monitor.first_since(to_time);
    find_match(what, from, to_time);
    if (!match_found)
      return;
    start = match_start;
    offset = match_offset;
    polarity = match_polarity;

    bit_errors = 0;
    soft_outliers = 0;
    soft_worst = 0;
    soft_histogram = '{0, 0, 0, 0};
    for (int j = start; j < last && offset + j - start < bit_count; j++) begin
      if ((monitor.soft_log[j][3] ^ polarity[0]) != bits[offset + j - start][0]) begin
        if (bit_errors < 5)
          note($sformatf("%s: decision %0d is %h, transmitted bit %0d is %0d", what, j,
                         monitor.soft_log[j], offset + j - start, bits[offset + j - start][0]));
        bit_errors = bit_errors + 1;
      end
      if (from_power_on && offset + j - start < expected_count) begin
        model = soft_value(expected[offset + j - start]);
        chip = soft_value(monitor.soft_log[j]);
        if (polarity != 0)
          chip = (chip == -8) ? 7 : -chip;
        difference = (chip > model) ? chip - model : model - chip;
        if (difference > SOFT_TOLERANCE)
          soft_outliers = soft_outliers + 1;
        if (difference > soft_worst)
          soft_worst = difference;
        soft_histogram[(difference > 3) ? 3 : difference] += 1;
      end
      checked = checked + 1;
    end
    sense = (polarity != 0) ? " inverted" : "";
    note($sformatf("%s: %0d decisions from decision %0d match from bit %0d%s, %0d skipped, %0d bit errors (allowed %0d)",
                   what, checked, start, offset, sense, start - first, bit_errors, allowed));
    if (bit_errors > allowed)
      fail($sformatf("%s: %0d bit errors in %0d decisions", what, bit_errors, checked));
    if (checked < 2 * MATCH_WINDOW)
      fail($sformatf("%s: only %0d decisions checked", what, checked));
    if (from_power_on) begin
      note($sformatf("%s: soft values against the model: %0d equal, %0d, %0d and %0d off by 1, 2 and more",
                     what, soft_histogram[0], soft_histogram[1], soft_histogram[2], soft_histogram[3]));
      if (soft_outliers * 100 > checked * SOFT_OUTLIER_PERCENT)
        fail($sformatf("%s: %0d of %0d soft values differ from the model by more than %0d",
                       what, soft_outliers, checked, SOFT_TOLERANCE));
      if (soft_worst > SOFT_LIMIT)
        fail($sformatf("%s: a soft value differs from the model by %0d", what, soft_worst));
    end
  endtask

  // Print the rate of soft decisions over the locked part
  task automatic report_rate(input realtime from, input realtime to_time);
    int count;
    real rate;

    count = monitor.count_since(from) - monitor.count_since(to_time);
    rate = count / ((to_time - from) / 1.0e6);
    note($sformatf("%0d decisions in %0.1f us", count, (to_time - from) / 1000.0));
    $display("FIGURE soft_kbps %0d", int'(rate));
    if (rate < 1990.0)
      fail($sformatf("soft decision rate %0.1f per ms", rate));
  endtask

  // Poll STATUS until every enabled subcarrier is locked and aligned
  localparam realtime LOCK_TIMEOUT = 400000.0;

  task automatic wait_all_locked(input string what, input logic [7:0] mask);
    logic [31:0] status;
    logic valid;
    realtime start;

    start = $realtime;
    forever begin
      ring.read_try(ADDR_STATUS, status, valid);
      if (valid && status[15:8] == mask && status[23:16] == mask)
        break;
      if ($realtime - start > LOCK_TIMEOUT) begin
        fail($sformatf("%s: lock mask %02h and aligned mask %02h after %0.0f us, expected %02h",
                       what, status[15:8], status[23:16], LOCK_TIMEOUT / 1000.0, mask));
        return;
      end
      ring.idle(100);
    end
    note($sformatf("%s: every subcarrier locked and aligned %0.1f us after the wait began", what, ($realtime - start) / 1000.0));
  endtask

  // Weight table entry i, for a deviation of 8 i + 4
  function automatic int weight_entry(input int i);
    int deviation;

    if (i <= 0)
      return 255;
    deviation = 8 * i + 4;
    return (16384 + deviation * deviation / 2) / (deviation * deviation) > 255 ?
           255 : (16384 + deviation * deviation / 2) / (deviation * deviation);
  endfunction

  // Accept a weight one table entry beyond the range that the model passed through.
  // The front ends start on idle samples before the stream, so the chip's deviation sees other noise.
  localparam int WEIGHT_ENTRY_TOLERANCE = 1;

  task automatic check_weight(input string what, input int k, input int weight);
    int low;
    int high;
    int i;

    i = 0;
    while (i < 31 && weight_entry(i) > weight_high[k])
      i = i + 1;
    high = weight_entry(i - WEIGHT_ENTRY_TOLERANCE);
    i = 31;
    while (i > 0 && weight_entry(i) < weight_low[k])
      i = i - 1;
    low = weight_entry(i + WEIGHT_ENTRY_TOLERANCE);
    note($sformatf("%s: subcarrier %0d weight %0d at sample %0d, model %0d to %0d, accepted %0d to %0d",
                   what, k, weight, adc.sample_index, weight_low[k], weight_high[k], low, high));
    if (weight < low || weight > high)
      fail($sformatf("%s: subcarrier %0d weight %0d, model %0d to %0d", what, k, weight, weight_low[k], weight_high[k]));
  endtask

  // Check that every enabled subcarrier is locked and aligned
  task automatic check_locked(input string what, input logic [7:0] mask, input bit check_freq);
    logic [31:0] status;
    logic [31:0] sc_status;
    int correction;
    int offset;
    int expected_correction;

    inverted_seen = 8'd0;
    ring.read(ADDR_STATUS, status);
    note($sformatf("%s: STATUS %08h", what, status));
    if (status[0] !== 1'b1 || status[3] !== 1'b1)
      fail($sformatf("%s: STATUS %08h without config_loaded and rx_lock", what, status));
    if (status[15:8] !== mask)
      fail($sformatf("%s: lock mask %02h, expected %02h", what, status[15:8], mask));
    if (status[23:16] !== mask)
      fail($sformatf("%s: aligned mask %02h, expected %02h", what, status[23:16], mask));
    if (status[4] !== 1'b0)
      fail($sformatf("%s: FIFO overflow flag set", what));
    if (!monitor.gain_shown_since($realtime - 5000.0, status[28:24]))
      fail($sformatf("%s: STATUS gain %0d, pads show %0d", what, status[28:24], gain));
    for (int k = 0; k < N; k++) begin
      ring.read(ADDR_SC_STATUS + 7'(k), sc_status);
      inverted_seen[k] = sc_status[2];
      correction = int'($signed(sc_status[31:16]));
      offset = int'(freq_value[k]) - int'(freq_reset(k));
      expected_correction = int'($floor((carrier_offset_hz[k] * 16777216.0 / 100.0e6 - offset) / 256.0));
      note($sformatf("%s: SC_STATUS_%0d %08h (correction %0d, expected %0d)",
                     what, k, sc_status, correction, expected_correction));
      if (weight_check && mask[k]) begin
        if (!weight_given[k] || adc.sample_index < weight_from || adc.sample_index >= weight_to)
          fail($sformatf("%s: no model weight of subcarrier %0d for sample %0d", what, k, adc.sample_index));
        else
          check_weight(what, k, int'(sc_status[15:8]));
      end
      if (sc_status[1:0] !== {2{mask[k]}})
        fail($sformatf("%s: subcarrier %0d lock and alignment %b, expected %b", what, k, sc_status[1:0], {2{mask[k]}}));
      if (check_freq && mask[k] && (correction > expected_correction + 1 || correction < expected_correction - 1))
        fail($sformatf("%s: subcarrier %0d correction %0d, expected %0d from its programmed offset of %0d steps",
                       what, k, correction, expected_correction, offset));
    end
  endtask

  // Read the fade log records written so far
  task automatic check_fade_log(input string what, input int minimum_records);
    logic [31:0] pointer;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] record;
    int records;

    ring.read(ADDR_FADE_WPTR, pointer);
    records = pointer[8] ? 256 : int'(pointer[7:0]);
    note($sformatf("%s: FADE_WPTR %08h", what, pointer));
    if (records < minimum_records)
      fail($sformatf("%s: %0d fade log records, expected at least %0d", what, records, minimum_records));
    if (pointer[31:9] !== 23'd0)
      fail($sformatf("%s: FADE_WPTR reserved bits set", what));
    for (int i = 0; i < records && i < 8; i++) begin
      ring.write(ADDR_FADE_ADDR, 32'(i));
      ring.read(ADDR_FADE_DATA_LO, low);
      ring.read(ADDR_FADE_DATA_HI, high);
      record = {high, low};
      note($sformatf("%s: record %0d = %016h", what, i, record));
      if (record[63:61] !== 3'(i))
        fail($sformatf("%s: record %0d has sequence %0d", what, i, record[63:61]));
      if ((record[55:48] & ~ALL_ENABLED) != 8'd0)
        fail($sformatf("%s: record %0d lock mask %02h beyond N", what, i, record[55:48]));
      for (int k = N; k < 8; k++)
        if (record[6 * k +: 6] !== 6'd0)
          fail($sformatf("%s: record %0d weight of absent subcarrier %0d", what, i, k));
    end
  endtask

  // Longest time since the newest fade log record was written, 17,920 core cycles with margin
  localparam realtime RECORD_PERIOD = 150000.0;

  // Check the newest record against the state seen at the pads since then
  task automatic check_newest_record(input string what, input logic [7:0] mask);
    logic [31:0] pointer;
    logic [31:0] low;
    logic [31:0] high;
    logic [7:0]  newest;
    logic [47:0] weights;

    ring.read(ADDR_FADE_WPTR, pointer);
    newest = pointer[7:0] - 8'd1;
    ring.write(ADDR_FADE_ADDR, {24'd0, newest});
    ring.read(ADDR_FADE_DATA_LO, low);
    ring.read(ADDR_FADE_DATA_HI, high);
    note($sformatf("%s: newest record %0d = %08h%08h", what, newest, high, low));
    if (high[23:16] !== mask)
      fail($sformatf("%s: newest record lock mask %02h, expected %02h", what, high[23:16], mask));
    if (!monitor.gain_shown_since($realtime - RECORD_PERIOD, high[28:24]))
      fail($sformatf("%s: newest record gain %0d, pads show %0d", what, high[28:24], gain));
    if (high[31:29] !== newest[2:0])
      fail($sformatf("%s: newest record sequence %0d at address %0d", what, high[31:29], newest));
    weights = {high[15:0], low};
    for (int k = N; k < 8; k++)
      if (weights[6 * k +: 6] != 6'd0)
        fail($sformatf("%s: absent subcarrier %0d has a weight in the record", what, k));
  endtask

  function automatic string case_or(input string name);
    return (case_name != "") ? case_name : name;
  endfunction

  // Check the locked part of a reception run and print its rate. Once every enabled subcarrier is
  // locked and aligned, STATUS is polled to the end of the stream, and a subcarrier that the model
  // keeps locked from lock_index on must never drop out.
  localparam int STATUS_POLL_SAMPLES = 1000;

  task automatic reception_run(input string name, input bit rate_figure);
    realtime lock_time;
    realtime end_time;
    logic [31:0] status;
    logic [7:0] kept;
    bit held;
    bit middle_read;
    int middle;
    int polls;
    int drops;
    int checked;

    start_case(case_or(name));
    wait_sample(lock_index);
    lock_time = $realtime;
    note($sformatf("%s: model lock sample %0d reached", name, lock_index));
    kept = (model_unlock_last >= lock_index) ? enable_mask & ~model_unlocked : enable_mask;
    wait_all_locked(name, enable_mask);

    // Poll the masks, and read status and the fade log once in the middle while reception goes on
    middle = (lock_index + adc.sample_count) / 2;
    held = 1'b1;
    middle_read = 1'b0;
    polls = 0;
    drops = 0;
    while (!adc.finished()) begin
      if (!middle_read && adc.sample_index + STATUS_POLL_SAMPLES >= middle) begin
        wait_sample(middle);
        weight_check = 1'b1;
        check_locked(name, enable_mask, 1'b1);
        weight_check = 1'b0;
        check_fade_log(name, 1);
        check_newest_record(name, enable_mask);
        if (adc.finished())
          fail($sformatf("%s: signal too short for the status reads", name));
        middle_read = 1'b1;
        continue;
      end
      ring.read(ADDR_STATUS, status);
      polls = polls + 1;
      if (status[3] === 1'b1 && (status[15:8] & kept) === kept && (status[23:16] & kept) === kept) begin
        held = 1'b1;
      end else if (held) begin
        fail($sformatf("%s: STATUS %08h at sample %0d, a subcarrier of %02h lost its lock or alignment",
                       name, status, adc.sample_index, kept));
        held = 1'b0;
        drops = drops + 1;
      end
      wait_sample(adc.sample_index + STATUS_POLL_SAMPLES);
    end
    end_time = $realtime;
    note($sformatf("%s: %0d STATUS reads from lock to the end, subcarriers %02h held, %0d drops", name, polls,
                   kept, drops));

    if (rate_figure)
      report_rate(lock_time, end_time);
    check_bits(name, lock_time, end_time, allowed_errors, 1'b1, checked);
    check_gain_steps(name, 0, WINDOW_STEP_TOLERANCE);
    if (monitor.out_clk_period < 4.0 * period_ns - 0.01 || monitor.out_clk_period > 4.0 * period_ns + 0.01)
      fail($sformatf("out_clk period %0.3f ns", monitor.out_clk_period));
  endtask

  task automatic run_workload();
    reception_run("workload", 1'b1);
  endtask

  task automatic run_subset();
    reception_run("subset", 1'b1);
    if (enable_mask == ALL_ENABLED)
      fail("subset case enables every subcarrier");
    run_clean_fade("search_fade");
    run_search_queue();
  endtask

  // Opposite Costas phases must show as two groups of the inverted flag
  task automatic run_ppm();
    logic [7:0] inverted;

    reception_run("ppm", 1'b0);
    inverted = inverted_seen;
    note($sformatf("ppm: inverted mask %02h", inverted));
    if (inverted == 8'd0 || inverted == enable_mask)
      fail($sformatf("ppm: inverted mask %02h, so no two groups were combined in opposite phases", inverted));
    run_ppm_fast();
    run_lock_edge();

    // A carrier component at the subcarrier's own frequency gives its strobes two unequal
    // levels, and the timing loop must stay balanced between the strobes that follow each
    run_restarted("pilot");
  endtask

  // Check that the case holds what the fast run is for
  task automatic check_fast_case();
    int sharing;

    sharing = 0;
    for (int i = 0; i < shared_periods; i++)
      if ($countones(shared_mask[i]) >= 3 && shared_sample[i] >= lock_index)
        sharing = sharing + 1;
    note($sformatf("ppm_fast: %0d decimation periods after lock with three or more second interpolants, %0d weighted sums from 2^17",
                   sharing, wide_sums));
    if (sharing == 0)
      fail("ppm_fast: run.txt gives no decimation period after lock in which three subcarriers need a second interpolant");
    if (wide_sums == 0)
      fail("ppm_fast: run.txt gives no decision whose weighted sum reaches 2^17");
  endtask

  // The quotient is limited to 7 or -8, and these sums lie far enough beyond the limit that
  // the chip's small differences from the model can't move it off the limit. A stream decided
  // in the other phase shows -8 as -7, so either counts as the negative limit.
  task automatic check_wide_sums(input string what);
    int j;
    int model;
    int chip;

    if (!match_found)
      return;
    for (int i = 0; i < wide_sums; i++) begin
      j = wide_index[i] - match_offset + match_start;
      if (j < match_start || j >= monitor.decisions) begin
        fail($sformatf("%s: no chip decision for model decision %0d", what, wide_index[i]));
        continue;
      end
      model = soft_value(expected[wide_index[i]]);
      chip = soft_value(monitor.soft_log[j]);
      if (match_polarity != 0)
        chip = (chip == -8) ? 7 : -chip;
      note($sformatf("%s: model decision %0d from a weighted sum of %0d is %0d, chip decision %0d is %0d",
                     what, wide_index[i], wide_total[i], model, j, chip));
      if ((model > 0) ? (chip != 7) : (chip > -7))
        fail($sformatf("%s: decision %0d is %0d, the model's sum of %0d gives %0d", what, j, chip, wide_total[i], model));
    end
  endtask

  // Receive a transmitter 1000 ppm fast, with every subcarrier at one place against its
  // decimation phase. A lost second interpolant moves a subcarrier's strobes onto midpoints,
  // and a later search then clears an alignment, so STATUS is polled from lock to the end.
  localparam int POLL_SAMPLES = 2000;

  task automatic run_ppm_fast();
    realtime lock_time;
    realtime end_time;
    logic [31:0] status;
    int middle;
    int next_period;
    int polls;
    int checked;
    bit weights_read;

    start_case("ppm_fast");
    check_fast_case();
    wait_sample(lock_index);
    lock_time = $realtime;
    wait_all_locked("ppm_fast", enable_mask);

    // Poll the lock and alignment masks, and read the weights once in the model's window
    middle = (lock_index + adc.sample_count) / 2;
    next_period = 0;
    polls = 0;
    weights_read = 1'b0;
    while (!adc.finished()) begin
      ring.read(ADDR_STATUS, status);
      polls = polls + 1;
      if (status[3] !== 1'b1 || status[15:8] !== enable_mask || status[23:16] !== enable_mask)
        fail($sformatf("ppm_fast: STATUS %08h at sample %0d, a subcarrier lost its lock or alignment",
                       status, adc.sample_index));
      while (next_period < shared_periods && shared_sample[next_period] <= adc.sample_index) begin
        note($sformatf("ppm_fast: passed the decimation period at sample %0d, where subcarriers %02h need second interpolants",
                       shared_sample[next_period], shared_mask[next_period]));
        next_period = next_period + 1;
      end
      if (!weights_read && adc.sample_index + POLL_SAMPLES >= middle) begin
        wait_sample(middle);
        weight_check = 1'b1;
        check_locked("ppm_fast", enable_mask, 1'b1);
        weight_check = 1'b0;
        weights_read = 1'b1;
      end else begin
        wait_sample(adc.sample_index + POLL_SAMPLES);
      end
    end
    end_time = $realtime;
    note($sformatf("ppm_fast: %0d STATUS reads from lock to the end", polls));

    check_bits("ppm_fast", lock_time, end_time, allowed_errors, 1'b1, checked);
    check_wide_sums("ppm_fast");
    check_gain_steps("ppm_fast", 0, WINDOW_STEP_TOLERANCE);
  endtask

  // Start a CONTROL write this many samples before the model applies it, because a frame and
  // its transfer to the core take about 2.1 us
  localparam int WRITE_LEAD = 210;

  // Check that a subcarrier left out of the sum stays out while the others carry on
  task automatic check_outage(input string what, input int k, input realtime from);
    logic [31:0] status;
    int count;

    ring.read(ADDR_STATUS, status);
    note($sformatf("%s: STATUS %08h with subcarrier %0d out", what, status, k));
    if (status[8 + k] !== 1'b0 || status[16 + k] !== 1'b0)
      fail($sformatf("%s: subcarrier %0d still locked or aligned", what, k));
    if (status[3] !== 1'b1 || (status[15:8] | (8'd1 << k)) !== enable_mask)
      fail($sformatf("%s: STATUS %08h, the others must stay locked", what, status));
    count = monitor.count_since(from);
    if (count * 1.0e6 / ($realtime - from) < 1990.0)
      fail($sformatf("%s: %0d decisions in %0.1f us", what, count, ($realtime - from) / 1000.0));
  endtask

  // One subcarrier fades out and relocks, then is switched off long enough for its count to
  // fall far behind, so that it realigns by many symbols onto words of its own that are still
  // in its SRAM. Decisions go on without error throughout.
  task automatic run_relock();
    realtime lock_time;
    realtime out_time;
    int checked;

    start_case(case_or("relock"));
    if (fade_end <= fade_start || relock_index <= 0)
      fail("relock: run.txt gives no fade or relock_index");
    if (outage_end <= outage_start || realign_index <= outage_end)
      fail("relock: run.txt gives no outage or realign_index");
    wait_sample(lock_index);
    lock_time = $realtime;

    // Check the lock mask in the middle of the fade
    wait_sample(fade_start + 1000);
    out_time = $realtime;
    wait_sample((fade_start + fade_end) / 2);
    check_outage("relock: fade", fade_subcarrier, out_time);
    wait_sample(relock_index);
    wait_all_locked("relock: after the fade", enable_mask);
    check_locked("relock: after the fade", enable_mask, 1'b1);

    // Switch the subcarrier off and on again through sc_enable
    wait_sample(outage_start - WRITE_LEAD);
    write_control(control_value & ~(32'd1 << (8 + outage_subcarrier)));
    out_time = $realtime;
    wait_sample((outage_start + outage_end) / 2);
    check_outage("relock: outage", outage_subcarrier, out_time);
    wait_sample(outage_end - WRITE_LEAD);
    write_control(control_value | (32'd1 << (8 + outage_subcarrier)));
    wait_sample(realign_index);
    wait_all_locked("relock: after the outage", enable_mask);
    check_locked("relock: after the outage", enable_mask, 1'b1);

    wait_end_of_signal();
    check_bits("relock", lock_time, $realtime, allowed_errors, 1'b1, checked);
    run_clean_fade("reference_fade");

    // A subcarrier back from a fade takes over as the reference while its loop is still fresh
    run_restarted("takeover");

    // A subcarrier without signal for 1.5 ms holds its frequency correction
    run_long_fade("fade_hold");
  endtask

  // Clean subcarriers that fade out one at a time, the reference among them. Every decision
  // from lock to the end must be the transmitted bit at one offset, with no error.
  task automatic run_clean_fade(input string name);
    realtime lock_time;

    start_case(case_or(name));
    wait_sample(lock_index);
    lock_time = $realtime;
    wait_end_of_signal();
    check_sequence(name, lock_time, $realtime, 0);
  endtask

  // Restart reception with rx_reset and start the next stream once the core has its
  // configuration. config_loaded rises 70 ring edges after the edge that ends the frame
  // clearing rx_reset, so the stream starts two edges later and the front ends take 12 to 14
  // idle samples ahead of line 0, as the clock phases fall (idle_samples in run.txt is the
  // model's count).
  localparam int RESTART_EDGES = 72;

  task automatic restart_stream(input string what);
    logic [31:0] status;

    pulse_rx_reset();
    ring.idle(RESTART_EDGES);
    adc.start();
    ring.read(ADDR_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS %08h, the stream started before config_loaded", what, status));
  endtask

  // A core restarted from its reset state raises rx_lock where the model does, for the number of
  // idle samples that the clock phases gave the restart. The pad is seen 5 to 8 samples after the
  // model's reference event, through the output register and the bench's sampling on adc_clk.
  localparam int RESTART_LOCK_TOLERANCE = 20;

  task automatic check_restart_lock(input string what, input int sample);
    int nearest;
    int distance;

    if (restart_locks == 0)
      return;
    nearest = 0;
    distance = sample - restart_lock_sample[0];
    for (int i = 1; i < restart_locks; i++)
      if ((sample > restart_lock_sample[i] ? sample - restart_lock_sample[i] : restart_lock_sample[i] - sample) <
          (distance < 0 ? -distance : distance)) begin
        nearest = i;
        distance = sample - restart_lock_sample[i];
      end
    note($sformatf("%s: nearest model rx_lock at sample %0d with %0d idle samples, %0d samples apart", what,
                   restart_lock_sample[nearest], restart_lock_idle[nearest], distance));
    if (distance > RESTART_LOCK_TOLERANCE || distance < -RESTART_LOCK_TOLERANCE)
      fail($sformatf("%s: rx_lock at sample %0d, %0d samples from the model's nearest (%0d with %0d idle samples), limit %0d",
                     what, sample, distance, restart_lock_sample[nearest], restart_lock_idle[nearest],
                     RESTART_LOCK_TOLERANCE));
  endtask

  // Wait for rx_lock after a restart, then check every later decision of the stream
  task automatic check_from_rx_lock(input string what);
    realtime lock_time;

    while (rx_lock !== 1'b1 && !adc.finished())
      @(posedge adc_clk);
    if (rx_lock !== 1'b1) begin
      fail($sformatf("%s: no rx_lock within the stream of %0d samples", what, adc.sample_count));
      return;
    end
    lock_time = $realtime;
    note($sformatf("%s: rx_lock at sample %0d, model lock at sample %0d", what, adc.sample_index, lock_index));
    check_restart_lock(what, adc.sample_index);
    wait_end_of_signal();
    check_sequence(what, lock_time, $realtime, 0);
  endtask

  // Lock-ins of subcarrier 3 alone from rx_reset, at symbol clocks near both edges of the
  // timing loop's range and at several timing phases. Each decision from rx_lock to the end of
  // its stream must be the transmitted bit at one offset.
  localparam int LOCK_EDGE_RUNS = 6;

  // Power on and program a case without starting its stream
  task automatic configure_from_power_on(input string name);
    load_case(name);
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    wait_ring_ready();
    configure_case();
    wait_core_ready(name);
  endtask

  task automatic run_lock_edge();
    string name;

    for (int i = 0; i < LOCK_EDGE_RUNS; i++) begin
      name = $sformatf("lock_edge_%0d", i);
      if (i == 0)
        configure_from_power_on(name);
      else
        load_case(name);
      restart_stream(name);
      check_from_rx_lock(name);
    end
  endtask

  // Every subcarrier locks within about one symbol once LOCK_LEVELS is written back to its reset
  // value mid-stream, so the alignment searches of all but the reference run back to back
  task automatic run_search_queue();
    configure_from_power_on("search_queue");
    restart_stream("search_queue");
    fork
      later_case_writes();
    join_none
    check_from_rx_lock("search_queue");
  endtask

  // Power on, restart reception and check one case from rx_lock on
  task automatic run_restarted(input string name);
    configure_from_power_on(name);
    restart_stream(name);
    check_from_rx_lock(name);
  endtask

  // Check every decision between two times against the transmitted bits at one offset, with no
  // jump, turn or error. The decisions ahead of the first matching window are held to its offset.
  task automatic check_every_decision(input string what, input realtime from, input realtime to_time);
    int first;
    int line;
    int wrong;

    check_sequence(what, from, to_time, 0);
    if (!match_found)
      return;
    first = monitor.first_since(from);
    line = match_offset - match_start;
    wrong = 0;
    for (int j = first; j < match_start; j++)
      if (line + j < 0 || (monitor.soft_log[j][3] ^ match_polarity[0]) != bits[line + j][0])
        wrong = wrong + 1;
    if (match_start > first)
      note($sformatf("%s: %0d decisions ahead of the first match, %0d of them not the transmitted bit",
                     what, match_start - first, wrong));
    if (wrong > 0)
      fail($sformatf("%s: %0d decisions after rx_lock differ from the transmitted bits ahead of the first match",
                     what, wrong));
    if (sequence_turns > 0)
      fail($sformatf("%s: the stream turns over %0d times", what, sequence_turns));
  endtask

  // Show the carrier frequency correction of every enabled subcarrier against its offset
  task automatic report_corrections(input string what);
    logic [31:0] sc_status;
    int correction;
    int expected_correction;

    for (int k = 0; k < N; k++) begin
      if (!enable_mask[k])
        continue;
      ring.read(ADDR_SC_STATUS + 7'(k), sc_status);
      correction = int'($signed(sc_status[31:16]));
      expected_correction = int'($floor(carrier_offset_hz[k] * 16777216.0 / 100.0e6 / 256.0));
      note($sformatf("%s: SC_STATUS_%0d %08h, frequency correction %0d (%0.1f kHz), expected %0d",
                     what, k, sc_status, correction, correction * 256.0 * 100.0e3 / 16777216.0,
                     expected_correction));
    end
  endtask

  // A held correction can read one unit apart when it lies near a multiple of 256 NCO steps, so the
  // field may move by one unit (256 steps) in the fade. Without the hold, noise of 1 code drifts the
  // correction by about 520 steps a millisecond, three units in a fade of 1.5 ms.
  localparam int CORRECTION_MOVE_LIMIT = 1;

  // Read the frequency correction field of every enabled subcarrier, and near the end of a fade
  // compare it with the field read before the fade
  task automatic read_corrections(input string what, input bit in_fade);
    logic [31:0] sc_status;
    int sample;
    int correction;
    int moved;

    for (int k = 0; k < N; k++) begin
      if (!enable_mask[k])
        continue;
      sample = adc.sample_index;
      ring.read(ADDR_SC_STATUS + 7'(k), sc_status);
      correction = int'($signed(sc_status[31:16]));
      if (!in_fade) begin
        correction_before[k] = correction;
        note($sformatf("%s: SC_STATUS_%0d %08h read from sample %0d, frequency correction %0d (model %0d)",
                       what, k, sc_status, sample, correction, model_correction_before[k]));
        continue;
      end
      moved = correction - correction_before[k];
      note($sformatf("%s: SC_STATUS_%0d %08h read from sample %0d, frequency correction %0d (model %0d), %0d before the fade",
                     what, k, sc_status, sample, correction, model_correction_end[k], correction_before[k]));
      if (moved > CORRECTION_MOVE_LIMIT || moved < -CORRECTION_MOVE_LIMIT)
        fail($sformatf("%s: subcarrier %0d frequency correction moved from %0d to %0d, more than %0d unit of 256 NCO steps",
                       what, k, correction_before[k], correction, CORRECTION_MOVE_LIMIT));
    end
  endtask

  // Subcarriers that lose their signal for milliseconds, received from rx_reset. The noise span
  // of the case stands for the fade. rx_lock must come within LONG_FADE_LOCK_TIME of the stream
  // start and again of the return, and every decision from rx_lock to the fade and from the new
  // rx_lock to the end must be the transmitted bit at one offset. Where the case gives correction
  // reads, the frequency correction must hold through the fade.
  localparam realtime LONG_FADE_LOCK_TIME = 250000.0;
  localparam realtime LONG_FADE_WATCHDOG = 35.0e6;

  // Read the lock masks this many samples before the end, while the signal is still present
  localparam int LONG_FADE_STATUS_LEAD = 20000;

  task automatic run_long_fade(input string name);
    int fade_index;
    int return_index;
    realtime start_time;
    realtime fade_time;
    realtime return_time;
    realtime lock_time;
    realtime relock_time;
    int rises;

    configure_from_power_on(name);
    if (adc.span_count == 0) begin
      fail($sformatf("%s: run.txt gives no noise_span", name));
      return;
    end
    restart_stream(name);
    fade_index = adc.span_start;
    return_index = adc.span_start + adc.span_count;
    start_time = adc.time_of(0);
    fade_time = adc.time_of(fade_index);
    return_time = adc.time_of(return_index);
    note($sformatf("%s: fade from sample %0d (%0.1f us) to sample %0d (%0.1f us), stream of %0d samples",
                   name, fade_index, (fade_time - start_time) / 1000.0, return_index,
                   (return_time - start_time) / 1000.0, adc.sample_count));

    // Wait for rx_lock after the start
    while (rx_lock !== 1'b1 && $realtime < start_time + LONG_FADE_LOCK_TIME && adc.sample_index < fade_index)
      @(posedge adc_clk);
    if (rx_lock !== 1'b1) begin
      fail($sformatf("%s: no rx_lock within %0.0f us of the stream start and before the fade",
                     name, LONG_FADE_LOCK_TIME / 1000.0));
      return;
    end
    lock_time = $realtime;
    note($sformatf("%s: rx_lock at sample %0d (%0.1f us), model lock at sample %0d",
                   name, adc.sample_index, (lock_time - start_time) / 1000.0, lock_index));

    // Read the frequency corrections shortly before the fade, where the case gives the reads
    if (correction_read_before >= 0) begin
      wait_sample(correction_read_before);
      read_corrections({name, ": before the fade"}, 1'b0);
      if (adc.sample_index >= fade_index)
        fail($sformatf("%s: the correction reads before the fade end at sample %0d, in the fade", name, adc.sample_index));
    end

    // Check the decisions up to the fade
    wait_sample(fade_index);
    check_every_decision({name, ": before the fade"}, lock_time, fade_time);

    // Require rx_lock to fall in the fade and to be low at its end
    while (rx_lock === 1'b1 && adc.sample_index < return_index)
      @(posedge adc_clk);
    rises = rx_lock_rises;
    if (rx_lock !== 1'b1)
      note($sformatf("%s: rx_lock fell %0.1f us after the fade start", name, ($realtime - fade_time) / 1000.0));

    // Read the corrections again near the end of the fade, with rx_lock low
    if (correction_read_end >= 0) begin
      wait_sample(correction_read_end);
      if (rx_lock !== 1'b0)
        fail($sformatf("%s: rx_lock is %b at the correction reads near the end of the fade", name, rx_lock));
      read_corrections({name, ": near the end of the fade"}, 1'b1);
      if (adc.sample_index >= return_index)
        fail($sformatf("%s: the correction reads in the fade end at sample %0d, after the return", name, adc.sample_index));
    end
    wait_sample(return_index);
    if (rx_lock_rises != rises)
      note($sformatf("%s: rx_lock rose %0d times in the fade", name, rx_lock_rises - rises));
    if (rx_lock !== 1'b0)
      fail($sformatf("%s: rx_lock is %b at the end of the fade", name, rx_lock));

    // Wait for rx_lock after the return. Without it by the time of the status reads, show the
    // carrier frequency corrections while the wait goes on to the end of the stream.
    while (rx_lock !== 1'b1 && adc.sample_index < adc.sample_count - LONG_FADE_STATUS_LEAD)
      @(posedge adc_clk);
    if (rx_lock !== 1'b1) begin
      fork
        report_corrections({name, ": no rx_lock after the return"});
      join_none
      while (rx_lock !== 1'b1 && !adc.finished())
        @(posedge adc_clk);
    end
    if (rx_lock !== 1'b1) begin
      fail($sformatf("%s: no rx_lock in the %0.1f us from the return to the end of the stream",
                     name, ($realtime - return_time) / 1000.0));
      return;
    end
    relock_time = $realtime;
    note($sformatf("%s: rx_lock %0.1f us after the return, at sample %0d, model at sample %0d",
                   name, (relock_time - return_time) / 1000.0, adc.sample_index, return_rx_lock_index));
    if (relock_time - return_time > LONG_FADE_LOCK_TIME)
      fail($sformatf("%s: rx_lock %0.1f us after the return, limit %0.0f us",
                     name, (relock_time - return_time) / 1000.0, LONG_FADE_LOCK_TIME / 1000.0));

    // Read the lock masks while the signal is present, then check the decisions to the end
    if (adc.sample_index < adc.sample_count - LONG_FADE_STATUS_LEAD) begin
      wait_sample(adc.sample_count - LONG_FADE_STATUS_LEAD);
      check_locked({name, ": after the return"}, enable_mask, 1'b1);
    end
    wait_end_of_signal();
    check_every_decision({name, ": after the return"}, relock_time, $realtime);
  endtask

  // Gain that the model holds at a sample
  function automatic logic [4:0] model_gain_at(input int sample);
    logic [4:0] value;

    value = GAIN_RESET;
    for (int i = 0; i < model_gain_steps; i++)
      if (model_gain_sample[i] <= sample)
        value = model_gain_value[i];
    return value;
  endfunction

  // Match every gain step of the model from a sample on to a step of the chip to the same
  // code, within a time tolerance, and require the same number of steps
  task automatic check_gain_steps(input string what, input int from_sample, input realtime tolerance);
    realtime model_time;
    realtime difference;
    realtime best;
    realtime worst;
    int model_count;
    int chip_count;

    worst = 0.0;
    model_count = 0;
    for (int i = 0; i < model_gain_steps; i++) begin
      if (model_gain_sample[i] < from_sample || model_gain_sample[i] >= adc.sample_index)
        continue;
      model_count = model_count + 1;
      model_time = adc.time_of(model_gain_sample[i]);
      best = 1.0e12;
      for (int j = 0; j < monitor.gain_steps && j < 4096; j++) begin
        difference = monitor.gain_step_time[j] - model_time;
        if (difference < 0.0)
          difference = -difference;
        if (monitor.gain_step_value[j] == model_gain_value[i] && difference < best)
          best = difference;
      end
      if (best > worst)
        worst = best;
      if (best > tolerance)
        fail($sformatf("%s: model step to gain %0d at sample %0d has no chip step within %0.0f ns (nearest %0.0f ns)",
                       what, model_gain_value[i], model_gain_sample[i], tolerance, best));
    end
    chip_count = 0;
    for (int j = 0; j < monitor.gain_steps && j < 4096; j++)
      if (monitor.gain_step_time[j] >= adc.time_of(from_sample))
        chip_count = chip_count + 1;
    note($sformatf("%s: %0d gain steps, model %0d, worst time difference %0.0f ns", what, chip_count, model_count, worst));
    if (chip_count != model_count)
      fail($sformatf("%s: %0d gain steps from sample %0d, model %0d", what, chip_count, from_sample, model_count));
  endtask

  // Steady signal: no over-range sample at all, and the gain holds once settled
  localparam int SETTLE_MARGIN = 2000;

  task automatic run_agc_steady();
    int steps_before;
    logic [4:0] gain_before;
    logic [31:0] agc_status;

    start_case(case_or("agc_steady"));
    wait_sample(settle_index + SETTLE_MARGIN);
    steps_before = monitor.gain_steps;
    gain_before = gain;
    adc.peak_reset();
    note($sformatf("agc_steady: gain %0d after %0d steps at sample %0d, model gain %0d",
                   gain_before, steps_before, adc.sample_index, model_gain_at(adc.sample_index)));
    if (gain_before !== model_gain_at(adc.sample_index))
      fail($sformatf("agc_steady: gain %0d, model settles at %0d", gain_before, model_gain_at(adc.sample_index)));
    wait_sample(adc.sample_count - 5000);
    ring.read(ADDR_AGC_STATUS, agc_status);
    wait_end_of_signal();
    note($sformatf("agc_steady: peak %0d codes from mid-scale, AGC_STATUS %08h, gain %0d, %0d over-range samples",
                   adc.peak, agc_status, gain, adc.ovr_count));
    if (adc.ovr_count != 0)
      fail($sformatf("agc_steady: %0d over-range samples", adc.ovr_count));
    if (monitor.gain_steps != steps_before || gain !== gain_before)
      fail($sformatf("agc_steady: %0d gain steps after settling at %0d, now %0d", monitor.gain_steps - steps_before, gain_before, gain));
    if (agc_status[27:16] != 12'd0 || agc_status[11:0] >= 12'(map_reset(7'h03)))
      fail($sformatf("agc_steady: AGC_STATUS %08h in the settled state", agc_status));
    check_gain_steps("agc_steady", 0, SURGE_STEP_TOLERANCE);
    if (adc.peak < 399 || adc.peak > 447)
      fail($sformatf("agc_steady: settled peak %0d outside the hold band 399 to 447", adc.peak));
  endtask

  // Surge: the gain steps down within the attack time and then once per hold-off, along the
  // model's steps
  localparam realtime ATTACK_TIME = 500.0;
  localparam realtime HOLD_OFF = 2560.0;
  localparam int ATTACK_MARGIN = 1000;
  localparam realtime SURGE_STEP_TOLERANCE = 1000.0;
  localparam realtime WINDOW_STEP_TOLERANCE = 20000.0;

  task automatic run_agc_surge();
    realtime surge_time;
    logic [4:0] gain_before;
    int first_step;
    int last_step;
    int checked;

    start_case(case_or("agc_surge"));
    if (surge_index == 0 || attack_done_index == 0)
      fail("agc_surge: run.txt gives no surge_index or attack_done_index");
    wait_sample(surge_index);
    surge_time = adc.time_of(surge_index);
    gain_before = gain;
    first_step = monitor.gain_steps;
    note($sformatf("agc_surge: gain %0d at the surge, model %0d", gain_before, model_gain_at(surge_index - 1)));
    if (gain_before !== model_gain_at(surge_index - 1))
      fail($sformatf("agc_surge: gain %0d at the surge, model %0d", gain_before, model_gain_at(surge_index - 1)));
    wait_sample(attack_done_index + ATTACK_MARGIN);
    last_step = monitor.gain_steps;
    note($sformatf("agc_surge: gain %0d after the attack, model %0d, %0d steps",
                   gain, model_gain_at(attack_done_index), last_step - first_step));
    if (last_step == first_step) begin
      fail("agc_surge: no gain step after the surge");
      return;
    end
    if (gain > model_gain_at(attack_done_index) + 5'd1 || gain + 5'd1 < model_gain_at(attack_done_index))
      fail($sformatf("agc_surge: gain %0d after the attack, model %0d", gain, model_gain_at(attack_done_index)));
    if (monitor.gain_step_value[first_step] !== gain_before - 5'd1)
      fail($sformatf("agc_surge: first step after the surge goes to %0d", monitor.gain_step_value[first_step]));
    note($sformatf("agc_surge: first step %0.0f ns after the surge sample", monitor.gain_step_time[first_step] - surge_time));
    if (monitor.gain_step_time[first_step] - surge_time > ATTACK_TIME)
      fail($sformatf("agc_surge: first step %0.0f ns after the surge, limit %0.0f ns",
                     monitor.gain_step_time[first_step] - surge_time, ATTACK_TIME));
    for (int i = first_step + 1; i < last_step; i++) begin
      if (monitor.gain_step_value[i] !== monitor.gain_step_value[i - 1] - 5'd1)
        fail($sformatf("agc_surge: step %0d goes from %0d to %0d", i - first_step,
                       monitor.gain_step_value[i - 1], monitor.gain_step_value[i]));
      if (monitor.gain_step_time[i] - monitor.gain_step_time[i - 1] < HOLD_OFF - 4.0 * period_ns)
        fail($sformatf("agc_surge: steps %0.0f ns apart, hold-off %0.0f ns",
                       monitor.gain_step_time[i] - monitor.gain_step_time[i - 1], HOLD_OFF));
    end
    wait_end_of_signal();
    note($sformatf("agc_surge: last over-range sample %0.1f us after the surge, gain %0d at the end, model %0d",
                   (adc.last_ovr_time - surge_time) / 1000.0, gain, model_gain_at(adc.sample_count)));
    check_gain_steps("agc_surge", surge_index, SURGE_STEP_TOLERANCE);
    check_bits("agc_surge", adc.time_of(lock_index), $realtime, allowed_errors, 1'b1, checked);
  endtask

  // BIST over every SRAM, then reception after rx_reset
  localparam int BIST_CYCLES = 2560;

  task automatic run_bist();
    realtime bist_start;
    realtime release_time;
    int decisions_before;
    int checked;
    logic [31:0] status;

    start_case(case_or("workload"));
    wait_sample(random_range(500, 2000));

    // Count only rises from here, because a random start can show one before reset acts
    note("bist: bist_en rises");
    bist_done_rises = 0;
    bist_en = 1'b1;
    bist_start = $realtime;
    decisions_before = monitor.decisions;
    while (bist_done_rises == 0 && $realtime - bist_start < 100000.0)
      @(negedge ring_clk);
    #1;
    note($sformatf("bist: bist_done after %0.0f ns, bist_fail %b", bist_done_time - bist_start, bist_fail));
    if (bist_done !== 1'b1)
      fail("bist: bist_done never rose");
    if (bist_fail !== 1'b0)
      fail("bist: bist_fail set on fault-free SRAMs");
    if (bist_done_time - bist_start < BIST_CYCLES * period_ns)
      fail($sformatf("bist: done after %0.0f ns, sooner than %0d core cycles", bist_done_time - bist_start, BIST_CYCLES));
    if (bist_done_time - bist_start > (BIST_CYCLES + 100) * period_ns + 4 * 50.0)
      fail($sformatf("bist: done after %0.0f ns", bist_done_time - bist_start));

    // Hold bist_en and check that both flags stay
    ring.idle(40);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail("bist: done or fail moved while bist_en stayed high");
    if (monitor.decisions > decisions_before + 2)
      fail($sformatf("bist: %0d soft decisions during BIST", monitor.decisions - decisions_before));
    if (bist_done_rises != 1)
      fail($sformatf("bist: bist_done rose %0d times", bist_done_rises));

    // Drop bist_en, then restart reception with rx_reset
    bist_en = 1'b0;
    ring.idle(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist: done and fail stay after bist_en falls");
    pulse_rx_reset();
    note("bist: rx_reset pulsed");
    wait_core_ready("bist");
    wait_all_locked("bist", enable_mask);
    release_time = $realtime;
    wait_sample(adc.sample_index + SETTLE_SAMPLES);
    check_locked("bist", enable_mask, 1'b1);
    check_bits("bist", release_time, $realtime, allowed_errors, 1'b0, checked);
  endtask

  // Writable fields of every RW register
  function automatic logic [31:0] field_mask(input logic [6:0] address);
    case (address)
      ADDR_CONTROL:       return {3'd0, 5'h1F, 7'd0, 1'b1, ALL_ENABLED, 8'h01};
      ADDR_AGC_THRESHOLD: return 32'h0000_01FF;
      ADDR_AGC_TARGETS:   return 32'h0FFF_0FFF;
      ADDR_AGC_DECAY:     return 32'h0000_000F;
      ADDR_LOOP_GAINS:    return 32'h0000_FFFF;
      ADDR_LOCK_LEVELS:   return 32'h01FF_01FF;
      ADDR_FADE_ADDR:     return 32'h0000_00FF;
      default:            return (address >= ADDR_FREQ_BASE && address < ADDR_FREQ_BASE + 7'(N)) ? 32'h00FF_FFFF : 32'd0;
    endcase
  endfunction

  // Every address that the map leaves out
  function automatic bit is_unlisted(input logic [6:0] address);
    return !(address <= ADDR_SYMBOLS || (address >= ADDR_FREQ_BASE && address < ADDR_FREQ_BASE + 7'(N)) ||
             (address >= ADDR_SC_STATUS && address < ADDR_SC_STATUS + 7'(N)) ||
             (address >= ADDR_FADE_ADDR && address <= ADDR_FADE_WPTR));
  endfunction

  // Unlisted addresses that the ring run visits
  localparam int UNLISTED_COUNT = 12;

  function automatic logic [6:0] unlisted_address(input int i);
    case (i)
      0: return 7'h0A;
      1: return 7'h0F;
      2: return (N < 8) ? ADDR_FREQ_BASE + 7'(N) : 7'h0B;
      3: return (N < 8) ? 7'h17 : 7'h0D;
      4: return (N < 8) ? ADDR_SC_STATUS + 7'(N) : 7'h0C;
      5: return (N < 8) ? 7'h1F : 7'h0E;
      6: return 7'h24;
      7: return 7'h30;
      8: return 7'h40;
      9: return 7'h55;
      10: return 7'h7E;
      default: return ADDR_CONFIG_DONE;
    endcase
  endfunction

  // Switch the AGC off with one manual gain, then on again in a write that carries another.
  // The AGC must start from the gain in use and move it by single steps from there.
  localparam logic [4:0] MANUAL_GAIN = 5'd20;
  localparam logic [4:0] OTHER_GAIN = 5'd5;
  localparam int RESUME_EDGES = 400;

  task automatic check_agc_resume();
    logic [31:0] manual;
    logic [4:0] held;
    int steps_before;

    note("ring: AGC resumes from the manual gain");
    manual = control_value & ~32'h1F01_0000;
    write_control(manual | {3'd0, MANUAL_GAIN, 24'd0});
    ring.idle(40);
    if (gain !== MANUAL_GAIN)
      fail($sformatf("ring: gain %0d with the AGC off and manual gain %0d", gain, MANUAL_GAIN));

    steps_before = monitor.gain_steps;
    write_control(manual | {3'd0, OTHER_GAIN, 24'd0} | 32'h0001_0000);
    ring.idle(RESUME_EDGES);
    held = MANUAL_GAIN;
    for (int j = steps_before; j < monitor.gain_steps && j < 4096; j++) begin
      if (monitor.gain_step_value[j] !== held + 5'd1 && monitor.gain_step_value[j] !== held - 5'd1)
        fail($sformatf("ring: gain went from %0d to %0d after the AGC was switched on again",
                       held, monitor.gain_step_value[j]));
      held = monitor.gain_step_value[j];
    end
    note($sformatf("ring: %0d gain steps from %0d to %0d in %0d ring edges after the AGC was switched on again",
                   monitor.gain_steps - steps_before, MANUAL_GAIN, gain, RESUME_EDGES));
    write_control(CONTROL_RESET);
  endtask

  // Read every address of the register map right after rst_n and compare it with map_reset.
  // The core registers are read as soon as config_loaded is seen, before the AGC's first step
  // up after 16 quiet windows could change STATUS. FADE_DATA_LO has no reset value and is only
  // checked for a valid answer, and the unlisted addresses come last.
  task automatic check_register_map();
    logic [6:0] address;
    int errors_before;
    int reads;

    errors_before = ring.errors;
    reads = 0;
    rst_n = 1'b0;
    #(300.0);
    rst_n = 1'b1;
    wait_ring_ready();

    // Read the ring-side registers
    note("ring: register map after rst_n, ring-side registers");
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (map_listed(address) && !map_core_side(address)) begin
        ring.expect_read(address, map_reset(address), "reset value");
        reads = reads + 1;
      end
    end

    // Read the core registers once configured
    wait_core_ready("register map");
    note("ring: register map after rst_n, core registers");
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (map_core_side(address) && address != FADE_DATA_LO_ADDRESS) begin
        ring.expect_read(address, map_reset(address), "reset value");
        reads = reads + 1;
      end
    end
    ring.transfer(1'b0, FADE_DATA_LO_ADDRESS, 32'd0, 1'b0, 1'b0, 32'd0, "FADE_DATA_LO");
    reads = reads + 1;

    // Read the unlisted addresses
    note("ring: register map after rst_n, unlisted addresses");
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (!map_listed(address)) begin
        ring.expect_read(address, map_reset(address), "unlisted address");
        reads = reads + 1;
      end
    end
    ring.flush();

    note($sformatf("ring: register map read at %0d addresses, %0d differ from the reset values",
                   reads, ring.errors - errors_before));
  endtask

  // Read the SC_STATUS addresses of absent subcarriers with the next frame one edge later. They
  // are not core registers, so each answers {1, address, 0} at the edge that ends its frame.
  task automatic check_absent_status(input string what);
    for (int k = N; k < 8; k++)
      ring.transfer(1'b0, ADDR_SC_STATUS + 7'(k), 32'd0, 1'b0, 1'b1, 32'd0,
                    $sformatf("SC_STATUS_%0d %s", k, what), 1);
    ring.flush();
  endtask

  // Register ring: defaults, read-back, read-only registers, reset reads, bad frames, fade log
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] pointer_before;
    logic [31:0] record_high;
    logic valid;
    logic [6:0] address;
    string answer;

    load_case(case_or("workload"));
    check_register_map();

    // Reset again, because the FADE_DATA_LO read has loaded FADE_DATA_HI
    pulse_rst_n(300.0);
    wait_ring_ready();
    wait_core_ready("ring");
    ring.flush();
    adc.start();

    // Write and read back every RW register with complementary patterns, then restore it
    note("ring: write and read back");
    for (int a = 1; a < 128; a++) begin
      address = 7'(a);
      if (field_mask(address) == 32'd0)
        continue;
      for (int p = 0; p < 3; p++) begin
        case (p)
          0: pattern = 32'hFFFF_FFFF;
          1: pattern = 32'hA5A5_A5A5;
          default: pattern = 32'h5A5A_5A5A;
        endcase
        if (address == ADDR_CONTROL)
          pattern[0] = 1'b0;
        ring.write(address, pattern);
        ring.expect_read(address, pattern & field_mask(address), "read-back");
      end
      ring.write(address, map_reset(address));
      ring.expect_read(address, map_reset(address), "restored");
    end

    check_agc_resume();

    // Write ones to every read-only address and to some unlisted ones
    note("ring: writes to read-only and unlisted addresses");
    ring.read(ADDR_FADE_WPTR, pointer_before);
    for (int a = 0; a < 128; a++) begin
      address = 7'(a);
      if (field_mask(address) == 32'd0 && !is_unlisted(address))
        ring.write(address, 32'hFFFF_FFFF);
    end
    for (int i = 0; i < UNLISTED_COUNT; i++)
      ring.write(unlisted_address(i), 32'hFFFF_FFFF);
    ring.expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    ring.expect_read(ADDR_FADE_DATA_HI, 32'd0, "FADE_DATA_HI after a write");
    ring.expect_read(ADDR_CONFIG_DONE, 32'd0, "CONFIG_DONE after a write");
    for (int i = 0; i < UNLISTED_COUNT; i++)
      ring.expect_read(unlisted_address(i), 32'd0, "unlisted address after a write");
    for (int a = 1; a < 128; a++) begin
      address = 7'(a);
      if (field_mask(address) != 32'd0)
        ring.expect_read(address, map_reset(address), "shadow after writes elsewhere");
    end
    ring.read(ADDR_FADE_WPTR, value);
    if (value !== pointer_before && value !== pointer_before + 32'd1)
      fail($sformatf("ring: FADE_WPTR went from %08h to %08h across writes", pointer_before, value));
    ring.read(ADDR_STATUS, value);
    if (value[0] !== 1'b1 || value[2:1] !== 2'd0 || value[7:5] !== 3'd0 || value[31:29] !== 3'd0)
      fail($sformatf("ring: STATUS %08h after writes", value));
    ring.read(ADDR_SYMBOLS, value);
    if (value[31:25] !== 7'd0)
      fail($sformatf("ring: SYMBOLS %08h after writes", value));
    for (int k = 0; k < N; k++) begin
      ring.read(ADDR_SC_STATUS + 7'(k), value);
      if (value[7:3] !== 5'd0)
        fail($sformatf("ring: SC_STATUS_%0d %08h after writes", k, value));
    end

    check_absent_status("running");

    // Drop an answer by starting the next frame at once
    note("ring: answer dropped by an early frame");
    ring.transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, 1'b0, 32'd0, "dropped STATUS", 1);
    ring.transfer(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE, "ID");
    if (ring.response_valid !== 1'b0)
      fail("ring: core read answered valid although the next frame followed at once");

    // Discard frames of 39, 41 and 80 edges
    note("ring: frames of wrong length");
    for (int i = 0; i < 3; i++) begin
      case (i)
        0: ring.bad_frame(39, 128'({1'b1, ADDR_LOCK_LEVELS, 32'h0012_0034} >> 1));
        1: ring.bad_frame(41, 128'({1'b1, ADDR_LOCK_LEVELS, 32'h0012_0034, 1'b0}));
        default: ring.bad_frame(80, 128'({1'b1, ADDR_LOCK_LEVELS, 32'h0012_0034, 1'b1, ADDR_LOCK_LEVELS, 32'h0012_0034}));
      endcase
      ring.expect_read(ADDR_LOCK_LEVELS, LOCK_LEVELS_RESET, "after a frame of wrong length");
    end

    // Read the fade log once records exist
    note("ring: fade log");
    for (int tries = 0; tries < 400; tries++) begin
      ring.read(ADDR_FADE_WPTR, value);
      if (value[7:0] >= 8'd2)
        break;
      ring.idle(200);
    end
    check_fade_log("ring", 2);

    // Keep the high half when the low half's answer is dropped, for next frames that start from
    // one to four edges after the read; a valid answer loads record 1's high half
    for (int gap = 1; gap <= 4; gap++) begin
      ring.write(ADDR_FADE_ADDR, 32'd0);
      ring.read(ADDR_FADE_DATA_LO, value);
      ring.read(ADDR_FADE_DATA_HI, record_high);
      ring.write(ADDR_FADE_ADDR, 32'd1);
      ring.transfer(1'b0, ADDR_FADE_DATA_LO, 32'd0, 1'b1, 1'b0, 32'd0, "dropped FADE_DATA_LO", gap);
      ring.transfer(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE, "ID");
      valid = ring.response_valid;
      answer = valid ? "valid" : "invalid";
      ring.read(ADDR_FADE_DATA_HI, value);
      note($sformatf("ring: FADE_DATA_HI %08h after a read of record 1 answered %s with a gap of %0d",
                     value, answer, gap));
      if (!valid && value !== record_high)
        fail($sformatf("ring: FADE_DATA_HI %08h changed to %08h by a dropped read of record 1 with a gap of %0d",
                       record_high, value, gap));
      if (valid && (value[31:29] !== 3'd1 || value === record_high))
        fail($sformatf("ring: FADE_DATA_HI %08h (record 0 %08h) after a valid read of record 1 with a gap of %0d",
                       value, record_high, gap));
    end

    // Read while the core is held in reset, and write a shadow there
    note("ring: accesses while the core is in reset");
    write_control(control_value | 32'd1);
    ring.read_try(ADDR_STATUS, value, valid);
    if (valid !== 1'b0)
      fail("ring: STATUS read answered valid while the core is in reset");
    ring.write(ADDR_LOCK_LEVELS, 32'h0050_0090);
    ring.expect_read(ADDR_LOCK_LEVELS, 32'h0050_0090, "shadow written in reset");
    ring.expect_read(ADDR_CONTROL, control_value, "CONTROL in reset");
    check_absent_status("in reset");
    write_control(control_value & ~32'd1);
    wait_core_ready("ring");
    ring.write(ADDR_LOCK_LEVELS, LOCK_LEVELS_RESET);
  endtask

  // Program frequency offsets that every subcarrier must carry through a core reset
  task automatic program_offsets(input int sign);
    for (int k = 0; k < N; k++)
      write_freq(k, freq_reset(k) + 24'((k % 2 == 0) ? sign * FREQ_OFFSET : -sign * FREQ_OFFSET));
  endtask

  // Check that every shadow holds what the bench wrote last
  task automatic check_shadows(input string what);
    ring.expect_read(ADDR_CONTROL, control_value, what);
    for (int k = 0; k < N; k++)
      ring.expect_read(ADDR_FREQ_BASE + 7'(k), {8'd0, freq_value[k]}, what);
    ring.flush();
  endtask

  // Pulse rx_reset for its minimum length, with the outputs checked in between. Frames
  // follow each other with the ring's minimum gap of one edge.
  task automatic pulse_rx_reset();
    write_control(control_value | 32'd1);
    expect_quiet_after_frame();
    ring.transfer(1'b1, ADDR_CONTROL, control_value & ~32'd1, 1'b0, 1'b0, 32'd0);
    control_value = control_value & ~32'd1;
    quiet_expected = 1'b0;
  endtask

  // Check the outputs from the edge that ends the frame just sent, while the next one shifts
  task automatic expect_quiet_after_frame();
    fork
      begin
        @(posedge ring_clk);
        #5;
        quiet_expected = 1'b1;
      end
    join_none
  endtask

  // Wait for reception after a reset and check it until the next step
  task automatic check_recovery(input string what, input bit check_freq);
    realtime locked_time;
    int checked;

    wait_core_ready(what);
    wait_all_locked(what, enable_mask);
    locked_time = $realtime;
    wait_sample(adc.sample_index + SETTLE_SAMPLES);
    check_locked(what, enable_mask, check_freq);
    check_bits(what, locked_time, $realtime, allowed_errors, 1'b0, checked);
  endtask

  // Each reset alone in mid-traffic, an access right after it, and both together
  task automatic run_resets();
    logic [31:0] status;

    start_case(case_or("workload"));
    program_offsets(1);
    check_recovery("resets: before", 1'b1);

    // rst_n at its minimum length in the middle of a frame and of reception
    note("resets: rst_n in mid-traffic");
    fork
      ring.read(ADDR_STATUS, status);
      begin
        #(random_range(100, 1800) * 1.0);
        pulse_rst_n(200.0);
      end
    join
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    ring.expect_read(ADDR_FREQ_BASE, {8'd0, freq_reset(0)}, "FREQ_0 after rst_n");
    ring.flush();
    configure_case();
    check_recovery("resets: after rst_n", 1'b1);

    // rst_n between frames, then a frame at the first edge the ring accepts
    note("resets: frame right after rst_n");
    ring.idle(random_range(1, 20));
    #(random_range(0, 49) * 1.0);
    pulse_rst_n(200.0);
    wait_ring_ready();
    ring.expect_read(ADDR_ID, ID_VALUE, "ID in the first frame after rst_n");
    ring.flush();
    configure_case();
    program_offsets(-1);
    check_recovery("resets: after the first frame", 1'b1);

    // rx_reset at its minimum length in mid-traffic, then a core read at once
    note("resets: rx_reset in mid-traffic");
    wait_sample(adc.sample_index + random_range(10, 500));
    pulse_rx_reset();
    ring.read(ADDR_STATUS, status);
    note($sformatf("resets: STATUS %08h in the first frame after rx_reset", status));
    if (status[4] !== 1'b0)
      fail("resets: FIFO overflow flag after rx_reset");
    check_shadows("resets: shadows after rx_reset");
    check_recovery("resets: after rx_reset", 1'b1);

    // Both resets at their minimum lengths from a random point
    note("resets: rst_n and rx_reset together");
    wait_sample(adc.sample_index + random_range(10, 2000));
    write_control(control_value | 32'd1);
    ring.idle(random_range(0, 40));
    #(random_range(0, 49) * 1.0);
    pulse_rst_n(200.0);
    wait_ring_ready();
    ring.expect_read(ADDR_CONTROL, CONTROL_RESET, "CONTROL after both resets");
    ring.flush();
    configure_case();
    check_recovery("resets: after both", 1'b1);

    // Reset the core with rx_reset, then play a clean stream that it must receive as the model does
    // from reset. Loading the case ends the workload stream, and the core is still locked on it
    // when the reset comes.
    note("resets: rx_reset ahead of a clean stream");
    wait_sample(adc.sample_index + random_range(10, 2000));
    load_case("reset_lock");
    configure_case();
    restart_stream("reset_lock");
    check_from_rx_lock("reset_lock");
  endtask

  // Resets in each ring cycle of a transfer between the ring and the core
  localparam int TRANSFER_EDGES = 8;
  localparam int SEQUENCE_EDGES = 48;

  task automatic run_resets_transfer();

    start_case(case_or("workload"));

    // rst_n in each ring cycle of a shadow transfer
    for (int d = 0; d <= TRANSFER_EDGES; d++) begin
      write_freq(0, freq_reset(0) + 24'(FREQ_OFFSET));
      repeat (d) @(posedge ring_clk);
      #(random_range(1, 49) * 1.0);
      pulse_rst_n(200.0);
      wait_ring_ready();
      ring.expect_read(ADDR_FREQ_BASE, {8'd0, freq_reset(0)}, "FREQ_0 after rst_n in a transfer");
      ring.flush();
      wait_core_ready($sformatf("resets_transfer: rst_n %0d edges into a transfer", d));
    end
    note($sformatf("resets_transfer: rst_n placed in %0d ring cycles of a transfer", TRANSFER_EDGES + 1));

    // rx_reset set again in each ring cycle of the shadow moves that follow its release,
    // with a shadow written during every other reset
    program_offsets(1);
    for (int z = 0; z < SEQUENCE_EDGES; z++) begin
      write_control(control_value | 32'd1);
      expect_quiet_after_frame();
      if (z % 2 == 1)
        write_freq(z % N, freq_value[z % N]);
      ring.transfer(1'b1, ADDR_CONTROL, control_value & ~32'd1, 1'b0, 1'b0, 32'd0);
      control_value = control_value & ~32'd1;
      quiet_expected = 1'b0;
      ring.idle(z);
    end
    note($sformatf("resets_transfer: rx_reset placed in %0d ring cycles after its release", SEQUENCE_EDGES));
    check_shadows("resets_transfer: shadows");
    check_recovery("resets_transfer: after rx_reset in transfers", 1'b1);
  endtask

  // Test mode: the ring runs on core_clk, rx_reset is masked and rst_n acts at once
  task automatic run_test_mode();
    logic [31:0] status;

    start_case(case_or("workload"));
    wait_sample(random_range(500, 2000));

    note("test_mode: ring on core_clk");
    @(negedge ring_clk);
    test_mode = 1'b1;
    ring.period = period_ns;
    ring.idle(8);
    ring.expect_read(ADDR_ID, ID_VALUE, "ID in test mode");
    ring.expect_read(ADDR_LOCK_LEVELS, LOCK_LEVELS_RESET, "LOCK_LEVELS in test mode");
    ring.flush();

    // Check that rx_reset leaves the core running
    write_control(control_value | 32'd1);
    ring.read(ADDR_STATUS, status);
    note($sformatf("test_mode: STATUS %08h with rx_reset set", status));
    if (status[0] !== 1'b1)
      fail($sformatf("test_mode: STATUS %08h, rx_reset reached the core", status));
    write_control(control_value & ~32'd1);

    // Check that a frame right after rst_n is taken whole, because no reset_sync delays it
    pulse_rst_n(200.0);
    ring.expect_read(ADDR_ID, ID_VALUE, "ID in the first frame after rst_n in test mode");
    ring.flush();
    wait_core_ready("test_mode");
    ring.idle(16);
    if (monitor.out_clk_period < 4.0 * period_ns - 0.01 || monitor.out_clk_period > 4.0 * period_ns + 0.01)
      fail($sformatf("test_mode: out_clk period %0.3f ns", monitor.out_clk_period));

    // Return to functional mode and check the ring on ring_clk again
    note("test_mode: back to functional mode");
    test_mode = 1'b0;
    ring.period = 50.0;
    pulse_rst_n(200.0);
    wait_ring_ready();
    ring.expect_read(ADDR_ID, ID_VALUE, "ID after test mode");
    ring.flush();
    wait_core_ready("test_mode: after");
  endtask

  // Stop a run that hangs
  initial begin
    realtime limit;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    limit = (test == "long_fade_one" || test == "long_fade_all") ? LONG_FADE_WATCHDOG : 6.0e6;
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test, limit / 1000.0));
    finish_test();
  end

  task automatic finish_test();
    int total;

    total = errors + ring.errors + adc.errors + monitor.errors;
    note($sformatf("test %s ends with %0d errors (%0d ring frames)", test, total, ring.frames));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    scan_in = 4'd0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    test_mode = 1'b0;
    quiet_expected = 1'b0;
    weight_check = 1'b0;
    control_value = CONTROL_RESET;
    for (int k = 0; k < N; k++)
      freq_value[k] = freq_reset(k);
    #1;
    note($sformatf("test %s, core_clk %0.4f ns, seed %0d", test, period_ns, seed));
    case (test)
      "workload":        run_workload();
      "subset":          run_subset();
      "ppm":             run_ppm();
      "relock":          run_relock();
      "agc_steady":      run_agc_steady();
      "agc_surge":       run_agc_surge();
      "bist":            run_bist();
      "ring":            run_ring();
      "resets":          run_resets();
      "resets_transfer": run_resets_transfer();
      "test_mode":       run_test_mode();
      "reference_fade":  run_clean_fade("reference_fade");
      "search_fade":     run_clean_fade("search_fade");
      "lock_edge":       run_lock_edge();
      "takeover":        run_restarted("takeover");
      "search_queue":    run_search_queue();
      "pilot":           run_restarted("pilot");
      "long_fade_one":   run_long_fade(case_or("long_fade_one"));
      "long_fade_all":   run_long_fade(case_or("long_fade_all"));
      "fade_hold":       run_long_fade(case_or("fade_hold"));
      default:           fail({"unknown test ", test});
    endcase
    finish_test();
  end

endmodule
