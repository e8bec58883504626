// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real ADC_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 50.0;

  logic       core_clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'h0;
  logic       bist_en = 1'b0;

  `include "simrx_top_dut.svh"

  `include "chain_probe.svh"

  // Run every clock, since test mode must replace the ADC and ring clocks by core_clk
  bit clocks_run = 1'b1;

  always #(SHIFT_PERIOD_NS / 2) core_clk = clocks_run && !core_clk;
  always #(ADC_PERIOD_NS / 2) adc_clk = clocks_run && !adc_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = clocks_run && !ring_clk;

  // Build the stream of each chain: ones, zeros, a pseudo-random fill, ones again with rx_reset at 0
  bit stream [4][];
  int errors = 0;
  int total_cycles;

  function automatic bit stream_bit(int chain, int cycle);
    return cycle >= 0 && cycle < stream[chain].size() ? stream[chain][cycle] : 1'b1;
  endfunction

  function automatic bit flop_q(int chain, int position);
    case (chain)
      0: return chain_q0[position];
      1: return chain_q1[position];
      2: return chain_q2[position];
      default: return chain_q3[position];
    endcase
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("scan_shift: error at %0.1f ns: %s", $realtime, message);
    end
  endtask

  // Compare every flop of a chain with the bits shifted in so far
  task automatic check_contents(int chain, int cycle, string label);
    int wrong = 0;
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      if (flop_q(chain, position) !== stream_bit(chain, cycle - 1 - position)) begin
        if (wrong < 3) begin
          report($sformatf("chain %0d position %0d holds %b after %s", chain, position,
                           flop_q(chain, position), label));
        end
        wrong++;
      end
    end
    $display("scan_shift: chain %0d after %0d shifts (%s): %0d of %0d flops wrong", chain, cycle, label,
             wrong, CHAIN_LENGTH[chain]);
    if (wrong > 3) begin
      errors += wrong - 3;
    end
  endtask

  initial begin
    int unsigned lfsr;
    int longest;
    int drop_cycle;

    // fill the streams
    longest = 0;
    for (int k = 0; k < 4; k++) begin
      if (CHAIN_LENGTH[k] > longest) begin
        longest = CHAIN_LENGTH[k];
      end
    end
    total_cycles = 4 * longest;

    // A shorter chain goes on shifting ones until the longest one ends, so the zero for rx_reset
    // is placed by the last shift of all chains, not by the last shift of its own.
    for (int k = 0; k < 4; k++) begin
      // Assign apart from the declaration: a variable of an initial block is static, and its initializer runs once
      int length;
      length = CHAIN_LENGTH[k];
      stream[k] = new[total_cycles];
      lfsr = 32'hACE1_0000 + k;
      for (int t = 0; t < total_cycles; t++) begin
        if (t < length) begin
          stream[k][t] = 1'b1;
        end else if (t < 2 * length) begin
          stream[k][t] = 1'b0;
        end else if (t < 3 * length) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[k][t] = lfsr[0];
        end else begin
          stream[k][t] = !(k == CLEAR_CHAIN && t == total_cycles - 1 - CLEAR_POSITION);
        end
      end
    end
    $display("scan_shift: chain lengths %0d %0d %0d %0d, %0d shift cycles at %0.1f ns",
             CHAIN_LENGTH[0], CHAIN_LENGTH[1], CHAIN_LENGTH[2], CHAIN_LENGTH[3], total_cycles, SHIFT_PERIOD_NS);

    // settle the clock muxes and gates in test mode
    repeat (4) @(negedge core_clk);
    netsim_flags::shift_active = 1'b1;

    // shift, driving scan_in at the falling edge and sampling scan_out before each rising edge
    for (int t = 0; t <= total_cycles; t++) begin
      for (int k = 0; k < 4; k++) begin
        scan_in[k] = stream_bit(k, t);
      end
      #(SHIFT_PERIOD_NS / 2 - 1.0);
      for (int k = 0; k < 4; k++) begin
        int length;
        length = CHAIN_LENGTH[k];
        if (t >= length && scan_out[k] !== stream_bit(k, t - length)) begin
          report($sformatf("scan_out[%0d] is %b after %0d shifts, expected bit %0d of the stream", k,
                           scan_out[k], t, t - length));
        end
        if (t == length) begin
          check_contents(k, t, "all ones");
        end else if (t == 2 * length) begin
          check_contents(k, t, "all zeros");
        end else if (t == 3 * length) begin
          check_contents(k, t, "random fill");
        end else if (t == 4 * length) begin
          check_contents(k, t, "all ones again");
        end
      end
      if (t % 2000 == 0) begin
        $display("scan_shift: %0d of %0d cycles, %0d errors", t, total_cycles, errors);
      end
      if (t < total_cycles) begin
        @(negedge core_clk);
      end
    end

    // Leave test mode with the clocks stopped and every flop but rx_reset at one
    // The clocks stop ahead of the next rising edge, which would shift the zero out of rx_reset.
    // scan_en stays high while test_mode falls, so the edge that the div4 clock mux makes shifts ones.
    clocks_run = 1'b0;
    #(2 * RING_PERIOD_NS);
    netsim_flags::shift_active = 1'b0;
    test_mode = 1'b0;
    #1;
    scan_en = 1'b0;
    #1;
    for (int k = 0; k < 4; k++) begin
      if (flop_q(k, CHAIN_LENGTH[k] - 1) !== 1'b1) begin
        report($sformatf("the last flop of chain %0d lost its one when test_mode fell", k));
      end
      if (scan_out[k] !== 1'b0) begin
        report($sformatf("scan_out[%0d] is %b with test_mode at 0 and its last flop at 1", k, scan_out[k]));
      end
    end
    $display("scan_shift: scan_out %b with test_mode low and the clocks stopped", scan_out);
    clocks_run = 1'b1;
    drop_cycle = 0;
    repeat (16) begin
      @(negedge core_clk);
      drop_cycle++;
      if (scan_out !== 4'h0) begin
        report($sformatf("scan_out is %b %0d cycles after test_mode falls", scan_out, drop_cycle));
      end
    end
    $display("scan_shift: scan_out held low for 16 cycles with test_mode at 0");

    if (errors != 0) begin
      $display("SCAN SHIFT FAIL %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS chains 4 lengths %0d %0d %0d %0d cycles %0d", CHAIN_LENGTH[0], CHAIN_LENGTH[1],
             CHAIN_LENGTH[2], CHAIN_LENGTH[3], total_cycles);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #50ms;
    $display("SCAN SHIFT FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
