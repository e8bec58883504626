// Combiner unit testbench

module tb_combiner;

  localparam int N = simrx_pkg::NUM_SUBCARRIERS;
  localparam int SYMBOL_PERIOD = 70;
  localparam int SLOTS = 1400;
  localparam int START_CYCLE = 20;

  // subcarrier plan: reference, inverted, fading, then plain ones
  localparam int REFERENCE = 0;
  localparam int INVERTED = 1;
  localparam int FADING = 2;
  localparam int DELAY [8] = '{3, 7, 0, 5, 1, 8, 2, 6};
  localparam int PHASE [8] = '{5, 6, 6, 40, 41, 12, 13, 60};
  localparam int WEIGHT [8] = '{60, 120, 201, 80, 50, 90, 70, 40};
  localparam int LOCK_SLOT [8] = '{20, 30, 40, 55, 70, 85, 100, 115};

  // fade of the fading subcarrier, in symbol slots
  localparam int FADE_START = 500;
  localparam int FADE_LOST = 300;
  localparam int FADE_NOISE = 100;
  localparam int RELOCK_SLOT = FADE_START + FADE_LOST + FADE_NOISE;
  localparam int RELOCK_WEIGHT = 202;
  localparam int NOISE_WEIGHT = 203;

  // reference leaves late in the run
  localparam int REFERENCE_OFF_SLOT = 1150;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT and its SRAMs
  logic                run;
  logic [N-1:0]        sc_enable;
  logic                sym_valid;
  logic [2:0]          sym_index;
  logic [7:0]          sym_soft;
  logic [7:0]          sym_weight;
  logic                sym_hard;
  logic [N-1:0]        lock_mask;
  logic [N-1:0]        align_men;
  logic [N-1:0]        align_wen;
  logic [N-1:0]        align_ren;
  logic [N-1:0][7:0]   align_addr;
  logic [N-1:0][31:0]  align_din;
  logic [N-1:0][31:0]  align_dout;
  logic [3:0]          soft_value;
  logic                soft_toggle;
  logic                rx_lock;
  logic [N-1:0]        aligned_mask;
  logic [N-1:0]        inverted_mask;
  logic [15:0]         released_count;
  logic [8:0]          release_tag;

  combiner dut (.*, .bist_en_sync(1'b0));

  for (genvar k = 0; k < N; k++) begin : g_align
    sram_256x32 u_align (
      .clk       (clk),
      .men       (align_men[k]),
      .wen       (align_wen[k]),
      .ren       (align_ren[k]),
      .addr      (align_addr[k]),
      .din       (align_din[k]),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (8'h00),
      .bist_din  (32'h0),
      .dout_q    (align_dout[k])
    );
  end

  // test settings
  int active;
  int corrupt;
  int errors;
  logic [31:0] random_state;

  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state & 32'h7FFF_FFFF);
  endfunction

  bit transmitted [SLOTS];

  initial begin
    if (!$value$plusargs("active=%d", active)) active = N;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'd12345;
    if (active < 3 || active > N) $fatal(1, "active=%0d outside 3..%0d", active, N);
    for (int n = 0; n < SLOTS; n++) transmitted[n] = next_random() % 2 == 1;
    $display("tb_combiner: N=%0d active=%0d corrupt=%0d", N, active, corrupt);
  end

  // lock mask by slot
  function automatic bit locked_at(int k, int slot);
    if (slot < LOCK_SLOT[k]) return 1'b0;
    if (k == FADING && slot >= FADE_START && slot < RELOCK_SLOT) return 1'b0;
    if (k == REFERENCE && slot >= REFERENCE_OFF_SLOT) return 1'b0;
    return 1'b1;
  endfunction

  // symbol events, one per cycle through a queue
  typedef struct packed {
    logic [2:0] index;
    logic [7:0] value;
    logic [7:0] weight;
    logic       hard;
  } symbol_event_t;

  symbol_event_t pending [$];
  int cycle;
  int max_queue;

  function automatic symbol_event_t make_event(int k, int slot);
    symbol_event_t item;
    int n;
    int value;
    int weight;
    n = slot - DELAY[k];
    weight = WEIGHT[k];
    value = (transmitted[n] ? -64 : 64) + next_random() % 41 - 20;
    if (k == INVERTED) value = -value;
    if (k == FADING && slot >= RELOCK_SLOT) weight = RELOCK_WEIGHT;
    if (k == FADING && slot >= FADE_START + FADE_LOST && slot < RELOCK_SLOT) begin
      value = next_random() % 256 - 128;
      weight = NOISE_WEIGHT;
    end
    if (corrupt != 0 && k == INVERTED && slot >= 600) value = next_random() % 256 - 128;
    item.index = 3'(k);
    item.value = 8'(value);
    item.weight = 8'(weight);
    item.hard = value < 0;
    return item;
  endfunction

  always @(posedge clk) begin
    int slot;
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int k = 0; k < active; k++) begin
        int offset;
        offset = cycle - START_CYCLE - PHASE[k];
        if (offset >= 0 && offset % SYMBOL_PERIOD == 0) begin
          slot = offset / SYMBOL_PERIOD;
          if (slot >= DELAY[k] && slot < SLOTS + DELAY[k] - 8
              && !(k == FADING && slot >= FADE_START && slot < FADE_START + FADE_LOST)) begin
            pending.push_back(make_event(k, slot));
          end
        end
      end
      if (pending.size() > max_queue) max_queue = pending.size();
      slot = (cycle - START_CYCLE) / SYMBOL_PERIOD;
      for (int k = 0; k < N; k++) begin
        lock_mask[k] <= k < active && cycle >= START_CYCLE && locked_at(k, slot);
      end
    end
    if (pending.size() > 0) begin
      symbol_event_t item;
      item = pending.pop_front();
      sym_valid <= 1'b1;
      sym_index <= item.index;
      sym_soft <= item.value;
      sym_weight <= item.weight;
      sym_hard <= item.hard;
    end else begin
      sym_valid <= 1'b0;
    end
  end

  // collect decisions
  logic [3:0] decisions [$];
  int decision_cycle [$];
  logic toggle_seen;

  always @(posedge clk) begin
    toggle_seen <= soft_toggle;
    if (rst_n && soft_toggle != toggle_seen) begin
      decisions.push_back(soft_value);
      decision_cycle.push_back(cycle);
    end
  end

  // watch for old words of the fading subcarrier
  bit relock_aligned;
  int old_words;
  int fading_words;
  int deferred_reads;
  int alignments [N];
  logic [N-1:0] aligned_seen;

  always @(posedge clk) begin
    int slot;
    slot = (cycle - START_CYCLE) / SYMBOL_PERIOD;
    aligned_seen <= aligned_mask;
    for (int k = 0; k < N; k++) begin
      if (aligned_mask[k] && !aligned_seen[k]) begin
        alignments[k]++;
        $display("  cycle %0d slot %0d: subcarrier %0d aligned, inverted %0d", cycle, slot, k, inverted_mask[k]);
      end
      if (!aligned_mask[k] && aligned_seen[k]) begin
        $display("  cycle %0d slot %0d: subcarrier %0d left alignment", cycle, slot, k);
      end
    end
    if (slot >= RELOCK_SLOT && aligned_mask[FADING] && !aligned_seen[FADING]) relock_aligned = 1'b1;
    if (dut.word_valid && dut.word_take && dut.word_tag == dut.tag_q
        && 32'(dut.release_phase) - 3 == FADING) begin
      fading_words++;
      if (relock_aligned && dut.word_weight != 8'(RELOCK_WEIGHT)) begin
        old_words++;
        if (old_words <= 5) $display("  ERROR cycle %0d: old word of subcarrier %0d combined (tag %0d weight %0d)",
                                     cycle, FADING, dut.word_tag, dut.word_weight);
      end
    end
    if (dut.release_ready && !dut.release_busy && dut.event_valid && !dut.search_finishing) deferred_reads++;
  end

  // run and check
  initial begin
    int first;
    int agree;
    int window_count;
    int window_start;
    int window_end;
    int small_decisions;

    errors = 0;
    run = 1'b0;
    sc_enable = '0;
    lock_mask = '0;
    sym_valid = 1'b0;
    sym_index = '0;
    sym_soft = '0;
    sym_weight = '0;
    sym_hard = 1'b0;
    cycle = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    run <= 1'b1;
    for (int k = 0; k < N; k++) sc_enable[k] <= k < active;

    for (int part = 1; part <= 4; part++) begin
      repeat ((SLOTS + 10) * SYMBOL_PERIOD / 4) @(posedge clk);
      $display("tb_combiner: cycle %0d, %0d decisions, released %0d, release tag %0d",
               cycle, decisions.size(), released_count, release_tag);
    end

    // locate the first decision in the transmitted stream
    first = -1;
    for (int n = 0; n + 64 < SLOTS && first < 0; n++) begin
      agree = 0;
      for (int i = 0; i < 64; i++) if (decisions[i][3] == transmitted[n + i]) agree++;
      if (agree == 64) first = n;
    end
    if (first < 0) begin
      $display("  ERROR: first decisions match no transmitted position");
      errors++;
      first = 0;
    end
    $display("tb_combiner: first decision is symbol %0d", first);

    // compare every decision in order
    agree = 0;
    small_decisions = 0;
    for (int i = 0; i < decisions.size(); i++) begin
      logic [3:0] value;
      value = decisions[i];
      if (first + i >= SLOTS || value[3] != transmitted[first + i]) begin
        if (errors < 10) $display("  ERROR: decision %0d (symbol %0d) is %0d", i, first + i, $signed(value));
        errors++;
      end else begin
        agree++;
      end
      if (value == 4'd0 || value == 4'd1 || value == 4'hF || value == 4'hE) small_decisions++;
    end
    $display("tb_combiner: %0d of %0d decisions equal the transmitted bits, %0d small", agree, decisions.size(), small_decisions);
    if (small_decisions != 0) begin
      $display("  ERROR: %0d decisions of magnitude below 2 (cancellation)", small_decisions);
      errors++;
    end

    // rate over a settled window
    window_start = START_CYCLE + 1000 * SYMBOL_PERIOD;
    window_end = START_CYCLE + 1300 * SYMBOL_PERIOD;
    window_count = 0;
    foreach (decision_cycle[i]) if (decision_cycle[i] >= window_start && decision_cycle[i] < window_end) window_count++;
    $display("tb_combiner: %0d decisions in 300 symbol periods", window_count);
    if (window_count < 299 || window_count > 301) begin
      $display("  ERROR: output rate differs from the symbol rate");
      errors++;
    end
    if (decisions.size() < SLOTS - 200) begin
      $display("  ERROR: only %0d decisions", decisions.size());
      errors++;
    end

    // alignment results
    if (inverted_mask[INVERTED] !== 1'b1) begin
      $display("  ERROR: subcarrier %0d not inverted", INVERTED);
      errors++;
    end
    for (int k = 0; k < active; k++) begin
      if (k != INVERTED && inverted_mask[k] !== 1'b0) begin
        $display("  ERROR: subcarrier %0d inverted", k);
        errors++;
      end
      if (k != REFERENCE && aligned_mask[k] !== 1'b1) begin
        $display("  ERROR: subcarrier %0d not aligned at the end", k);
        errors++;
      end
    end
    if (!relock_aligned) begin
      $display("  ERROR: fading subcarrier never realigned");
      errors++;
    end
    if (old_words != 0) begin
      $display("  ERROR: %0d old words combined", old_words);
      errors++;
    end
    if (deferred_reads == 0) begin
      $display("  ERROR: no read met a write, the order rule was not exercised");
      errors++;
    end
    $display("tb_combiner: %0d words of the fading subcarrier combined, %0d reads deferred by a write, queue depth %0d",
             fading_words, deferred_reads, max_queue);

    if (errors == 0) $display("tb_combiner: PASS");
    else $display("tb_combiner: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
