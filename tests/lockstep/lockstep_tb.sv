`timescale 1ns / 1ps

module lockstep_tb;
  import tfm_pkg::*;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic afe_valid = 1'b0;
  logic [ELEMENTS*SAMPLE_BITS-1:0] afe_data = '0;
  logic fire_valid = 1'b0;
  logic fire_polarity = 1'b0;
  logic [3:0] fire_index = '0;
  logic img_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  logic img_valid, img_last, apb_pready, apb_pslverr;
  logic [63:0] img_data;
  logic [31:0] apb_prdata;
  logic [TOP_CHAINS-1:0] scan_out;
  logic base_img_valid, base_img_last, base_apb_pready, base_apb_pslverr;
  logic [63:0] base_img_data;
  logic [31:0] base_apb_prdata;
  logic [TOP_CHAINS-1:0] base_scan_out;

  greenstone_tfm dut (.*);

  greenstone_tfm_base base (
    .clk, .rst_n, .afe_valid, .afe_data, .fire_valid, .fire_polarity, .fire_index,
    .img_valid(base_img_valid), .img_data(base_img_data), .img_last(base_img_last), .img_ready,
    .pclk, .presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_pstrb,
    .apb_pprot, .apb_prdata(base_apb_prdata), .apb_pready(base_apb_pready), .apb_pslverr(base_apb_pslverr),
    .test_mode, .scan_en, .scan_in, .scan_out(base_scan_out)
  );

  always #4.1665 clk = ~clk;
  always #10 pclk = ~pclk;

  int seed;
  longint cycles = 0;
  int mismatches = 0;
  int beats = 0;
  int unknown_beats = 0;
  int apb_done = 0;
  int trace_reads = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int captures = 0;
  int passes = 0;
  int readouts = 0;

  always @(posedge clk) begin
    captures += dut.u_sequencer.cap_start === 1'b1;
    passes += dut.u_sequencer.part_pass_start === 1'b1;
    readouts += dut.u_sequencer.read_start === 1'b1;
  end

  task automatic mismatch(string what);
    mismatches++;
    if (mismatches <= 10) $display("MISMATCH at %0t (cycle %0d): %s", $time, cycles, what);
  endtask

  // outputs on every edge, img_data only with img_valid
  always @(posedge clk) begin
    cycles++;
    if (img_valid !== base_img_valid) mismatch($sformatf("img_valid %b vs base %b", img_valid, base_img_valid));
    if (img_valid === 1'b1) begin
      if (img_last !== base_img_last) mismatch("img_last");
      if (img_data !== base_img_data) mismatch($sformatf("img_data %h vs base %h", img_data, base_img_data));
      if (img_ready) beats++;
      if (img_ready && $isunknown(img_data)) unknown_beats++;
    end
  end

  always @(posedge pclk) begin
    if (apb_pready !== base_apb_pready || apb_pslverr !== base_apb_pslverr || apb_prdata !== base_apb_prdata)
      mismatch($sformatf("apb %b %b %h vs base %b %b %h", apb_pready, apb_pslverr, apb_prdata,
                         base_apb_pready, base_apb_pslverr, base_apb_prdata));
  end

  // sample beats and image ready
  int phase = 0;
  always @(posedge clk) begin
    phase <= phase == 2 ? 0 : phase + 1;
    afe_valid <= phase == 2;
    for (int n = 0; n < ELEMENTS; n++) afe_data[n*SAMPLE_BITS +: SAMPLE_BITS] <= SAMPLE_BITS'($urandom);
    img_ready <= ($urandom % 10) < 7;
  end

  // firing markers in pairs, now and then a stray one
  initial begin
    automatic int index = 0;
    @(posedge rst_n);
    repeat (3000) @(posedge clk);
    forever begin
      @(posedge clk);
      if ($urandom % 10 == 0) begin
        fire_valid <= 1'b1;
        fire_polarity <= $urandom % 2;
        fire_index <= 4'($urandom);
        @(posedge clk);
        fire_valid <= 1'b0;
        repeat ($urandom % 2000) @(posedge clk);
      end
      fire_valid <= 1'b1;
      fire_polarity <= 1'b0;
      fire_index <= 4'(index);
      @(posedge clk);
      fire_valid <= 1'b0;
      repeat (1000 + $urandom % 600) @(posedge clk);
      fire_valid <= 1'b1;
      fire_polarity <= 1'b1;
      fire_index <= 4'(index);
      @(posedge clk);
      fire_valid <= 1'b0;
      repeat (900 + $urandom % 6000) @(posedge clk);
      // a repeated index closes the frame early
      index = ($urandom % 6 == 0) ? index : (index + 1) % 16;
    end
  end

  // resets of either side, also within an access, each at least the specification's
  // minimum of 12 clk and 4 pclk cycles
  initial begin
    @(posedge rst_n);
    repeat (20000) @(posedge clk);
    forever begin
      #($urandom % 400000 + 0.37);
      if ($urandom % 3 != 0) begin
        core_resets++;
        $display("core reset at %0t", $time);
        rst_n <= 1'b0;
        #($urandom % 100 + 101);
        rst_n <= 1'b1;
      end else begin
        apb_resets++;
        $display("APB reset at %0t", $time);
        presetn <= 1'b0;
        #($urandom % 100 + 101);
        presetn <= 1'b1;
      end
    end
  end

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    apb_pstrb <= ($urandom % 4 == 0) ? 4'($urandom) : 4'hf;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && presetn);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done++;
  endtask

  function automatic logic [11:0] random_address();
    case ($urandom % 12)
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008 + 4 * ($urandom % 5);
      3: return 12'h020;
      4: return 12'h024;
      5: return 12'h028 + 4 * ($urandom % 5);
      6: return 12'h040 + 4 * ($urandom % 16);
      7: return 12'h080 + 4 * ($urandom % 16);
      8: return 12'h0c0 + 4 * ($urandom % 16);
      9: return 12'h100 + 4 * ($urandom % 16);
      10: return 12'h140;
      default: return 12'h144;
    endcase
  endfunction

  initial begin
    int run_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 200000;
    void'($urandom(seed));
    repeat (5) @(posedge pclk);
    presetn <= 1'b1;
    rst_n <= 1'b1;
    repeat (10) @(posedge pclk);
    // configuration, then frames
    apb(1, 12'h024, {8'd0, 8'd200, 8'd0, 8'd20});
    apb(1, 12'h028, 32'd40);
    apb(1, 12'h030, 32'd16);
    apb(1, 12'h038, 32'd16);
    for (int e = 0; e < 16; e++) apb(1, 12'h040 + 4 * e, 32'(e * 64));
    for (int e = 0; e < 16; e++) apb(1, 12'h080 + 4 * e, 32'd128);
    apb(1, 12'h000, 32'd1);
    while (cycles < run_cycles) begin
      logic [11:0] address;
      repeat ($urandom % 300) @(posedge pclk);
      address = random_address();
      if (address == 12'h144) trace_reads++;
      if (address == 12'h000) apb(1, address, ($urandom % 20 == 0) ? 32'd0 : 32'd1);
      else if (address == 12'h140) apb(1, address, $urandom);
      else if (address == 12'h020) apb($urandom % 2, address, ($urandom % 10 == 0) ? $urandom : 32'd2);
      else apb($urandom % 2, address, $urandom);
    end
    $display("lockstep: seed %0d, %0d clk cycles, %0d image beats (%0d unknown), %0d APB accesses (%0d trace reads), %0d core and %0d APB resets, %0d captures, %0d passes, %0d readouts, %0d mismatches",
             seed, cycles, beats, unknown_beats, apb_done, trace_reads, core_resets, apb_resets, captures, passes, readouts, mismatches);
    if (mismatches != 0) $error("lockstep: outputs differ");
    $finish;
  end
endmodule
