`timescale 1ns / 1ps

module reset_xprop_tb;
  import tfm_pkg::*;

  localparam real CLK_PERIOD = 8.333;
  localparam real PCLK_PERIOD = 20.0;
  localparam int RUN_CYCLES = 400;

  // every register starts unknown, and so do the data inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic afe_valid = 1'b0;
  logic [ELEMENTS*SAMPLE_BITS-1:0] afe_data = 'x;
  logic fire_valid = 1'b0;
  logic fire_polarity = 1'bx;
  logic [3:0] fire_index = 'x;
  logic img_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;
  logic [2:0] apb_pprot = 'x;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = 'x;

  logic img_valid;
  logic [63:0] img_data;
  logic img_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [TOP_CHAINS-1:0] scan_out;

  greenstone_tfm dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // control outputs, once both resets have been low for their minimum lengths
  bit watching = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int host_samples = 0;
  int unknown_data = 0;

  always @(posedge clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown({img_valid, img_last})) begin
        unknown++;
        $error("xprop: img_valid %b img_last %b at %.1f ns", img_valid, img_last, $realtime);
      end
      if ($isunknown(img_data)) begin
        unknown_data++;
      end
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      host_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown++;
        $error("xprop: apb_pready %b apb_pslverr %b at %.1f ns", apb_pready, apb_pslverr, $realtime);
      end
    end
  end

  // the memory test's controls at every SRAM and at the partitions' ports
  logic [19:0] bist_controls;
  logic [7:0]  partition_results;

  for (genvar b = 0; b < 16; b++) begin : g_bank_pins
    assign bist_controls[b] = ^{dut.g_bank[b].u_bank.u_sram.A_BIST_EN, dut.g_bank[b].u_bank.u_sram.A_BIST_MEN,
                                dut.g_bank[b].u_bank.u_sram.A_BIST_WEN, dut.g_bank[b].u_bank.u_sram.A_BIST_REN};
  end
  assign bist_controls[16] = ^{dut.u_partition_0.u_accumulator.u_sram.A_BIST_EN, dut.u_partition_0.u_accumulator.u_sram.A_BIST_MEN,
                               dut.u_partition_0.u_accumulator.u_sram.A_BIST_WEN, dut.u_partition_0.u_accumulator.u_sram.A_BIST_REN};
  assign bist_controls[17] = ^{dut.u_partition_1.u_accumulator.u_sram.A_BIST_EN, dut.u_partition_1.u_accumulator.u_sram.A_BIST_MEN,
                               dut.u_partition_1.u_accumulator.u_sram.A_BIST_WEN, dut.u_partition_1.u_accumulator.u_sram.A_BIST_REN};
  assign bist_controls[18] = ^{dut.u_partition_2.u_accumulator.u_sram.A_BIST_EN, dut.u_partition_2.u_accumulator.u_sram.A_BIST_MEN,
                               dut.u_partition_2.u_accumulator.u_sram.A_BIST_WEN, dut.u_partition_2.u_accumulator.u_sram.A_BIST_REN};
  assign bist_controls[19] = ^{dut.u_partition_3.u_accumulator.u_sram.A_BIST_EN, dut.u_partition_3.u_accumulator.u_sram.A_BIST_MEN,
                               dut.u_partition_3.u_accumulator.u_sram.A_BIST_WEN, dut.u_partition_3.u_accumulator.u_sram.A_BIST_REN};
  assign partition_results = {dut.u_partition_3.mbist_busy, dut.u_partition_3.mbist_fail, dut.u_partition_2.mbist_busy,
                              dut.u_partition_2.mbist_fail, dut.u_partition_1.mbist_busy, dut.u_partition_1.mbist_fail,
                              dut.u_partition_0.mbist_busy, dut.u_partition_0.mbist_fail};

  // sampled after the release, since the registers behind them reset asynchronously
  always @(posedge clk) begin
    if (watching && rst_n) begin
      if ($isunknown(bist_controls)) begin
        unknown++;
        $error("xprop: memory test controls unknown at SRAMs %b at %.1f ns", bist_controls, $realtime);
      end
      if ($isunknown(partition_results)) begin
        unknown++;
        $error("xprop: partition mbist_busy/mbist_fail %b at %.1f ns", partition_results, $realtime);
      end
    end
  end

  logic [31:0] mbist_status;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'hf : 'x;
    apb_pprot = 3'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    $display("xprop: %s 0x%03h ended with pslverr %b, prdata %h", write ? "write" : "read", address, apb_pslverr, apb_prdata);
    if (!write && address == 12'h154) begin
      mbist_status = apb_prdata;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
  endtask

  initial begin
    // both resets past their minimum lengths, 12 clk and 4 pclk cycles, then released apart
    repeat (6) @(posedge pclk);
    watching = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // idle, then a status read and a frame start, which copies the configuration into the core
    repeat (RUN_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h01c, 32'd0);
    apb_access(1'b0, 12'h154, 32'd0);
    if ($isunknown(mbist_status) || mbist_status != 32'd0) begin
      unknown++;
      $error("xprop: MBIST_STATUS reads %h after reset", mbist_status);
    end
    apb_access(1'b1, 12'h000, 32'd1);
    repeat (RUN_CYCLES) @(posedge clk);
    apb_access(1'b0, 12'h004, 32'd0);
    repeat (8) @(posedge clk);

    $display("xprop: %0d clk and %0d pclk edges watched, %0d with unknown control outputs, %0d with unknown img_data",
             core_samples, host_samples, unknown, unknown_data);
    $display("xprop: reset four-state check %s", unknown == 0 ? "pass" : "fail");
    $finish;
  end

endmodule
