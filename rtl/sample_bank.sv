module sample_bank
  import tfm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      write,
  input  logic                      read,
  input  logic [BANK_ADDR_BITS-1:0] addr,
  input  logic [BANK_DATA_BITS-1:0] wdata,
  output logic [BANK_DATA_BITS-1:0] rdata,

  // memory test command
  input  logic                      test,
  input  logic                      test_access,
  input  logic                      test_write,
  input  logic [BANK_ADDR_BITS-1:0] test_addr,
  input  logic                      test_value,
  input  logic                      test_checker,
  output logic                      test_fail
);

  // test port registers at the SRAM
  logic                      bist_clk;
  logic                      bist_enable;
  logic                      bist_access;
  logic                      bist_write;
  logic                      bist_read;
  logic [BANK_ADDR_BITS-1:0] bist_addr;
  logic                      bist_even;
  logic                      bist_odd;
  logic [1:0]                bist_expect_valid;
  logic [1:0]                bist_expect_even;
  logic [1:0]                bist_expect_odd;
  logic                      bist_fail;
  logic                      bist_mismatch;

  clock_gate u_bist_gate (
    .clk(clk),
    .enable(test || bist_enable),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_expect_valid <= '0;
      bist_fail <= 1'b0;
    end else begin
      bist_enable <= test;
      bist_access <= test_access;
      bist_write <= test_access && test_write;
      bist_read <= test_access && !test_write;
      bist_expect_valid <= {bist_expect_valid[0], bist_read};
      bist_fail <= test && (bist_fail || (bist_expect_valid[1] && bist_mismatch));
    end
  end

  // checkerboard bit i of word a is (i + a) mod 2 for the value 0
  always_ff @(posedge bist_clk) begin
    bist_addr <= test_addr;
    bist_even <= test_value ^ (test_checker && test_addr[0]);
    bist_odd <= test_value ^ (test_checker && !test_addr[0]);
    bist_expect_even <= {bist_expect_even[0], bist_even};
    bist_expect_odd <= {bist_expect_odd[0], bist_odd};
  end

  assign test_fail = bist_fail;

  logic [BANK_DATA_BITS-1:0] dout;

  // A_DLY is tied high as the SRAM datasheet asks. The test port shares the functional clock
  // net and is released while scan_en is high, so shift sees the functional pins.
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
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable && !scan_en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({(BANK_DATA_BITS / 2){bist_odd, bist_even}}),
    .A_BIST_BM({BANK_DATA_BITS{1'b1}})
  );

  // bank read register at the SRAM pins, nothing in between. The SRAM changes A_DOUT only
  // on a read, so the register is clocked only in the cycle after one and holds the same word.
  logic read_q;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    read_q <= (enable && read) || bist_read;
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

  // Compare, its inputs held outside a test read so that functional reads leave it still. The
  // even bits all expect one value and the odd bits another, so each half is an AND or an OR.
  logic [BANK_DATA_BITS/2-1:0] bist_checked_even;
  logic [BANK_DATA_BITS/2-1:0] bist_checked_odd;

  for (genvar i = 0; i < BANK_DATA_BITS / 2; i++) begin : g_checked
    assign bist_checked_even[i] = rdata[2*i] && bist_expect_valid[1];
    assign bist_checked_odd[i] = rdata[2*i+1] && bist_expect_valid[1];
  end

  assign bist_mismatch = (bist_expect_even[1] ? !(&bist_checked_even) : |bist_checked_even)
                         || (bist_expect_odd[1] ? !(&bist_checked_odd) : |bist_checked_odd);

endmodule
