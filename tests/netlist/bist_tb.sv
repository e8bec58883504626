// Memory BIST testbench

`timescale 1ns / 1ps

module bist_tb;

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real ADC_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 200.0;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic bist_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;

  `include "simrx_top_dut.svh"

  // run every clock at its own rate
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(ADC_PERIOD_NS / 2) adc_clk = !adc_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  int errors = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("bist: error at %0.1f ns: %s", $realtime, message);
    end
  endtask

  initial begin
    bit expect_fail;
    real start_ns;
    real done_ns;
    int ring_cycles;
    bit fail_at_done;

    expect_fail = $test$plusargs("expect_fail");
    $display("bist: expecting %0s", expect_fail ? "a fail with done" : "done without a fail");

    // hold reset for its minimum length with every clock running, asserted by an edge
    #1.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("bist: reset released at %0.1f ns", $realtime);

    // start the march a few ring cycles later, away from any clock edge
    #(1000.0 + 1.3);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report($sformatf("done %b fail %b before bist_en rises", bist_done, bist_fail));
    end
    bist_en = 1'b1;
    start_ns = $realtime;
    $display("bist: bist_en high at %0.1f ns", start_ns);

    // read the ring-domain pads between ring_clk rising edges until done is first seen
    ring_cycles = 0;
    forever begin
      @(negedge ring_clk);
      ring_cycles++;
      if (bist_done === 1'b1) begin
        break;
      end
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        report($sformatf("done %b fail %b while the march runs", bist_done, bist_fail));
      end
      if (ring_cycles % 100 == 0) begin
        $display("bist: %0d ring cycles, waiting for done", ring_cycles);
      end
      if (ring_cycles > 1000) begin
        report("no done within 1000 ring cycles");
        break;
      end
    end
    done_ns = $realtime;
    $display("bist: done first seen at %0.1f ns, %0.1f ns after bist_en (%0.0f core cycles), fail %b",
             done_ns, done_ns - start_ns, (done_ns - start_ns) / CORE_PERIOD_NS, bist_fail);
    fail_at_done = bist_fail;
    if (bist_done === 1'b1 && bist_fail !== expect_fail) begin
      report($sformatf("fail is %b when done is first seen, expected %b", bist_fail, expect_fail));
    end

    // flags must hold while bist_en stays high
    repeat (20) begin
      @(negedge ring_clk);
      if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
        report($sformatf("done %b fail %b do not hold", bist_done, bist_fail));
      end
    end

    // flags must clear once bist_en falls
    bist_en = 1'b0;
    repeat (10) @(negedge ring_clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      report($sformatf("done %b fail %b 10 ring cycles after bist_en falls", bist_done, bist_fail));
    end

    if (errors != 0) begin
      $display("BIST FAIL %0d errors", errors);
      $fatal(1, "bist failed");
    end
    $display("BIST PASS done_ns %0.1f fail %b", done_ns - start_ns, fail_at_done);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #200us;
    $display("BIST FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
