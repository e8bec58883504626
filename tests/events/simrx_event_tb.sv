// Loop engine event log

`timescale 1ns/1ps

module simrx_event_tb;

  import simrx_pkg::*;

  localparam int N = NUM_SUBCARRIERS;

  // Wrap the bench unchanged, so that its own runs stay as they are
  simrx_tb u_bench ();

  // Take the engine's ports, the accepted samples and the ADC side of the capture FIFO
  logic                  clk;
  logic                  run;
  logic [N-1:0]          sc_enable;
  logic [N-1:0]          in_valid;
  logic [N-1:0][11:0]    in_i;
  logic [N-1:0][11:0]    in_q;
  logic                  upd_valid;
  logic [2:0]            upd_index;
  logic [23:0]           upd_freq;
  logic [23:0]           upd_phase;
  logic                  sym_valid;
  logic [2:0]            sym_index;
  logic [7:0]            sym_soft;
  logic [7:0]            sym_weight;
  logic                  sym_hard;
  logic [N-1:0]          lock_mask;
  logic [8:0]            lock_on;
  logic [8:0]            lock_off;
  logic [3:0]            carrier_kp;
  logic [3:0]            carrier_ki;
  logic [3:0]            timing_kp;
  logic [3:0]            timing_ki;
  logic                  sample_valid;
  logic signed [9:0]     sample;
  logic                  adc_clk;
  logic                  adc_input_valid;
  logic                  adc_full;

  assign clk = u_bench.dut.u_core.u_loop_engine.clk;
  assign run = u_bench.dut.u_core.u_loop_engine.run;
  assign sc_enable = u_bench.dut.u_core.u_loop_engine.sc_enable;
  assign in_valid = u_bench.dut.u_core.u_loop_engine.in_valid;
  assign in_i = u_bench.dut.u_core.u_loop_engine.in_i;
  assign in_q = u_bench.dut.u_core.u_loop_engine.in_q;
  assign upd_valid = u_bench.dut.u_core.u_loop_engine.upd_valid;
  assign upd_index = u_bench.dut.u_core.u_loop_engine.upd_index;
  assign upd_freq = u_bench.dut.u_core.u_loop_engine.upd_freq;
  assign upd_phase = u_bench.dut.u_core.u_loop_engine.upd_phase;
  assign sym_valid = u_bench.dut.u_core.u_loop_engine.sym_valid;
  assign sym_index = u_bench.dut.u_core.u_loop_engine.sym_index;
  assign sym_soft = u_bench.dut.u_core.u_loop_engine.sym_soft;
  assign sym_weight = u_bench.dut.u_core.u_loop_engine.sym_weight;
  assign sym_hard = u_bench.dut.u_core.u_loop_engine.sym_hard;
  assign lock_mask = u_bench.dut.u_core.u_loop_engine.lock_mask;
  assign lock_on = u_bench.dut.u_core.u_loop_engine.lock_on;
  assign lock_off = u_bench.dut.u_core.u_loop_engine.lock_off;
  assign carrier_kp = u_bench.dut.u_core.u_loop_engine.carrier_kp;
  assign carrier_ki = u_bench.dut.u_core.u_loop_engine.carrier_ki;
  assign timing_kp = u_bench.dut.u_core.u_loop_engine.timing_kp;
  assign timing_ki = u_bench.dut.u_core.u_loop_engine.timing_ki;
  assign sample_valid = u_bench.dut.u_core.u_adc_capture.sample_valid;
  assign sample = u_bench.dut.u_core.u_adc_capture.sample;
  assign adc_clk = u_bench.dut.u_core.u_adc_capture.adc_clk;
  assign adc_input_valid = u_bench.dut.u_core.u_adc_capture.input_valid;
  assign adc_full = u_bench.dut.u_core.u_adc_capture.full;

  string   log_path;
  int      log_file;
  bit      run_before;
  realtime run_time;
  longint  words_written;
  longint  words_read;
  longint  read_at_run;
  bit      first_word_seen;
  longint  accepted;
  bit      update_held;
  int      update_index;
  logic [23:0] update_freq;
  logic [23:0] update_phase;
  longint  update_step_sample;
  bit      symbol_held;
  logic [41:0] settings;
  logic [41:0] settings_logged;
  bit      settings_due;
  int      held_index;
  int      held_soft;
  int      held_weight;
  int      held_hard;

  initial begin
    log_file = 0;
    run_before = 1'b0;
    run_time = 0.0;
    words_written = 0;
    words_read = 0;
    read_at_run = 0;
    first_word_seen = 1'b0;
    accepted = 0;
    update_held = 1'b0;
    symbol_held = 1'b0;
    settings_due = 1'b0;
    if ($value$plusargs("event_log=%s", log_path)) begin
      log_file = $fopen(log_path, "w");
      if (log_file == 0)
        $display("BENCH FAIL cannot open event log %s", log_path);
      else
        $display("BENCH event log %s", log_path);
    end
  end

  final begin
    if (log_file != 0)
      $fclose(log_file);
  end

  // Count the words that the ADC side writes into the FIFO. Every value is read at the falling
  // edge, half a period after the edge that set it.
  always @(negedge adc_clk) begin
    if (log_file != 0 && adc_input_valid && !adc_full) begin
      // Find the first word of the stream, captured at the first edge after sample 0 was driven
      if (!first_word_seen && run_before && u_bench.adc.running && u_bench.adc.start_time > run_time
          && $realtime > u_bench.adc.start_time + 5.0) begin
        first_word_seen = 1'b1;
        $fdisplay(log_file, "I %0d", words_written - read_at_run);
      end
      words_written = words_written + 1;
    end
  end

  // Restart the counts with each reset of the capture FIFO
  always @(negedge u_bench.dut.u_core.u_adc_capture.adc_rst_n)
    words_written = 0;

  always @(negedge u_bench.dut.u_core.u_adc_capture.rst_n)
    words_read = 0;

  // Log the accepted samples, decimated samples, symbol events and NCO updates of each run
  always @(negedge clk) begin
    if (log_file != 0) begin
      // Write the held symbol event with its lock flag after the event
      if (symbol_held) begin
        $fdisplay(log_file, "S %0d %0d %0d %0d %0d", held_index, held_soft, held_weight, held_hard, lock_mask[held_index]);
        symbol_held = 1'b0;
      end

      // Start a section when the core starts
      if (run && !run_before) begin
        run_time = $realtime;
        read_at_run = words_read;
        first_word_seen = 1'b0;
        accepted = 0;
        settings_due = 1'b1;
        $fdisplay(log_file, "R %0.3f", $realtime);
      end
      run_before = run;

      // Write the engine's settings at the start and at each change
      settings = {lock_on, lock_off, carrier_kp, carrier_ki, timing_kp, timing_ki, 8'(sc_enable)};
      if (run && (settings_due || settings !== settings_logged)) begin
        $fdisplay(log_file, "K %0d %0d %0d %0d %0d %0d %02h", lock_on, lock_off, carrier_kp, carrier_ki, timing_kp, timing_ki, 8'(sc_enable));
        settings_logged = settings;
        settings_due = 1'b0;
      end

      if (sample_valid) begin
        if (run) begin
          $fdisplay(log_file, "A %0d", sample);
          accepted = accepted + 1;
        end
        words_read = words_read + 1;
      end

      // Write the held NCO update with the first accepted samples that take its phase step
      // (from the cycle after the update) and its frequency (from the second cycle after it)
      if (update_held) begin
        $fdisplay(log_file, "U %0d %06h %06h %0d %0d", update_index, update_freq, update_phase, update_step_sample, accepted);
        update_held = 1'b0;
      end

      for (int k = 0; k < N; k++)
        if (run && in_valid[k] && sc_enable[k])
          $fdisplay(log_file, "D %0d %0d %0d", k, $signed(in_i[k]), $signed(in_q[k]));

      if (upd_valid) begin
        update_held = 1'b1;
        update_index = int'(upd_index);
        update_freq = upd_freq;
        update_phase = upd_phase;
        update_step_sample = accepted;
      end

      if (sym_valid) begin
        symbol_held = 1'b1;
        held_index = int'(sym_index);
        held_soft = int'($signed(sym_soft));
        held_weight = int'(sym_weight);
        held_hard = int'(sym_hard);
      end
    end
  end

endmodule
