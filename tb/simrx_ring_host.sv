// Register ring host

`timescale 1ns/1ps

module simrx_ring_host #(
  parameter logic [31:0] ID_VALUE
) (
  input  logic rst_n,
  input  logic host_clock,
  input  logic ring_dout,
  output logic ring_frame,
  output logic ring_din
);

  // Edges with ring_frame low after a frame, the frame end edge included
  localparam int WRITE_GAP = 1;
  localparam int READ_GAP = 16;

  int errors;
  int frames;

  // Period of the clock that the host shifts with, 50 ns unless test mode feeds core_clk
  realtime period;

  // Frame sent before the current one, whose response the current one shifts out
  bit          pending_known;
  bit          pending_discarded;
  bit          pending_write;
  bit          pending_allow_invalid;
  bit          pending_check_data;
  logic [6:0]  pending_address;
  logic [31:0] pending_data;
  string       pending_what;

  // Response shifted out by the last frame
  logic        response_valid;
  logic [6:0]  response_address;
  logic [31:0] response_data;

  int reset_epoch;

  initial begin
    ring_frame = 1'b0;
    ring_din = 1'b0;
    errors = 0;
    frames = 0;
    period = 50.0;
    pending_known = 1'b1;
    pending_discarded = 1'b1;
    reset_epoch = 0;
    response_valid = 1'b0;
  end

  // Expect an empty response after a reset, whether it cut a frame or came between frames
  always @(negedge rst_n) begin
    reset_epoch = reset_epoch + 1;
    pending_known = 1'b1;
    pending_discarded = 1'b1;
  end

  function automatic bit is_core_register(input logic [6:0] address);
    return address == simrx_pkg::ADDR_STATUS || address == simrx_pkg::ADDR_AGC_STATUS ||
           address == simrx_pkg::ADDR_SYMBOLS || address == simrx_pkg::ADDR_FADE_DATA_LO ||
           address == simrx_pkg::ADDR_FADE_WPTR ||
           (address >= simrx_pkg::ADDR_SC_STATUS && address < simrx_pkg::ADDR_SC_STATUS + 7'(simrx_pkg::NUM_SUBCARRIERS));
  endfunction

  task automatic fail(input string text);
    $display("BENCH FAIL %0.3f us: ring: %s", $realtime / 1000.0, text);
    errors = errors + 1;
  endtask

  // Shift one frame of any length. The host drives ring_din a fifth of a period after an edge
  // and reads ring_dout a fifth before the next, so response bit 40 - i is taken just before
  // frame edge i.
  task automatic shift_frame(input int bits, input logic [127:0] command, input int gap, output logic [127:0] response);
    response = '0;
    @(posedge host_clock);
    #(0.2 * period);
    for (int b = bits - 1; b >= 0; b--) begin
      ring_frame = 1'b1;
      ring_din = command[b];
      #(0.6 * period);
      response[b] = ring_dout;
      @(posedge host_clock);
      #(0.2 * period);
    end
    ring_frame = 1'b0;
    ring_din = 1'b0;
    repeat (gap - 1) @(posedge host_clock);
    frames = frames + 1;
  endtask

  // Compare the response just shifted out with the frame before. A frame shorter than 40 edges
  // sees only the leading bits, given by seen.
  task automatic check_response(input logic [39:0] response, input logic [39:0] seen = '1);
    logic [39:0] expected;

    response_valid = response[39];
    response_address = response[38:32];
    response_data = response[31:0];
    if (!pending_known)
      return;
    if (pending_discarded) begin
      if ((response & seen) !== 40'd0)
        fail($sformatf("frame after a discarded one answered %010h, expected 0", response & seen));
      return;
    end
    if (pending_write) begin
      expected = {1'b1, pending_address, pending_data};
      if ((response & seen) !== (expected & seen))
        fail($sformatf("write %02h %08h answered %010h", pending_address, pending_data, response & seen));
      return;
    end
    if (seen !== '1) begin
      expected = {1'b1, pending_address, pending_data};
      if (pending_check_data && (response & seen) !== (expected & seen))
        fail($sformatf("%s: read %02h answered %010h in a short frame", pending_what, pending_address, response & seen));
      return;
    end
    if (!response_valid) begin
      if (!pending_allow_invalid)
        fail($sformatf("read %02h answered invalid", pending_address));
      if (response !== {1'b0, pending_address, 32'd0})
        fail($sformatf("invalid answer to read %02h is %010h", pending_address, response));
      return;
    end
    if (response_address !== pending_address)
      fail($sformatf("read %02h answered for address %02h", pending_address, response_address));
    if (pending_check_data && response_data !== pending_data)
      fail($sformatf("%s: read %02h gave %08h, expected %08h", pending_what, pending_address, response_data, pending_data));
  endtask

  // Send one 40-bit command and check the answer to the previous one. A read of a core
  // register leaves the gap that its answer needs, unless a gap is given.
  task automatic transfer(input logic write, input logic [6:0] address, input logic [31:0] data,
                          input bit allow_invalid, input bit check_data, input logic [31:0] expected,
                          input string what = "", input int gap = 0);
    logic [127:0] response;
    int epoch;

    if (gap == 0)
      gap = (!write && is_core_register(address)) ? READ_GAP : WRITE_GAP;
    epoch = reset_epoch;
    shift_frame(40, {88'd0, write, address, data}, gap, response);
    if (epoch != reset_epoch) begin
      response_valid = 1'b0;
      return;
    end
    check_response(response[39:0]);
    pending_known = 1'b1;
    pending_discarded = 1'b0;
    pending_write = write;
    pending_address = address;
    pending_allow_invalid = allow_invalid;
    pending_check_data = check_data;
    pending_data = write ? data : expected;
    pending_what = what;
  endtask

  // Send a frame of another length, which must be discarded
  task automatic bad_frame(input int bits, input logic [127:0] command);
    logic [127:0] response;
    int epoch;

    epoch = reset_epoch;
    shift_frame(bits, command, WRITE_GAP, response);
    if (epoch == reset_epoch) begin
      if (bits >= 40)
        check_response(response[bits - 1 -: 40]);
      else
        check_response(40'(response << (40 - bits)), ~40'((41'd1 << (40 - bits)) - 1));
    end
    pending_known = 1'b1;
    pending_discarded = 1'b1;
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, 1'b0, 1'b0, 32'd0);
  endtask

  // Read with a second frame that shifts the answer out. The second frame reads ID, so its
  // own answer is known and is checked by whatever frame follows.
  task automatic read(input logic [6:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'd0, 1'b0, 1'b0, 32'd0);
    transfer(1'b0, simrx_pkg::ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE, "ID");
    data = response_data;
  endtask

  // Read that may be answered invalid while the core is in reset
  task automatic read_try(input logic [6:0] address, output logic [31:0] data, output logic valid);
    transfer(1'b0, address, 32'd0, 1'b1, 1'b0, 32'd0);
    transfer(1'b0, simrx_pkg::ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE, "ID");
    data = response_data;
    valid = response_valid;
  endtask

  // Read whose answer the next frame checks, whatever that frame is
  task automatic expect_read(input logic [6:0] address, input logic [31:0] expected, input string what);
    transfer(1'b0, address, 32'd0, 1'b0, 1'b1, expected, what);
  endtask

  // Shift out the answer to the last frame
  task automatic flush();
    transfer(1'b0, simrx_pkg::ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE, "ID");
  endtask

  // Wait for the ring to sit between frames for some edges
  task automatic idle(input int edges);
    repeat (edges) @(posedge host_clock);
  endtask

endmodule
