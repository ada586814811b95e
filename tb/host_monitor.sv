`timescale 1ns/1ps

module host_monitor (
  input logic       host_tx_clk,
  input logic       host_tx_valid,
  input logic [3:0] host_tx_d,
  input int         requests
);

  localparam int MAX_EXPECTED = 4096;
  localparam int MAX_RESPONSES = 8192;
  localparam realtime OUTPUT_DELAY = 15.3;
  localparam realtime TOLERANCE = 0.2;

  realtime core_period = 8.51;
  int errors;
  bit trace;

  // EXPECTED DECISIONS
  logic [47:0] expected [MAX_EXPECTED];
  int expected_count;
  int next_expected;

  task automatic load(string path);
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected[i] = '1;
    $readmemh(path, expected);
    expected_count = 0;
    while (expected_count < MAX_EXPECTED && expected[expected_count] != '1)
      expected_count++;
    if (expected_count == MAX_EXPECTED)
      fail($sformatf("%s has no terminating line", path));
    next_expected = 0;
  endtask

  // SESSION
  // in_reset opens a window in which the clock may stop and a packet may be
  // cut short by the reset. A replayed session compares from the list's start.
  bit in_reset;
  bit burst_cut;
  logic [47:0] packet;
  int length;
  int decisions;       // since the latest core reset
  int skipped;
  int skipped_total;

  function automatic void enter_reset();
    in_reset = 1;
    if (length > 0)
      burst_cut = 1;
  endfunction

  function automatic void new_session(bit replay);
    in_reset = 0;
    decisions = 0;
    skipped = 0;
    if (replay)
      next_expected = 0;
  endfunction

  // RESPONSES
  logic [7:0]  response_address [MAX_RESPONSES];
  logic [31:0] response_data [MAX_RESPONSES];
  int responses;

  initial begin
    errors = 0;
    expected_count = 0;
    next_expected = 0;
    trace = $test$plusargs("trace");
    in_reset = 1;
    burst_cut = 0;
    length = 0;
    decisions = 0;
    skipped = 0;
    skipped_total = 0;
    responses = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t host monitor: %s", $time, message);
  endfunction

  function automatic string fields(logic [47:0] decision);
    return $sformatf("user %0d skipped %0d training %0d decision %b count %0d y (%0d, %0d)",
                     decision[46:44], decision[43], decision[42], decision[41:40], decision[39:32],
                     $signed(decision[31:16]), $signed(decision[15:0]));
  endfunction

  // CLOCK AND OUTPUT TIMING
  realtime last_rise = -1.0;

  always @(posedge host_tx_clk) begin
    if (last_rise >= 0 && !in_reset && !(($realtime - last_rise) > 4 * core_period - TOLERANCE
                                         && ($realtime - last_rise) < 4 * core_period + TOLERANCE))
      fail($sformatf("host_tx_clk period %.3f ns", $realtime - last_rise));
    last_rise = $realtime;
  end

  // Checked a picosecond later, after a rise in the same time step has been seen
  realtime change_time;

  always @(host_tx_valid or host_tx_d) begin
    change_time = $realtime;
    #0.001;
    if (last_rise >= 0 && !in_reset && change_time - last_rise > OUTPUT_DELAY)
      fail($sformatf("host_tx pins changed %.3f ns after the host_tx_clk rise", change_time - last_rise));
  end

  // PACKETS
  // Packets that the random start sends before the power-up reset are not read
  bit ignoring = 0;

  // Pins change only right after a rising edge, so the value at the falling
  // edge is the one that the next rising edge samples.
  always @(negedge host_tx_clk) begin
    if (ignoring)
      length = 0;
    else begin
      if (in_reset && length > 0)
        burst_cut = 1;
      if (host_tx_valid) begin
        if (length == 12)
          fail("output packet longer than 12 nibbles");
        packet = {packet[43:0], host_tx_d};
        length++;
      end
      else if (length > 0) begin
        if (length == 12)
          accept(packet);
        else if (burst_cut)
          $display("%0t host monitor: packet of %0d nibbles cut by the reset", $time, length);
        else
          fail($sformatf("output packet of %0d nibbles", length));
        length = 0;
        burst_cut = 0;
      end
    end
  end

  function automatic void accept(logic [47:0] received);
    if (received[47:44] == 4'h8) begin
      if (received[43:40] != 4'h0)
        fail($sformatf("read response with bits 43:40 = %h", received[43:40]));
      if (responses >= requests)
        fail($sformatf("read response %h without a request", received));
      if (responses < MAX_RESPONSES) begin
        response_address[responses] = received[39:32];
        response_data[responses] = received[31:0];
      end
      responses++;
    end
    else if (received[47]) begin
      fail($sformatf("output packet %h with an unknown type", received));
    end
    else begin
      if (trace)
        $display("%0t host monitor: decision %0d %h (%s)", $time, next_expected, received, fields(received));
      decisions++;
      if (received[43]) begin
        skipped++;
        skipped_total++;
      end
      if (next_expected >= expected_count)
        fail($sformatf("extra decision %h (%s)", received, fields(received)));
      else if (received != expected[next_expected])
        fail($sformatf("decision %0d is %h (%s), expected %h (%s)", next_expected,
                       received, fields(received), expected[next_expected], fields(expected[next_expected])));
      next_expected++;
    end
  endfunction

endmodule
