// Symbol alignment and combining

module combiner #(
  parameter int N = simrx_pkg::NUM_SUBCARRIERS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  logic                bist_en_sync,
  input  logic [N-1:0]        sc_enable,
  input  logic                sym_valid,
  input  logic [2:0]          sym_index,
  input  logic [7:0]          sym_soft,
  input  logic [7:0]          sym_weight,
  input  logic                sym_hard,
  input  logic [N-1:0]        lock_mask,
  output logic [N-1:0]        align_men,
  output logic [N-1:0]        align_wen,
  output logic [N-1:0]        align_ren,
  output logic [N-1:0][7:0]   align_addr,
  output logic [N-1:0][31:0]  align_din,
  input  logic [N-1:0][31:0]  align_dout,
  output logic [3:0]          soft_value,
  output logic                soft_toggle,
  output logic                rx_lock,
  output logic [N-1:0]        aligned_mask,
  output logic [N-1:0]        inverted_mask,
  output logic [15:0]         released_count,
  output logic [8:0]          release_tag
);

  localparam logic [7:0] TIMER_FULL = 8'd255;
  localparam logic [7:0] TIMER_FIRST_SEARCH = 8'd48;
  localparam int PHASE_WIDTH = 5;

  // per-subcarrier state
  logic [N-1:0][8:0]  count;
  logic [N-1:0][63:0] history;
  logic [N-1:0]       aligned;
  logic [N-1:0]       inverted;
  logic [N-1:0][8:0]  first_tag;
  logic [N-1:0]       fresh;
  logic [N-1:0][7:0]  timer;

  logic               reference_valid;
  logic [2:0]         reference;

  // Register the BIST flag here, on this unit's clock. It loads the synchronized bist_en, as the
  // controller's own flag does, so both are equal in every cycle. The controller's copy comes over a
  // gated clock from across the die and was the longest path into the alignment search.
  logic bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_en_sync;
    end
  end

  // register the symbol event and the lock flags
  logic         event_valid;
  logic [2:0]   event_index;
  logic [7:0]   event_soft;
  logic [7:0]   event_weight;
  logic         event_hard;
  logic [N-1:0] locked;
  logic [N-1:0] event_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_index <= '0;
      event_soft <= '0;
      event_weight <= '0;
      event_hard <= 1'b0;
      locked <= '0;
    end else begin
      event_valid <= sym_valid && run && !bist_active && 32'(sym_index) < N;
      event_index <= sym_index;
      event_soft <= sym_soft;
      event_weight <= sym_weight;
      event_hard <= sym_hard;
      locked <= lock_mask & sc_enable;
    end
  end

  always_comb begin
    for (int k = 0; k < N; k++) begin
      event_hit[k] = event_valid && event_index == 3'(k);
    end
  end

  // pick reference candidates
  logic       successor_found;
  logic [2:0] successor;
  logic       starter_found;
  logic [2:0] starter;
  logic       reference_lost;
  logic       reference_start;

  always_comb begin
    successor_found = 1'b0;
    successor = '0;
    starter_found = 1'b0;
    starter = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (locked[k] && aligned[k] && reference != 3'(k)) begin
        successor_found = 1'b1;
        successor = 3'(k);
      end
      if (locked[k]) begin
        starter_found = 1'b1;
        starter = 3'(k);
      end
    end
  end

  assign reference_lost = reference_valid && !locked[reference];
  assign reference_start = !reference_valid && starter_found && run && !bist_active;

  // request a search
  logic [N-1:0] search_request;
  logic         search_start;
  logic [2:0]   search_pick;
  logic         search_busy;
  logic         search_finishing;
  logic         search_done;
  logic         search_abort;
  logic         search_accept;
  logic         search_negative;
  logic [8:0]   search_delta;
  logic [2:0]   search_index;
  logic [2:0]   search_reference;
  logic         search_apply;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      search_request[k] = locked[k] && reference_valid && reference != 3'(k) && run && !bist_active
                          && (aligned[k] ? timer[k] == TIMER_FULL : timer[k] >= TIMER_FIRST_SEARCH);
    end
  end

  always_comb begin
    search_pick = '0;
    for (int k = N - 1; k >= 0; k--) begin
      if (search_request[k]) begin
        search_pick = 3'(k);
      end
    end
  end

  assign search_start = |search_request && !search_busy;
  assign search_apply = search_done;

  // Register the drop condition to keep the reference multiplexer off the
  // result path. A condition in the last search cycle is not seen. That is
  // safe because an unlock there clears the alignment in the same cycle and a
  // rejection clears none, so a subcarrier that takes over as reference in
  // that cycle stays aligned.
  logic search_drop;

  assign search_drop = search_busy && !search_finishing
                       && (!locked[search_index] || !reference_valid || reference != search_reference
                           || !locked[reference] || bist_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_abort <= 1'b0;
    end else begin
      search_abort <= search_drop;
    end
  end

  // copy the search inputs
  logic [31:0] search_window;
  logic [62:0] search_bits;
  logic [63:0] search_history;
  logic [63:0] reference_history;

  // Select whole words before the part selects, which Icarus reads only on a fixed index
  assign search_history = history[search_pick];
  assign reference_history = history[reference];
  assign search_window = search_history[47:16];
  assign search_bits = reference_history[62:0] ^ {63{inverted[reference]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_index <= '0;
      search_reference <= '0;
    end else if (search_start) begin
      search_index <= search_pick;
      search_reference <= reference;
    end
  end

  combiner_align u_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (search_start),
    .abort           (search_abort),
    .window          (search_window),
    .reference       (search_bits),
    .reference_count (count[reference]),
    .window_count    (count[search_pick]),
    .busy            (search_busy),
    .finishing       (search_finishing),
    .done            (search_done),
    .accept          (search_accept),
    .negative        (search_negative),
    .delta           (search_delta)
  );

  // release engine
  logic                   release_busy;
  logic [PHASE_WIDTH-1:0] release_phase;
  logic                   release_ready;
  logic                   release_issue;
  logic                   release_output;
  logic                   release_abort;
  logic [N-1:0]           participate;
  logic [N-1:0]           passed;
  logic [N-1:0]           excluded;
  logic [N-1:0]           part_q;
  logic [N-1:0]           exclude_q;
  logic [8:0]             tag_q;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [8:0] count_gap;
      logic [8:0] first_gap;
      count_gap = count[k] - 9'd1 - release_tag;
      first_gap = first_tag[k] - 9'd1 - release_tag;
      participate[k] = locked[k] && aligned[k];
      passed[k] = !count_gap[8];
      excluded[k] = fresh[k] && !first_gap[8];
    end
  end

  // A read is never issued in an event cycle, because that event's write
  // takes the SRAM port in the next cycle, and never in the last search cycle,
  // when a result can move a count.
  assign release_ready = reference_valid && run && !bist_active && |participate
                         && &(~participate | passed);
  assign release_issue = release_ready && !release_busy && !event_valid && !search_finishing;
  assign release_abort = release_busy && (!reference_valid || bist_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_busy <= 1'b0;
      release_phase <= '0;
      part_q <= '0;
      exclude_q <= '0;
      tag_q <= '0;
    end else if (release_abort || release_output) begin
      release_busy <= 1'b0;
      release_phase <= '0;
    end else if (release_issue) begin
      release_busy <= 1'b1;
      release_phase <= '0;
      part_q <= participate;
      exclude_q <= excluded;
      tag_q <= release_tag;
    end else if (release_busy) begin
      release_phase <= release_phase + PHASE_WIDTH'(1);
    end
  end

  // select one stored word per cycle
  logic       gather;
  logic [2:0] gather_index;
  logic       word_valid;
  logic       word_take;
  logic [8:0] word_tag;
  logic [7:0] word_weight;
  logic [7:0] word_soft;
  logic [31:0] gather_word;

  assign gather = release_busy && !release_abort && release_phase >= PHASE_WIDTH'(2)
                  && release_phase < PHASE_WIDTH'(N + 2);
  assign gather_index = 3'(release_phase - PHASE_WIDTH'(2));
  assign gather_word = align_dout[gather_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_take <= 1'b0;
      word_tag <= '0;
      word_weight <= '0;
      word_soft <= '0;
    end else begin
      word_valid <= gather;
      if (gather) begin
        word_take <= part_q[gather_index] && !exclude_q[gather_index];
        word_tag <= gather_word[31:23];
        word_weight <= gather_word[22:15];
        word_soft <= gather_word[14:7];
      end
    end
  end

  // multiply weight and soft value
  logic               product_valid;
  logic               product_take;
  logic signed [16:0] product;
  logic        [7:0]  product_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_take <= 1'b0;
      product <= '0;
      product_weight <= '0;
    end else begin
      product_valid <= word_valid;
      product_take <= word_valid && word_take && word_tag == tag_q;
      product <= signed'({1'b0, word_weight}) * signed'(word_soft);
      product_weight <= word_weight;
    end
  end

  // accumulate the weighted sum
  logic signed [18:0] sum;
  logic        [10:0] weight_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      weight_sum <= '0;
    end else if (release_issue) begin
      sum <= '0;
      weight_sum <= '0;
    end else if (product_valid && product_take) begin
      sum <= sum + 19'(product);
      weight_sum <= weight_sum + 11'(product_weight);
    end
  end

  // divide and round
  logic       divide_start;
  logic       divide_done;
  logic [3:0] divide_soft;

  assign divide_start = release_busy && !release_abort && release_phase == PHASE_WIDTH'(N + 4);
  assign release_output = divide_done;

  combiner_divide u_divide (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .abort      (release_abort),
    .sum        (sum),
    .weight_sum (weight_sum),
    .done       (divide_done),
    .decision   (divide_soft)
  );

  // drive the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_value <= '0;
      soft_toggle <= 1'b0;
      released_count <= '0;
    end else if (release_output) begin
      soft_value <= divide_soft;
      soft_toggle <= !soft_toggle;
      released_count <= released_count + 16'd1;
    end
  end

  // prepare the row updates
  logic [N-1:0][8:0] count_next;
  logic [N-1:0][8:0] aligned_count;
  logic [N-1:0]      release_reached;
  logic [N-1:0]      apply_here;
  logic [N-1:0]      changed;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      logic [8:0] release_gap;
      release_gap = first_tag[k] - 9'd1 - tag_q;
      count_next[k] = count[k] + 9'(event_hit[k]);
      aligned_count[k] = count_next[k] + search_delta;
      release_reached[k] = release_gap[8];
      apply_here[k] = search_apply && search_index == 3'(k);
      changed[k] = !aligned[k] || search_delta != '0 || search_negative != inverted[k];
    end
  end

  // update the reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      reference <= '0;
    end else if (reference_lost) begin
      if (successor_found) begin
        reference <= successor;
      end else begin
        reference_valid <= 1'b0;
      end
    end else if (reference_start) begin
      reference_valid <= 1'b1;
      reference <= starter;
    end
  end

  // restart or advance the release tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_tag <= '0;
    end else if (reference_start) begin
      release_tag <= count_next[starter];
    end else if (release_output) begin
      release_tag <= tag_q + 9'd1;
    end
  end

  // update the subcarrier rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      history <= '0;
      aligned <= '0;
      inverted <= '0;
      first_tag <= '0;
      fresh <= '0;
      timer <= '0;
    end else begin
      for (int k = 0; k < N; k++) begin
        // count and shift the history
        if (event_hit[k]) begin
          history[k] <= (history[k] << 1) | 64'(event_hard);
          if (timer[k] != TIMER_FULL) begin
            timer[k] <= timer[k] + 8'd1;
          end
        end
        count[k] <= count_next[k];

        // end the exclusion once a release reaches first_tag
        if (release_output && fresh[k] && release_reached[k]) begin
          fresh[k] <= 1'b0;
        end

        // Apply a search result. A rejection keeps the present alignment,
        // because a reference whose own decisions fail makes a search fail
        // just as a misaligned subcarrier does.
        if (apply_here[k]) begin
          timer[k] <= 8'(event_hit[k]);
          if (search_accept) begin
            aligned[k] <= 1'b1;
            inverted[k] <= search_negative;
            count[k] <= aligned_count[k];
            if (changed[k]) begin
              first_tag[k] <= aligned_count[k];
              fresh[k] <= 1'b1;
            end
          end
        end

        // take the reference role
        if (reference_start && starter == 3'(k)) begin
          aligned[k] <= 1'b1;
          inverted[k] <= 1'b0;
          first_tag[k] <= count_next[k];
          fresh[k] <= 1'b1;
        end

        // drop alignment when unlocked
        if (!locked[k]) begin
          aligned[k] <= 1'b0;
          fresh[k] <= 1'b0;
          timer[k] <= '0;
        end
      end
    end
  end

  // SRAM port registers
  logic [N-1:0] port_men;
  logic [N-1:0] port_wen;
  logic [N-1:0] port_ren;
  logic [7:0]   port_addr;
  logic [31:0]  port_din;

  logic [8:0]   event_count;
  logic         event_inverted;
  logic [7:0]   negated_soft;
  logic [7:0]   stored_soft;

  assign event_count = count[event_index];
  assign event_inverted = inverted[event_index];
  assign negated_soft = event_soft == 8'h80 ? 8'h7F : 8'(-event_soft);
  assign stored_soft = event_inverted ? negated_soft : event_soft;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= '0;
      port_wen <= '0;
      port_ren <= '0;
      port_addr <= '0;
      port_din <= '0;
    end else if (event_valid) begin
      port_men <= event_hit;
      port_wen <= event_hit;
      port_ren <= '0;
      port_addr <= event_count[7:0];
      port_din <= {event_count, event_weight, stored_soft, 7'b0};
    end else if (release_issue) begin
      port_men <= '1;
      port_wen <= '0;
      port_ren <= '1;
      port_addr <= release_tag[7:0];
    end else begin
      port_men <= '0;
      port_wen <= '0;
      port_ren <= '0;
    end
  end

  assign align_men = port_men;
  assign align_wen = port_wen;
  assign align_ren = port_ren;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      align_addr[k] = port_addr;
      align_din[k] = port_din;
    end
  end

  // status
  assign rx_lock = reference_valid;
  assign aligned_mask = aligned;
  assign inverted_mask = inverted;

  // check the SRAM port order
  assert property (@(posedge clk) disable iff (!rst_n) !(|port_wen && |port_ren));
  assert property (@(posedge clk) disable iff (!rst_n) (port_wen & (port_wen - 1'b1)) == '0);

endmodule
