// Carrier loop latency monitor

`timescale 1ns/1ps

module simrx_latency_tb;

  import simrx_pkg::*;

  localparam int N = NUM_SUBCARRIERS;
  localparam int BINS = 64;

  simrx_tb u_bench ();

  logic clk;
  assign clk = u_bench.dut.u_core.u_loop_engine.clk;

  logic [N-1:0] delivered;
  logic [N-1:0] updated;
  logic [N-1:0] waiting;
  logic [N-1:0] issued;
  logic         update_new;

  for (genvar k = 0; k < N; k++) begin : g_tap
    assign delivered[k] = u_bench.dut.u_core.g_front_end[k].u_front_end.out_valid;
    assign updated[k] = u_bench.dut.u_core.g_front_end[k].u_front_end.u_nco.update;
  end
  assign waiting = u_bench.dut.u_core.u_loop_engine.ready;
  assign issued = u_bench.dut.u_core.u_loop_engine.issue_load;
  assign update_new = u_bench.dut.u_core.u_loop_engine.stage_new[9];

  longint cycle;
  longint delivered_cycle [N];
  int     lost [N];
  int     first_counts [BINS];
  int     second_counts [BINS];
  int     first_total;
  int     second_total;
  int     first_max;
  int     second_max;
  int     samples_total;
  int     unmatched;
  int     contended_total;
  int     lost_max;
  int     raw_max;

  initial begin
    cycle = 0;
    first_total = 0;
    second_total = 0;
    first_max = 0;
    second_max = 0;
    samples_total = 0;
    unmatched = 0;
    contended_total = 0;
    lost_max = 0;
    raw_max = 0;
    for (int k = 0; k < N; k++) begin
      delivered_cycle[k] = -1;
      lost[k] = 0;
    end
    for (int b = 0; b < BINS; b++) begin
      first_counts[b] = 0;
      second_counts[b] = 0;
    end
  end

  // Time each NCO update from the last delivery of its front end
  // A register holds the update from the cycle after the one in which its load is asserted. Cycles in
  // which the subcarrier's entry was ready at the engine input but another entry was issued are lost
  // to contention and are taken off.
  always @(posedge clk) begin
    for (int k = 0; k < N; k++) begin
      if (updated[k]) begin
        if (delivered_cycle[k] < 0) begin
          unmatched++;
        end else begin
          int raw;
          int latency;
          raw = int'(cycle + 1 - delivered_cycle[k]);
          latency = raw - lost[k];
          if (lost[k] > 0) begin
            contended_total++;
            if (lost[k] > lost_max)
              lost_max = lost[k];
            if (raw > raw_max)
              raw_max = raw;
          end
          if (latency >= BINS)
            latency = BINS - 1;
          if (update_new) begin
            first_counts[latency]++;
            first_total++;
            if (latency > first_max)
              first_max = latency;
          end else begin
            second_counts[latency]++;
            second_total++;
            if (latency > second_max)
              second_max = latency;
          end
        end
      end
      if (waiting[k] && !issued[k])
        lost[k]++;
      if (delivered[k]) begin
        delivered_cycle[k] = cycle;
        lost[k] = 0;
        samples_total++;
      end
    end
    cycle++;
  end

  // Print the distributions when the bench ends
  final begin
    $display("LATENCY subcarriers %0d samples %0d cycles %0d unmatched %0d", N, samples_total, cycle, unmatched);
    $display("LATENCY first count %0d max %0d", first_total, first_max);
    for (int b = 0; b < BINS; b++)
      if (first_counts[b] != 0)
        $display("LATENCY first bin %0d %0d", b, first_counts[b]);
    $display("LATENCY second count %0d max %0d", second_total, second_max);
    for (int b = 0; b < BINS; b++)
      if (second_counts[b] != 0)
        $display("LATENCY second bin %0d %0d", b, second_counts[b]);
    $display("LATENCY contended count %0d lost %0d raw %0d", contended_total, lost_max, raw_max);
  end

endmodule
