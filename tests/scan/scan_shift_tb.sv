`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SCAN_PERIOD = 50.0;
  localparam int CHAINS = 4;
  localparam int RESET_CYCLES = 8;
  localparam int RELEASE_CYCLES = 4;

  // PINS
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  dochart_arx dut (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pll_lock      (),
    .irq           (),
    .adc_sclk      (),
    .adc_cnv       (),
    .adc_sdo       (16'h0000),
    .host_tx_clk   (),
    .host_tx_valid (),
    .host_tx_d     (),
    .host_rx_clk   (1'b0),
    .host_rx_valid (1'b0),
    .host_rx_d     (4'h0)
  );

  always #(SCAN_PERIOD / 2.0) ref_clk = ~ref_clk;

  // TRACE
  // Each shift cycle writes the bit driven on every scan_in and the four scan_out bits
  // sampled before it, both at the falling edge of ref_clk.
  int trace;
  int stream_cycles;

  task automatic shift_pattern(input string name, input logic [3:0] pattern);
    logic bit_in;

    $fdisplay(trace, "pattern %s %0d", name, 2 * stream_cycles);
    for (int cycle = 0; cycle < 2 * stream_cycles; cycle++) begin
      @(negedge ref_clk);
      bit_in = cycle < stream_cycles ? 1'b0 : pattern[3 - (cycle - stream_cycles) % 4];
      $fdisplay(trace, "%b %b%b%b%b", bit_in, scan_out[0], scan_out[1], scan_out[2], scan_out[3]);
      scan_in = {CHAINS{bit_in}};
    end
  endtask

  // SEQUENCE
  initial begin
    string trace_file;

    if (!$value$plusargs("trace=%s", trace_file) || !$value$plusargs("stream=%d", stream_cycles)) begin
      $display("scan_shift_tb needs +trace=FILE and +stream=CYCLES");
      $fatal(1);
    end
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb cannot write %s", trace_file);
      $fatal(1);
    end

    repeat (RESET_CYCLES) @(negedge ref_clk);
    rst_n = 1'b1;
    repeat (RELEASE_CYCLES) @(negedge ref_clk);

    // Each pattern follows a run of zeros, so that its first one marks the chain's delay.
    shift_pattern("0011", 4'b0011);
    shift_pattern("1010", 4'b1010);

    // GATING
    @(negedge ref_clk);
    scan_en = 1'b0;
    #(SCAN_PERIOD / 4.0);
    $fdisplay(trace, "gated %b%b%b%b", scan_out[0], scan_out[1], scan_out[2], scan_out[3]);

    $fclose(trace);
    $finish;
  end

endmodule
