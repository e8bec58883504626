// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real ADC_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 200.0;
  localparam real RUN_NS = 20000.0;

  reg core_clk = 1'b0;
  reg adc_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg bist_en = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [3:0] scan_in = 4'h0;

  `include "simrx_top_dut.svh"

  // run every clock at its own rate from the start of reset
  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  always #(ADC_PERIOD_NS / 2) adc_clk = !adc_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = !ring_clk;

  integer errors = 0;
  integer checks = 0;
  reg checking = 1'b0;

  // Report each control output that holds an X or Z bit
  task check_outputs;
    begin
      checks = checks + 1;
      if (^gain === 1'bx) report_output("gain", {3'b000, gain});
      if (^soft_valid === 1'bx) report_output("soft_valid", {7'd0, soft_valid});
      if (^rx_lock === 1'bx) report_output("rx_lock", {7'd0, rx_lock});
      if (^bist_done === 1'bx) report_output("bist_done", {7'd0, bist_done});
      if (^bist_fail === 1'bx) report_output("bist_fail", {7'd0, bist_fail});
      if (^ring_dout === 1'bx) report_output("ring_dout", {7'd0, ring_dout});
      if (^out_clk === 1'bx) report_output("out_clk", {7'd0, out_clk});
      if (^scan_out === 1'bx) report_output("scan_out", {4'd0, scan_out});
    end
  endtask

  task report_output(input [8 * 12 - 1:0] name, input [7:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("four_state: %0s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // check between the edges of the core and ring clocks
  always @(negedge core_clk) if (checking) check_outputs;
  always @(negedge ring_clk) if (checking) check_outputs;

  initial begin
    // Assert the reset by an edge, which the asynchronous resets of the RTL need to act at once
    #1.0;
    rst_n = 1'b0;
    $display("four_state: rst_n low for %0.0f ns with every clock running", RESET_NS);

    // judge the outputs from the end of reset
    #(RESET_NS - 1.0);
    checking = 1'b1;
    check_outputs;
    #1.0;
    rst_n = 1'b1;
    $display("four_state: reset released at %0.1f ns, %0d errors so far", $realtime, errors);

    // run the configuration transfer that follows reset
    #(RUN_NS / 4);
    $display("four_state: %0.1f ns, %0d checks, %0d errors", $realtime, checks, errors);
    #(RUN_NS / 4);
    $display("four_state: %0.1f ns, %0d checks, %0d errors", $realtime, checks, errors);
    #(RUN_NS / 2);

    if (errors != 0) begin
      $display("FOUR STATE FAIL %0d unknown outputs in %0d checks", errors, checks);
      $fatal(1, "four_state failed");
    end
    $display("FOUR STATE PASS %0d checks over %0.0f ns after reset", checks, RUN_NS);
    $finish;
  end

endmodule
