module sample_bank
  import tfm_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      write,
  input  logic                      read,
  input  logic [BANK_ADDR_BITS-1:0] addr,
  input  logic [BANK_DATA_BITS-1:0] wdata,
  output logic [BANK_DATA_BITS-1:0] rdata
);

  logic [BANK_DATA_BITS-1:0] dout;

  // A_DLY is tied high as the SRAM datasheet asks
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({BANK_DATA_BITS{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0)
  );

  // bank read register at the SRAM pins, nothing in between. The SRAM changes A_DOUT only
  // on a read, so the register is clocked only in the cycle after one and holds the same word.
  logic read_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    read_q <= enable && read;
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

endmodule
