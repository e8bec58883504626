// Amplifier and ADC model

`timescale 1ns/1ps

module simrx_adc_source (
  input  logic       adc_clk,
  input  logic [4:0] gain,
  output logic [9:0] adc_data,
  output logic       adc_ovr
);

  localparam int MAX_SAMPLES = 1 << 18;
  localparam logic [16:0] NO_SAMPLE = 17'h1_0000;
  localparam int SPAN_SEED = 1;

  logic [16:0] signal [MAX_SAMPLES];
  logic [31:0] gain_table [32];

  // Samples of the file and of the stream. The stream holds the file and the noise span, and
  // sample_index counts the stream samples presented so far.
  int  file_count;
  int  sample_count;
  int  sample_index;

  // Noise-only span played from a file sample on, ahead of the rest of the file
  int  span_start;
  int  span_count;
  int  span_deviation;
  int  span_seed;

  bit  running;
  int  ovr_count;
  int  peak;
  int  errors;
  realtime last_ovr_time;

  // Time at which sample 0 is presented
  realtime start_time;

  initial begin
    adc_data = 10'd512;
    adc_ovr = 1'b0;
    running = 1'b0;
    sample_index = 0;
    file_count = 0;
    sample_count = 0;
    span_start = 0;
    span_count = 0;
    span_deviation = 0;
    span_seed = SPAN_SEED;
    ovr_count = 0;
    peak = 0;
    errors = 0;
    last_ovr_time = 0.0;
  end

  task automatic load(input string folder, input string amplifier);
    int fd;

    span_start = 0;
    span_count = 0;
    for (int i = 0; i < MAX_SAMPLES; i++)
      signal[i] = NO_SAMPLE;
    fd = $fopen({folder, "/signal.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s/signal.hex", folder);
      errors = errors + 1;
      return;
    end
    $fclose(fd);
    $readmemh({folder, "/signal.hex"}, signal);
    file_count = 0;
    while (file_count < MAX_SAMPLES && signal[file_count] != NO_SAMPLE)
      file_count = file_count + 1;
    sample_count = file_count;

    for (int i = 0; i < 32; i++)
      gain_table[i] = 32'd0;
    $readmemh(amplifier, gain_table);
    if (gain_table[16] == 32'd0) begin
      $display("BENCH FAIL amplifier table %s not read", amplifier);
      errors = errors + 1;
    end
    $display("BENCH adc source: %0d samples from %s", sample_count, folder);
  endtask

  // Insert a span of white Gaussian noise, deviation in signal units, ahead of a file sample
  task automatic insert_noise(input int index, input int count, input int deviation);
    if (index < 0 || index > file_count || count <= 0 || deviation < 0) begin
      $display("BENCH FAIL noise span of %0d samples at file sample %0d, the file has %0d", count, index, file_count);
      errors = errors + 1;
      return;
    end
    span_start = index;
    span_count = count;
    span_deviation = deviation;
    sample_count = file_count + count;
    $display("BENCH adc source: %0d samples of noise alone (deviation %0d) ahead of file sample %0d, %0d in the stream",
             count, deviation, index, sample_count);
  endtask

  // Start the stream at the next adc_clk edge with sample 0
  task automatic start();
    @(negedge adc_clk);
    sample_index = 0;
    span_seed = SPAN_SEED;
    running = 1'b1;
    start_time = $realtime + 5.0 + 1.0;
  endtask

  task automatic peak_reset();
    peak = 0;
  endtask

  function automatic realtime time_of(input int index);
    return start_time + 10.0 * index;
  endfunction

  function automatic bit finished();
    return running && sample_index >= sample_count;
  endfunction

  // Apply the amplifier and quantize 1 ns after each edge
  always @(posedge adc_clk) begin
    logic signed [15:0] optical;
    longint product;
    longint level;
    int noise;

    #1;
    if (running && sample_index < sample_count) begin
      // Take the sample from the file, or from the noise in the span
      if (sample_index >= span_start && sample_index < span_start + span_count) begin
        noise = $dist_normal(span_seed, 0, span_deviation);
        if (noise > 32767)
          noise = 32767;
        if (noise < -32768)
          noise = -32768;
        optical = 16'(noise);
      end else if (sample_index >= span_start) begin
        optical = signal[sample_index - span_count][15:0];
      end else begin
        optical = signal[sample_index][15:0];
      end
      product = longint'(optical) * longint'({1'b0, gain_table[gain]});
      level = 512 + (product >>> 18);
      if (level - 512 > longint'(peak))
        peak = int'(level - 512);
      if (512 - level > longint'(peak))
        peak = int'(512 - level);
      if (level < 0) begin
        adc_data <= 10'd0;
        adc_ovr <= 1'b1;
        ovr_count = ovr_count + 1;
        last_ovr_time = $realtime;
      end else if (level > 1023) begin
        adc_data <= 10'd1023;
        adc_ovr <= 1'b1;
        ovr_count = ovr_count + 1;
        last_ovr_time = $realtime;
      end else begin
        adc_data <= level[9:0];
        adc_ovr <= 1'b0;
      end
      sample_index = sample_index + 1;
    end else begin
      adc_data <= 10'd512;
      adc_ovr <= 1'b0;
    end
  end

endmodule
