// Core clock selection and gating, PLL enable, and the reset synchronizers of every domain.
module clock_reset (
  input  logic ref_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic pll_clk,
  input  logic pll_lock,
  input  logic host_rx_clk,
  input  logic soft_reset_req,
  input  logic link_reset,
  output logic pll_en,
  output logic clk_core,
  output logic core_rst_n,
  output logic por_rst_n,
  output logic rx_clk,
  output logic rx_rst_n,
  output logic lock_status
);

  localparam int SOFT_RESET_CYCLES = 16;

  logic       clk_root;
  logic       lock_core;
  logic       ref_rst_n;
  logic       en_delay;
  logic       en_ready;
  logic [4:0] soft_count;
  logic       soft_active;
  logic       core_rst_in_n;
  logic       rx_rst_in_n;

  // CORE CLOCK
  clock_mux u_core_clk_mux (
    .in0    (pll_clk),
    .in1    (ref_clk),
    .select (test_mode),
    .out    (clk_root)
  );

  // LOCK is low whenever rst_n is, because EN is, so the raw pad reset can release this synchronizer.
  sync_2ff u_lock_sync (
    .clk   (clk_root),
    .rst_n (rst_n),
    .d     (pll_lock),
    .q     (lock_core)
  );

  clock_gate u_root_gate (
    .clk         (clk_root),
    .enable      (lock_core),
    .test_enable (test_mode),
    .gclk        (clk_core)
  );

  // RX CLOCK
  clock_mux u_rx_clk_mux (
    .in0    (host_rx_clk),
    .in1    (ref_clk),
    .select (test_mode & scan_en),
    .out    (rx_clk)
  );

  // REFERENCE DOMAIN
  reset_sync u_ref_reset (
    .clk       (ref_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (ref_rst_n)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      en_delay <= 1'b0;
      en_ready <= 1'b0;
    end else begin
      en_delay <= 1'b1;
      en_ready <= en_delay;
    end
  end

  assign pll_en = en_ready & ~test_mode;

  sync_2ff u_lock_status_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (pll_lock),
    .q     (lock_status)
  );

  // SOFT RESET STRETCHER
  always_ff @(posedge clk_core or negedge por_rst_n) begin
    if (!por_rst_n) begin
      soft_count <= '0;
      soft_active <= 1'b0;
    end else begin
      if (soft_reset_req && !test_mode) begin
        soft_count <= 5'(SOFT_RESET_CYCLES - 1);
        soft_active <= 1'b1;
      end else if (soft_count != 0) begin
        soft_count <= soft_count - 5'd1;
      end else begin
        soft_active <= 1'b0;
      end
    end
  end

  // CORE RESETS
  // Test mode takes the pad reset alone, so that shifted scan data never resets the chains.
  // The raw LOCK asserts the reset at once, because the PLL clock that runs the lock synchronizer can stop with it.
  assign core_rst_in_n = rst_n & (test_mode | (pll_lock & lock_core & ~soft_active));

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (core_rst_in_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_por_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .rst_out_n (por_rst_n)
  );

  // RX RESET
  assign rx_rst_in_n = rst_n & (test_mode | ~link_reset);

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_in_n  (rx_rst_in_n),
    .rst_out_n (rx_rst_n)
  );

endmodule
