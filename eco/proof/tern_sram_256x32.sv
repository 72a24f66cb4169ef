// 256x32 single-port SRAM, proof view with the access pins masked by the enable
module tern_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // The macro ignores these pins while A_MEN is low, so masking them hides no difference that
  // could reach its contents or its read data.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (enable ? addr : '0),
    .A_DIN       (enable ? wdata : '0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (enable ? {32{1'b1}} : '0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0)
  );

endmodule
