// Receiver core: clocks and resets, signal path units, host link and SRAM banks.
module arx_core #(
  parameter int DESPREAD_LANES = 4
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        pll_clk,
  input  logic        pll_lock,
  output logic        pll_en,
  output logic        lock_status,
  output logic        irq,
  output logic [3:0]  adc_sclk,
  output logic [3:0]  adc_cnv,
  input  logic [15:0] adc_sdo,
  output logic        host_tx_clk,
  output logic        host_tx_valid,
  output logic [3:0]  host_tx_d,
  input  logic        host_rx_clk,
  input  logic        host_rx_valid,
  input  logic [3:0]  host_rx_d
);

  // CLOCKS AND RESETS
  logic         clk_core;
  logic         core_rst_n;
  logic         por_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic         soft_reset_req;
  logic         link_reset;

  // CAPTURE TO RESAMPLER
  logic         dec_valid;
  logic [3:0]   dec_element;
  logic [15:0]  dec_i;
  logic [15:0]  dec_q;

  // RESAMPLER TO DESPREADER
  logic         hist_valid;
  logic [3:0]   hist_element;
  logic [15:0]  hist_i;
  logic [15:0]  hist_q;
  logic         stage_free;

  // DESPREADER TO COMBINER
  logic         job_valid;
  logic [2:0]   job_user;
  logic         job_skip;
  logic [1:0]   job_slot;
  logic         dv_valid;
  logic [7:0]   dv_index;
  logic [15:0]  dv_i;
  logic [15:0]  dv_q;
  logic [7:0]   admit_ok;

  // COMBINER TO HOST LINK
  logic         decision_valid;
  logic         decision_room;
  logic         decision_waiting;
  logic [2:0]   decision_user;
  logic         decision_skip;
  logic         decision_train;
  logic [1:0]   decision_bits;
  logic [7:0]   decision_seq;
  logic [15:0]  decision_yi;
  logic [15:0]  decision_yq;
  logic [15:0]  dop;
  logic [15:0]  loop_max;

  // CONFIGURATION AND STATUS
  logic         cfg_run;
  logic         cfg_loop_en;
  logic         cfg_rotate_en;
  logic [15:0]  cfg_mu;
  logic [15:0]  cfg_delta;
  logic [14:0]  cfg_dec_amp;
  logic [4:0]   cfg_kp;
  logic [4:0]   cfg_ki;
  logic         dop_load;
  logic [15:0]  dop_value;
  logic [7:0]   user_enable;
  logic [47:0]  user_phase;
  logic [63:0]  user_train;
  logic [247:0] user_code;
  logic         run_start;
  logic [7:0]   enable_start;
  logic         dly_wr;
  logic [2:0]   dly_user;
  logic [3:0]   dly_finger;
  logic [8:0]   dly_value;
  logic         dly_reject;
  logic [2:0]   dly_rd_user;
  logic [3:0]   dly_rd_finger;
  logic [8:0]   dly_rd_value;
  logic [15:0]  skips;
  logic [31:0]  busy_cycles;
  logic [31:0]  jobs;
  logic         skip_event;

  // SRAM PORTS
  logic         hist0_cs;
  logic         hist0_we;
  logic [8:0]   hist0_addr;
  logic [63:0]  hist0_wdata;
  logic [63:0]  hist0_rdata;
  logic         hist1_cs;
  logic         hist1_we;
  logic [8:0]   hist1_addr;
  logic [63:0]  hist1_wdata;
  logic [63:0]  hist1_rdata;
  logic         hist2_cs;
  logic         hist2_we;
  logic [8:0]   hist2_addr;
  logic [63:0]  hist2_wdata;
  logic [63:0]  hist2_rdata;
  logic         hist3_cs;
  logic         hist3_we;
  logic [8:0]   hist3_addr;
  logic [63:0]  hist3_wdata;
  logic [63:0]  hist3_rdata;
  logic         hist4_cs;
  logic         hist4_we;
  logic [8:0]   hist4_addr;
  logic [63:0]  hist4_wdata;
  logic [63:0]  hist4_rdata;
  logic         hist5_cs;
  logic         hist5_we;
  logic [8:0]   hist5_addr;
  logic [63:0]  hist5_wdata;
  logic [63:0]  hist5_rdata;
  logic         hist6_cs;
  logic         hist6_we;
  logic [8:0]   hist6_addr;
  logic [63:0]  hist6_wdata;
  logic [63:0]  hist6_rdata;
  logic         hist7_cs;
  logic         hist7_we;
  logic [8:0]   hist7_addr;
  logic [63:0]  hist7_wdata;
  logic [63:0]  hist7_rdata;
  logic         wgt0_cs;
  logic         wgt0_we;
  logic [8:0]   wgt0_addr;
  logic [63:0]  wgt0_wdata;
  logic [63:0]  wgt0_rdata;
  logic         wgt1_cs;
  logic         wgt1_we;
  logic [8:0]   wgt1_addr;
  logic [63:0]  wgt1_wdata;
  logic [63:0]  wgt1_rdata;
  logic         desp0_a_cs;
  logic [8:0]   desp0_a_addr;
  logic [31:0]  desp0_a_wdata;
  logic         desp0_b_cs;
  logic [8:0]   desp0_b_addr;
  logic [31:0]  desp0_b_rdata;
  logic         desp1_a_cs;
  logic [8:0]   desp1_a_addr;
  logic [31:0]  desp1_a_wdata;
  logic         desp1_b_cs;
  logic [8:0]   desp1_b_addr;
  logic [31:0]  desp1_b_rdata;

  logic         unused_scan_in;

  // SCAN
  // The chains are stitched after synthesis, so the RTL leaves the ports open.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // CLOCK AND RESET UNIT
  clock_reset u_clock_reset (
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .pll_clk        (pll_clk),
    .pll_lock       (pll_lock),
    .host_rx_clk    (host_rx_clk),
    .soft_reset_req (soft_reset_req),
    .link_reset     (link_reset),
    .pll_en         (pll_en),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .por_rst_n      (por_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .lock_status    (lock_status)
  );

  // SIGNAL PATH
  adc_capture u_capture (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .adc_sdo     (adc_sdo),
    .adc_sclk    (adc_sclk),
    .adc_cnv     (adc_cnv),
    .dec_valid   (dec_valid),
    .dec_element (dec_element),
    .dec_i       (dec_i),
    .dec_q       (dec_q)
  );

  farrow_resampler u_resampler (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .dec_valid     (dec_valid),
    .dec_element   (dec_element),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dop           (dop),
    .cfg_rotate_en (cfg_rotate_en),
    .stage_free    (stage_free),
    .hist_valid    (hist_valid),
    .hist_element  (hist_element),
    .hist_i        (hist_i),
    .hist_q        (hist_q)
  );

  despreader #(
    .DESPREAD_LANES (DESPREAD_LANES)
  ) u_despreader (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .hist_valid    (hist_valid),
    .hist_element  (hist_element),
    .hist_i        (hist_i),
    .hist_q        (hist_q),
    .stage_free    (stage_free),
    .hist0_cs      (hist0_cs),
    .hist0_we      (hist0_we),
    .hist0_addr    (hist0_addr),
    .hist0_wdata   (hist0_wdata),
    .hist0_rdata   (hist0_rdata),
    .hist1_cs      (hist1_cs),
    .hist1_we      (hist1_we),
    .hist1_addr    (hist1_addr),
    .hist1_wdata   (hist1_wdata),
    .hist1_rdata   (hist1_rdata),
    .hist2_cs      (hist2_cs),
    .hist2_we      (hist2_we),
    .hist2_addr    (hist2_addr),
    .hist2_wdata   (hist2_wdata),
    .hist2_rdata   (hist2_rdata),
    .hist3_cs      (hist3_cs),
    .hist3_we      (hist3_we),
    .hist3_addr    (hist3_addr),
    .hist3_wdata   (hist3_wdata),
    .hist3_rdata   (hist3_rdata),
    .hist4_cs      (hist4_cs),
    .hist4_we      (hist4_we),
    .hist4_addr    (hist4_addr),
    .hist4_wdata   (hist4_wdata),
    .hist4_rdata   (hist4_rdata),
    .hist5_cs      (hist5_cs),
    .hist5_we      (hist5_we),
    .hist5_addr    (hist5_addr),
    .hist5_wdata   (hist5_wdata),
    .hist5_rdata   (hist5_rdata),
    .hist6_cs      (hist6_cs),
    .hist6_we      (hist6_we),
    .hist6_addr    (hist6_addr),
    .hist6_wdata   (hist6_wdata),
    .hist6_rdata   (hist6_rdata),
    .hist7_cs      (hist7_cs),
    .hist7_we      (hist7_we),
    .hist7_addr    (hist7_addr),
    .hist7_wdata   (hist7_wdata),
    .hist7_rdata   (hist7_rdata),
    .desp0_a_cs    (desp0_a_cs),
    .desp0_a_addr  (desp0_a_addr),
    .desp0_a_wdata (desp0_a_wdata),
    .desp1_a_cs    (desp1_a_cs),
    .desp1_a_addr  (desp1_a_addr),
    .desp1_a_wdata (desp1_a_wdata),
    .cfg_run       (cfg_run),
    .run_start     (run_start),
    .user_enable   (user_enable),
    .enable_start  (enable_start),
    .user_phase    (user_phase),
    .user_code     (user_code),
    .dly_wr        (dly_wr),
    .dly_user      (dly_user),
    .dly_finger    (dly_finger),
    .dly_value     (dly_value),
    .dly_reject    (dly_reject),
    .dly_rd_user   (dly_rd_user),
    .dly_rd_finger (dly_rd_finger),
    .dly_rd_value  (dly_rd_value),
    .job_valid     (job_valid),
    .job_user      (job_user),
    .job_skip      (job_skip),
    .job_slot      (job_slot),
    .dv_valid      (dv_valid),
    .dv_index      (dv_index),
    .dv_i          (dv_i),
    .dv_q          (dv_q),
    .admit_ok      (admit_ok),
    .skips         (skips),
    .busy_cycles   (busy_cycles),
    .jobs          (jobs),
    .skip_event    (skip_event)
  );

  combiner u_combiner (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .job_valid     (job_valid),
    .job_user      (job_user),
    .job_skip      (job_skip),
    .job_slot      (job_slot),
    .dv_valid      (dv_valid),
    .dv_index      (dv_index),
    .dv_i          (dv_i),
    .dv_q          (dv_q),
    .admit_ok      (admit_ok),
    .desp0_b_cs    (desp0_b_cs),
    .desp0_b_addr  (desp0_b_addr),
    .desp0_b_rdata (desp0_b_rdata),
    .desp1_b_cs    (desp1_b_cs),
    .desp1_b_addr  (desp1_b_addr),
    .desp1_b_rdata (desp1_b_rdata),
    .wgt0_cs       (wgt0_cs),
    .wgt0_we       (wgt0_we),
    .wgt0_addr     (wgt0_addr),
    .wgt0_wdata    (wgt0_wdata),
    .wgt0_rdata    (wgt0_rdata),
    .wgt1_cs       (wgt1_cs),
    .wgt1_we       (wgt1_we),
    .wgt1_addr     (wgt1_addr),
    .wgt1_wdata    (wgt1_wdata),
    .wgt1_rdata    (wgt1_rdata),
    .cfg_loop_en   (cfg_loop_en),
    .cfg_mu        (cfg_mu),
    .cfg_delta     (cfg_delta),
    .cfg_dec_amp   (cfg_dec_amp),
    .cfg_kp        (cfg_kp),
    .cfg_ki        (cfg_ki),
    .dop_load      (dop_load),
    .dop_value     (dop_value),
    .user_enable   (user_enable),
    .user_train    (user_train),
    .enable_start  (enable_start),
    .run_start     (run_start),
    .dop           (dop),
    .dec_room      (decision_room),
    .dec_waiting   (decision_waiting),
    .dec_valid     (decision_valid),
    .dec_user      (decision_user),
    .dec_skip      (decision_skip),
    .dec_train     (decision_train),
    .dec_bits      (decision_bits),
    .dec_seq       (decision_seq),
    .dec_yi        (decision_yi),
    .dec_yq        (decision_yq),
    .loop_max      (loop_max)
  );

  // HOST LINK
  host_link u_host_link (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .por_rst_n      (por_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .host_rx_valid  (host_rx_valid),
    .host_rx_d      (host_rx_d),
    .host_tx_clk    (host_tx_clk),
    .host_tx_valid  (host_tx_valid),
    .host_tx_d      (host_tx_d),
    .irq            (irq),
    .link_reset     (link_reset),
    .soft_reset_req (soft_reset_req),
    .cfg_run        (cfg_run),
    .cfg_loop_en    (cfg_loop_en),
    .cfg_rotate_en  (cfg_rotate_en),
    .cfg_mu         (cfg_mu),
    .cfg_delta      (cfg_delta),
    .cfg_dec_amp    (cfg_dec_amp),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .dop_load       (dop_load),
    .dop_value      (dop_value),
    .user_enable    (user_enable),
    .user_phase     (user_phase),
    .user_train     (user_train),
    .user_code      (user_code),
    .run_start      (run_start),
    .enable_start   (enable_start),
    .dly_wr         (dly_wr),
    .dly_user       (dly_user),
    .dly_finger     (dly_finger),
    .dly_value      (dly_value),
    .dly_reject     (dly_reject),
    .dly_rd_user    (dly_rd_user),
    .dly_rd_finger  (dly_rd_finger),
    .dly_rd_value   (dly_rd_value),
    .dop            (dop),
    .skips          (skips),
    .busy_cycles    (busy_cycles),
    .jobs           (jobs),
    .skip_event     (skip_event),
    .loop_max       (loop_max),
    .dec_room       (decision_room),
    .dec_waiting    (decision_waiting),
    .dec_valid      (decision_valid),
    .dec_user       (decision_user),
    .dec_skip       (decision_skip),
    .dec_train      (decision_train),
    .dec_bits       (decision_bits),
    .dec_seq        (decision_seq),
    .dec_yi         (decision_yi),
    .dec_yq         (decision_yq)
  );

  // HISTORY BANKS
  sram_1p_512x64 hist0 (
    .clk   (clk_core),
    .cs    (hist0_cs),
    .we    (hist0_we),
    .addr  (hist0_addr),
    .wdata (hist0_wdata),
    .rdata (hist0_rdata)
  );

  sram_1p_512x64 hist1 (
    .clk   (clk_core),
    .cs    (hist1_cs),
    .we    (hist1_we),
    .addr  (hist1_addr),
    .wdata (hist1_wdata),
    .rdata (hist1_rdata)
  );

  sram_1p_512x64 hist2 (
    .clk   (clk_core),
    .cs    (hist2_cs),
    .we    (hist2_we),
    .addr  (hist2_addr),
    .wdata (hist2_wdata),
    .rdata (hist2_rdata)
  );

  sram_1p_512x64 hist3 (
    .clk   (clk_core),
    .cs    (hist3_cs),
    .we    (hist3_we),
    .addr  (hist3_addr),
    .wdata (hist3_wdata),
    .rdata (hist3_rdata)
  );

  sram_1p_512x64 hist4 (
    .clk   (clk_core),
    .cs    (hist4_cs),
    .we    (hist4_we),
    .addr  (hist4_addr),
    .wdata (hist4_wdata),
    .rdata (hist4_rdata)
  );

  sram_1p_512x64 hist5 (
    .clk   (clk_core),
    .cs    (hist5_cs),
    .we    (hist5_we),
    .addr  (hist5_addr),
    .wdata (hist5_wdata),
    .rdata (hist5_rdata)
  );

  sram_1p_512x64 hist6 (
    .clk   (clk_core),
    .cs    (hist6_cs),
    .we    (hist6_we),
    .addr  (hist6_addr),
    .wdata (hist6_wdata),
    .rdata (hist6_rdata)
  );

  sram_1p_512x64 hist7 (
    .clk   (clk_core),
    .cs    (hist7_cs),
    .we    (hist7_we),
    .addr  (hist7_addr),
    .wdata (hist7_wdata),
    .rdata (hist7_rdata)
  );

  // WEIGHT BANKS
  sram_1p_512x64 wgt0 (
    .clk   (clk_core),
    .cs    (wgt0_cs),
    .we    (wgt0_we),
    .addr  (wgt0_addr),
    .wdata (wgt0_wdata),
    .rdata (wgt0_rdata)
  );

  sram_1p_512x64 wgt1 (
    .clk   (clk_core),
    .cs    (wgt1_cs),
    .we    (wgt1_we),
    .addr  (wgt1_addr),
    .wdata (wgt1_wdata),
    .rdata (wgt1_rdata)
  );

  // DESPREAD BANKS
  sram_2p_512x32 desp0 (
    .clk     (clk_core),
    .a_cs    (desp0_a_cs),
    .a_addr  (desp0_a_addr),
    .a_wdata (desp0_a_wdata),
    .b_cs    (desp0_b_cs),
    .b_addr  (desp0_b_addr),
    .b_rdata (desp0_b_rdata)
  );

  sram_2p_512x32 desp1 (
    .clk     (clk_core),
    .a_cs    (desp1_a_cs),
    .a_addr  (desp1_a_addr),
    .a_wdata (desp1_a_wdata),
    .b_cs    (desp1_b_cs),
    .b_addr  (desp1_b_addr),
    .b_rdata (desp1_b_rdata)
  );
endmodule
