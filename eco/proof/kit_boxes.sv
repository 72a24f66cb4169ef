// Black boxes of the kit cells that the unpaired proofs read
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN, A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN, A_BIST_BM
);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (
  input  CLK, GATE, SCE,
  output GCLK
);
endmodule
