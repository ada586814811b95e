`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime FUNC_REF_PERIOD = 42.55;
  localparam realtime HOST_RX_PERIOD = 40.0;
  localparam realtime CHIP_RESET_LENGTH = 200.0;
  localparam realtime SAMPLE_OFFSET = 2.0;   // after the core edge that follows a ref_clk rise
  localparam realtime LOCK_TIMEOUT = 5000.0;
  localparam realtime FRAME_TIMEOUT = 2000.0;
  localparam realtime WATCH_LENGTH = 4000.0;
  localparam logic [15:0] SDO_PATTERN = 16'hA5C3;

  // PINS
  logic        ref_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire         pll_lock;
  wire         irq;
  wire  [3:0]  adc_sclk;
  wire  [3:0]  adc_cnv;
  logic [15:0] adc_sdo;
  wire         host_tx_clk;
  wire         host_tx_valid;
  wire  [3:0]  host_tx_d;
  logic        host_rx_clk;
  logic        host_rx_valid;
  logic [3:0]  host_rx_d;

  dochart_arx dut (
    .ref_clk       (ref_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pll_lock      (pll_lock),
    .irq           (irq),
    .adc_sclk      (adc_sclk),
    .adc_cnv       (adc_cnv),
    .adc_sdo       (adc_sdo),
    .host_tx_clk   (host_tx_clk),
    .host_tx_valid (host_tx_valid),
    .host_tx_d     (host_tx_d),
    .host_rx_clk   (host_rx_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_d     (host_rx_d)
  );

  // MODE
  string   mode;
  bit      bypass;
  realtime ref_period;

  initial begin
    if (!$value$plusargs("mode=%s", mode))
      mode = "func";
    if (mode == "func") begin
      bypass = 1'b0;
      ref_period = FUNC_REF_PERIOD;
    end else if (mode == "bypass") begin
      bypass = 1'b1;
      ref_period = CORE_PERIOD;
    end else begin
      $display("FAIL reset-x %s: unknown mode", mode);
      $fatal(1, "unknown mode %s", mode);
    end
  end

  // CLOCKS
  initial begin
    ref_clk = 1'b0;
    #0;
    forever #(ref_period / 2.0) ref_clk = ~ref_clk;
  end

  initial begin
    host_rx_clk = 1'b0;
    forever #(HOST_RX_PERIOD / 2.0) host_rx_clk = ~host_rx_clk;
  end

  // PIN CHECKS
  bit watching = 1'b0;
  int samples = 0;

  task automatic fail(input string pin, input string value);
    $display("FAIL reset-x %s: %s is %s at %0.3f ns", mode, pin, value, $realtime);
    $fatal(1, "%s unknown after reset", pin);
  endtask

  task automatic check_pins();
    if ($isunknown(pll_lock))
      fail("pll_lock", $sformatf("%b", pll_lock));
    if ($isunknown(irq))
      fail("irq", $sformatf("%b", irq));
    if ($isunknown(host_tx_valid))
      fail("host_tx_valid", $sformatf("%b", host_tx_valid));
    if ($isunknown(adc_cnv))
      fail("adc_cnv", $sformatf("%b", adc_cnv));
    if ($isunknown(adc_sclk))
      fail("adc_sclk", $sformatf("%b", adc_sclk));
    if ($isunknown(host_tx_clk))
      fail("host_tx_clk", $sformatf("%b", host_tx_clk));
    if (host_tx_valid && $isunknown(host_tx_d))
      fail("host_tx_d", $sformatf("%b", host_tx_d));
    samples++;
  endtask

  // One sample per core cycle, a little after the core edge.
  initial begin
    #0;
    #(ref_period / 2.0 + SAMPLE_OFFSET);
    forever begin
      if (watching)
        check_pins();
      #(CORE_PERIOD);
    end
  end

  // ACTIVITY
  int cnv_rises [4];
  int sclk_rises [4];
  int tx_clk_rises = 0;

  for (genvar g = 0; g < 4; g++) begin : g_activity
    always @(posedge adc_cnv[g])
      if (watching)
        cnv_rises[g]++;
    always @(posedge adc_sclk[g])
      if (watching)
        sclk_rises[g]++;
  end

  always @(posedge host_tx_clk)
    if (watching)
      tx_clk_rises++;

  // SEQUENCE
  // The data inputs stay unknown through the chip reset, so any path from them
  // into a control register shows up as X on the pins.
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_rx_valid = 1'b0;
    host_rx_d = 'x;
    adc_sdo = 'x;
    #0;
    test_mode = bypass;

    #(CHIP_RESET_LENGTH);
    rst_n = 1'b1;
    watching = 1'b1;
    adc_sdo = SDO_PATTERN;
    host_rx_d = '0;

    if (!bypass) begin
      fork
        wait (pll_lock === 1'b1);
        #(LOCK_TIMEOUT);
      join_any
      disable fork;
      if (pll_lock !== 1'b1) begin
        $display("FAIL reset-x %s: pll_lock not high %0.0f ns after reset", mode, LOCK_TIMEOUT);
        $fatal(1, "no PLL lock");
      end
      $display("reset-x %s: pll_lock high at %0.3f ns", mode, $realtime);
    end

    // The first CNV pulse shows that the core reset has ended.
    fork
      @(posedge adc_cnv[0]);
      #(FRAME_TIMEOUT);
    join_any
    disable fork;
    if (adc_cnv[0] !== 1'b1) begin
      $display("FAIL reset-x %s: no adc_cnv pulse %0.0f ns after the reset", mode, FRAME_TIMEOUT);
      $fatal(1, "core reset did not end");
    end
    $display("reset-x %s: first adc_cnv at %0.3f ns", mode, $realtime);

    #(WATCH_LENGTH);
    watching = 1'b0;

    for (int g = 0; g < 4; g++)
      if (cnv_rises[g] == 0 || sclk_rises[g] == 0) begin
        $display("FAIL reset-x %s: converter group %0d idle (%0d CNV, %0d SCLK rises)", mode, g, cnv_rises[g], sclk_rises[g]);
        $fatal(1, "converter port idle");
      end
    if (tx_clk_rises == 0) begin
      $display("FAIL reset-x %s: host_tx_clk idle", mode);
      $fatal(1, "host clock idle");
    end

    $display("PASS reset-x %s: %0d core cycles checked, %0d CNV pulses, %0d host_tx_clk rises", mode, samples, cnv_rises[0], tx_clk_rises);
    $finish;
  end

endmodule
