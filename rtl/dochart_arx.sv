// Chip top: pad ring, PLL and core.
module dochart_arx (
  input  wire        ref_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  output wire        pll_lock,
  output wire        irq,
  output wire [3:0]  adc_sclk,
  output wire [3:0]  adc_cnv,
  input  wire [15:0] adc_sdo,
  output wire        host_tx_clk,
  output wire        host_tx_valid,
  output wire [3:0]  host_tx_d,
  input  wire        host_rx_clk,
  input  wire        host_rx_valid,
  input  wire [3:0]  host_rx_d
);

  wire        core_ref_clk;
  wire        core_rst_n;
  wire        core_test_mode;
  wire        core_scan_en;
  wire [3:0]  core_scan_in;
  wire [3:0]  core_scan_out;
  wire        core_pll_lock;
  wire        core_irq;
  wire [3:0]  core_adc_sclk;
  wire [3:0]  core_adc_cnv;
  wire [15:0] core_adc_sdo;
  wire        core_host_tx_clk;
  wire        core_host_tx_valid;
  wire [3:0]  core_host_tx_d;
  wire        core_host_rx_clk;
  wire        core_host_rx_valid;
  wire [3:0]  core_host_rx_d;
  wire        pll_en;
  wire        pll_clk;
  wire        pll_lock_raw;
  wire        ref_clk_pin;
  wire        rst_n_pin;
  wire        test_mode_pin;
  wire        scan_en_pin;
  wire [3:0]  scan_in_pin;
  wire [15:0] adc_sdo_pin;
  wire        host_rx_clk_pin;
  wire        host_rx_valid_pin;
  wire [3:0]  host_rx_d_pin;

  // INPUT PINS
  // The pad model's pin is inout, so each input reaches it through a net of its own,
  // which keeps a simulator from taking the pad for a driver of the input port.
  assign ref_clk_pin = ref_clk;
  assign rst_n_pin = rst_n;
  assign test_mode_pin = test_mode;
  assign scan_en_pin = scan_en;
  assign scan_in_pin = scan_in;
  assign adc_sdo_pin = adc_sdo;
  assign host_rx_clk_pin = host_rx_clk;
  assign host_rx_valid_pin = host_rx_valid;
  assign host_rx_d_pin = host_rx_d;

  // WEST SIDE
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  sg13g2_IOPadIn u_pad_adc_sdo0 (
    .pad (adc_sdo_pin[0]),
    .p2c (core_adc_sdo[0])
  );
  sg13g2_IOPadIn u_pad_adc_sdo1 (
    .pad (adc_sdo_pin[1]),
    .p2c (core_adc_sdo[1])
  );
  sg13g2_IOPadOut16mA u_pad_adc_sclk0 (
    .pad (adc_sclk[0]),
    .c2p (core_adc_sclk[0])
  );
  sg13g2_IOPadOut16mA u_pad_adc_cnv0 (
    .pad (adc_cnv[0]),
    .c2p (core_adc_cnv[0])
  );
  sg13g2_IOPadIn u_pad_adc_sdo2 (
    .pad (adc_sdo_pin[2]),
    .p2c (core_adc_sdo[2])
  );
  sg13g2_IOPadIn u_pad_adc_sdo3 (
    .pad (adc_sdo_pin[3]),
    .p2c (core_adc_sdo[3])
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  sg13g2_IOPadIn u_pad_adc_sdo4 (
    .pad (adc_sdo_pin[4]),
    .p2c (core_adc_sdo[4])
  );
  sg13g2_IOPadIn u_pad_adc_sdo5 (
    .pad (adc_sdo_pin[5]),
    .p2c (core_adc_sdo[5])
  );
  sg13g2_IOPadOut16mA u_pad_adc_sclk1 (
    .pad (adc_sclk[1]),
    .c2p (core_adc_sclk[1])
  );
  sg13g2_IOPadOut16mA u_pad_adc_cnv1 (
    .pad (adc_cnv[1]),
    .c2p (core_adc_cnv[1])
  );
  sg13g2_IOPadIn u_pad_adc_sdo6 (
    .pad (adc_sdo_pin[6]),
    .p2c (core_adc_sdo[6])
  );
  sg13g2_IOPadIn u_pad_adc_sdo7 (
    .pad (adc_sdo_pin[7]),
    .p2c (core_adc_sdo[7])
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // SOUTH SIDE
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  sg13g2_IOPadIn u_pad_adc_sdo8 (
    .pad (adc_sdo_pin[8]),
    .p2c (core_adc_sdo[8])
  );
  sg13g2_IOPadIn u_pad_adc_sdo9 (
    .pad (adc_sdo_pin[9]),
    .p2c (core_adc_sdo[9])
  );
  sg13g2_IOPadOut16mA u_pad_adc_sclk2 (
    .pad (adc_sclk[2]),
    .c2p (core_adc_sclk[2])
  );
  sg13g2_IOPadOut16mA u_pad_adc_cnv2 (
    .pad (adc_cnv[2]),
    .c2p (core_adc_cnv[2])
  );
  sg13g2_IOPadIn u_pad_adc_sdo10 (
    .pad (adc_sdo_pin[10]),
    .p2c (core_adc_sdo[10])
  );
  sg13g2_IOPadIn u_pad_adc_sdo11 (
    .pad (adc_sdo_pin[11]),
    .p2c (core_adc_sdo[11])
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  sg13g2_IOPadIn u_pad_adc_sdo12 (
    .pad (adc_sdo_pin[12]),
    .p2c (core_adc_sdo[12])
  );
  sg13g2_IOPadIn u_pad_adc_sdo13 (
    .pad (adc_sdo_pin[13]),
    .p2c (core_adc_sdo[13])
  );
  sg13g2_IOPadOut16mA u_pad_adc_sclk3 (
    .pad (adc_sclk[3]),
    .c2p (core_adc_sclk[3])
  );
  sg13g2_IOPadOut16mA u_pad_adc_cnv3 (
    .pad (adc_cnv[3]),
    .c2p (core_adc_cnv[3])
  );
  sg13g2_IOPadIn u_pad_adc_sdo14 (
    .pad (adc_sdo_pin[14]),
    .p2c (core_adc_sdo[14])
  );
  sg13g2_IOPadIn u_pad_adc_sdo15 (
    .pad (adc_sdo_pin[15]),
    .p2c (core_adc_sdo[15])
  );
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // EAST SIDE
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  sg13g2_IOPadOut16mA u_pad_host_tx_d0 (
    .pad (host_tx_d[0]),
    .c2p (core_host_tx_d[0])
  );
  sg13g2_IOPadOut16mA u_pad_host_tx_d1 (
    .pad (host_tx_d[1]),
    .c2p (core_host_tx_d[1])
  );
  sg13g2_IOPadOut16mA u_pad_host_tx_d2 (
    .pad (host_tx_d[2]),
    .c2p (core_host_tx_d[2])
  );
  sg13g2_IOPadOut16mA u_pad_host_tx_d3 (
    .pad (host_tx_d[3]),
    .c2p (core_host_tx_d[3])
  );
  sg13g2_IOPadOut16mA u_pad_host_tx_valid (
    .pad (host_tx_valid),
    .c2p (core_host_tx_valid)
  );
  sg13g2_IOPadOut16mA u_pad_host_tx_clk (
    .pad (host_tx_clk),
    .c2p (core_host_tx_clk)
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  sg13g2_IOPadIn u_pad_host_rx_clk (
    .pad (host_rx_clk_pin),
    .p2c (core_host_rx_clk)
  );
  sg13g2_IOPadIn u_pad_host_rx_valid (
    .pad (host_rx_valid_pin),
    .p2c (core_host_rx_valid)
  );
  sg13g2_IOPadIn u_pad_host_rx_d0 (
    .pad (host_rx_d_pin[0]),
    .p2c (core_host_rx_d[0])
  );
  sg13g2_IOPadIn u_pad_host_rx_d1 (
    .pad (host_rx_d_pin[1]),
    .p2c (core_host_rx_d[1])
  );
  sg13g2_IOPadIn u_pad_host_rx_d2 (
    .pad (host_rx_d_pin[2]),
    .p2c (core_host_rx_d[2])
  );
  sg13g2_IOPadIn u_pad_host_rx_d3 (
    .pad (host_rx_d_pin[3]),
    .p2c (core_host_rx_d[3])
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  // NORTH SIDE
  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad (scan_in_pin[0]),
    .p2c (core_scan_in[0])
  );
  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad (scan_in_pin[1]),
    .p2c (core_scan_in[1])
  );
  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad (scan_in_pin[2]),
    .p2c (core_scan_in[2])
  );
  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad (scan_in_pin[3]),
    .p2c (core_scan_in[3])
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en_pin),
    .p2c (core_scan_en)
  );
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode_pin),
    .p2c (core_test_mode)
  );
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n_pin),
    .p2c (core_rst_n)
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  sg13g2_IOPadOut16mA u_pad_scan_out0 (
    .pad (scan_out[0]),
    .c2p (core_scan_out[0])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out1 (
    .pad (scan_out[1]),
    .c2p (core_scan_out[1])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out2 (
    .pad (scan_out[2]),
    .c2p (core_scan_out[2])
  );
  sg13g2_IOPadOut16mA u_pad_scan_out3 (
    .pad (scan_out[3]),
    .c2p (core_scan_out[3])
  );
  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (core_irq)
  );
  sg13g2_IOPadOut16mA u_pad_pll_lock (
    .pad (pll_lock),
    .c2p (core_pll_lock)
  );
  sg13g2_IOPadIn u_pad_ref_clk (
    .pad (ref_clk_pin),
    .p2c (core_ref_clk)
  );
  // The analog pads' pad pins and the PLL's VDDA and VSSA pins carry the analog supply, which the power
  // grid builds as the VDDA and VSSA supply nets (flow/pdn.tcl); a signal net here would differ from the
  // final netlist, which writes no supply net.
  (* keep *) sg13g2_IOPadAnalog u_pad_vssa (
    .pad ()
  );
  (* keep *) sg13g2_IOPadAnalog u_pad_vdda (
    .pad ()
  );

  // PLL
  arx_pll u_pll (
    .REF  (core_ref_clk),
    .EN   (pll_en),
    .LOCK (pll_lock_raw),
    .CLK  (pll_clk),
    .VDDA (),
    .VSSA ()
  );

  // CORE
  arx_core u_core (
    .ref_clk       (core_ref_clk),
    .rst_n         (core_rst_n),
    .test_mode     (core_test_mode),
    .scan_en       (core_scan_en),
    .scan_in       (core_scan_in),
    .scan_out      (core_scan_out),
    .pll_clk       (pll_clk),
    .pll_lock      (pll_lock_raw),
    .pll_en        (pll_en),
    .lock_status   (core_pll_lock),
    .irq           (core_irq),
    .adc_sclk      (core_adc_sclk),
    .adc_cnv       (core_adc_cnv),
    .adc_sdo       (core_adc_sdo),
    .host_tx_clk   (core_host_tx_clk),
    .host_tx_valid (core_host_tx_valid),
    .host_tx_d     (core_host_tx_d),
    .host_rx_clk   (core_host_rx_clk),
    .host_rx_valid (core_host_rx_valid),
    .host_rx_d     (core_host_rx_d)
  );

endmodule
