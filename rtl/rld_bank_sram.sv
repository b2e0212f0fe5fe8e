// SRAM wrapper: segment bank, one of eight

module rld_bank_sram
  import rld_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic read,
  input  logic write,
  input  logic [BANK_AW-1:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic enable;

  // test_mode keeps the array disabled while scan shifts random values
  assign enable = (read | write) & ~test_mode;

  // A_DLY is tied high, as the macro's datasheet asks
`ifdef RLD_2K
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
`else
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
`endif
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(rdata),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({BANK_AW{1'b0}}),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

endmodule
