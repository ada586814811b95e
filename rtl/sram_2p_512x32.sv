// Two-port 512 x 32 SRAM, port A writes and port B reads on one clock.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        a_cs,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_cs,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] a_rdata_unused;  // port A never reads

  RM_IHPSG13_2P_512x32_c2_bm_bist u_cell (
    .A_CLK       (clk),
    .A_MEN       (a_cs),
    .A_WEN       (a_cs),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_cs),
    .B_WEN       (1'b0),
    .B_REN       (b_cs),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
