// Bank memory wrapper

module bank_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  // Bits 63:48 are masked and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // Keep the top 16 bits masked and never written
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (en & ~scan_en),
    .A_WEN      (we),
    .A_REN      (~we),
    .A_ADDR     (addr),
    .A_DIN      ({16'b0, wdata}),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({16'b0, {48{1'b1}}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(11'b0),
    .A_BIST_DIN (64'b0),
    .A_BIST_BM  (64'b0)
  );

  assign rdata = dout[47:0];

endmodule
