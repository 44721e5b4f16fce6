// ============================================================================
// sap_sram_1p.sv : single-port SRAM wrapper over the kit's macros
// ============================================================================

module sap_sram_1p #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  parameter int ABITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             cs,
  input  logic             we,
  input  logic [ABITS-1:0] addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // BIST port idle, full-word writes, A_DLY high as the datasheet asks
  logic [WIDTH-1:0] bit_mask;
  logic [WIDTH-1:0] bist_zero;
  logic [ABITS-1:0] bist_addr;

  assign bit_mask  = '1;
  assign bist_zero = '0;
  assign bist_addr = '0;

  // Only the shapes of the current memory release are listed; the
  // 2048x64 macro is withdrawn and has no branch here.
  if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(cs), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_zero), .A_BIST_BM(bist_zero)
    );
  end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(cs), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_zero), .A_BIST_BM(bist_zero)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(cs), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_zero), .A_BIST_BM(bist_zero)
    );
  end else if (DEPTH == 1024 && WIDTH == 64) begin : g_1024x64
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(cs), .A_WEN(we), .A_REN(~we), .A_ADDR(addr),
      .A_DIN(wdata), .A_DLY(1'b1), .A_DOUT(rdata), .A_BM(bit_mask),
      .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_zero), .A_BIST_BM(bist_zero)
    );
  end

endmodule
