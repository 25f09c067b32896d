`timescale 1ns / 1ps

module greenstone_tfm_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] UNPAIRED = 12'h008;
  localparam logic [11:0] DISCARDED = 12'h00C;
  localparam logic [11:0] OVERRUN = 12'h010;
  localparam logic [11:0] FRAME_COUNT = 12'h014;
  localparam logic [11:0] PASS_CYCLES = 12'h018;
  localparam logic [11:0] LANES = 12'h01C;
  localparam logic [11:0] CONFIG = 12'h020;
  localparam logic [11:0] T0 = 12'h028;
  localparam logic [11:0] LAG = 12'h100;
  localparam logic [11:0] TRACE_SEL = 12'h140;
  localparam logic [11:0] TRACE_DATA = 12'h144;

  localparam int SCRIPT_WORDS = 4096;
  localparam int BEAT_WORDS = 48 * 256;
  localparam int EXPECT_WORDS = 16384;
  localparam int IMAGE_BEATS = 4 * 2048;

  localparam int NO_BLOCK = -1;
  localparam int CAPTURE_MARGIN = 60;
  localparam int SETTLE_PCLK = 80;
  localparam int APB_TIMEOUT = 4000;
  localparam int STATUS_AGE_PCLK = 64;
  localparam int PASS_TOLERANCE = 8;

  // clocks

  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd phase so that its edges walk across clk; a period of no simple
  // ratio to clk (20.011 ns) walks the phase through its whole range
  real pclk_ns;
  real pclk_stretch = 0.0;

  // A stretch set by move_phase lengthens the next low phase once. A longer phase is a legal
  // pclk for the register file, and it moves every later pclk edge against clk, which the
  // crossings must take like any other phase.
  initial begin
    real stretch;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) begin
      pclk_ns = 20.0;
    end
    #3.7;
    forever begin
      stretch = pclk_stretch;
      pclk_stretch = 0.0;
      #(pclk_ns / 2.0 + stretch) pclk = 1'b1;
      #(pclk_ns / 2.0) pclk = 1'b0;
    end
  end

  // design

  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic afe_valid = 1'b0;
  logic [191:0] afe_data = '0;
  logic fire_valid = 1'b0;
  logic fire_polarity = 1'b0;
  logic [3:0] fire_index = '0;
  logic img_valid;
  logic [63:0] img_data;
  logic img_last;
  logic img_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [34:0] scan_in = '0;
  logic [34:0] scan_out;

  greenstone_tfm dut (
    .clk(clk),
    .rst_n(rst_n),
    .afe_valid(afe_valid),
    .afe_data(afe_data),
    .fire_valid(fire_valid),
    .fire_polarity(fire_polarity),
    .fire_index(fire_index),
    .img_valid(img_valid),
    .img_data(img_data),
    .img_last(img_last),
    .img_ready(img_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test data

  logic [63:0] script [SCRIPT_WORDS];
  logic [191:0] beats [BEAT_WORDS];
  logic [31:0] expected_words [EXPECT_WORDS];
  logic [63:0] expected_image [IMAGE_BEATS];

  string test_name;
  string case_name;
  int errors = 0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %t: %s", $realtime, message);
    end
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    near_reset_summary();
    if (sram_faults::rule_errors > 0) begin
      errors++;
      $display("FAIL %t: %0d breaches of the A_BIST_EN rule at the SRAM pins", $realtime, sram_faults::rule_errors);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string message);
    errors++;
    $display("FAIL %t: %s", $realtime, message);
    finish_run();
  endtask

  task automatic load_case(string name);
    case_name = name;
    $readmemh($sformatf("tests/cases/%s/script.hex", name), script);
    $readmemh($sformatf("tests/cases/%s/beats.hex", name), beats);
    $readmemh($sformatf("tests/cases/%s/words.hex", name), expected_words);
    $readmemh($sformatf("tests/cases/%s/image.hex", name), expected_image);
  endtask

  // cycle counters

  longint clk_cycle = 0;
  longint pclk_cycle = 0;

  always @(negedge clk) clk_cycle <= clk_cycle + 1;
  always @(negedge pclk) pclk_cycle <= pclk_cycle + 1;

  // A process woken by a pclk rise still reads the count before that rise, so the rise is
  // pclk_rises + 1 there, and a rise in the same time step as a fall of rst_n counts after it.
  longint pclk_rises = 0;
  longint fall_rises = 0;
  realtime fall_at = 0.0;
  longint release_rises = 0;

  always @(posedge pclk) pclk_rises <= pclk_rises + 1;

  // The fall and the release are stamped where rst_n is driven, not by a process on its edges,
  // because an access can be judged in the same time step, ahead of such a process.
  task automatic drive_rst_n(logic value);
    rst_n = value;
    if (value) begin
      release_rises = pclk_rises;
    end else begin
      fall_rises = pclk_rises;
      fall_at = $realtime;
    end
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // sample bus and markers

  longint next_beat = 10;
  longint last_beat = 7;
  longint early_at = -1;
  int gap_pending = 0;
  int early_pending = 0;
  bit early_armed = 1'b0;
  int feed_block = NO_BLOCK;
  int feed_index = 256;
  longint capture_done_cycle = 0;
  int beats_given = 0;

  bit fire_request = 1'b0;
  bit fire_request_polarity;
  logic [3:0] fire_request_index;
  int fire_request_phase;
  int fire_request_block;
  longint fire_request_at;
  longint fire_cycle = 0;

  // a burst drives a marker in every cycle from burst_from to burst_to (-1 until stopped)
  bit burst_on = 1'b0;
  bit burst_polarity;
  longint burst_from;
  longint burst_to;
  int burst_count = 0;
  int pass_measured = 0;

  function automatic logic [191:0] noise_beat();
    logic [191:0] value;
    for (int e = 0; e < 16; e++) begin
      value[12*e +: 12] = 12'(random_range(-60, 60));
    end
    return value;
  endfunction

  always @(negedge clk) begin
    bit beat_now;
    bit extra_now;
    bit fire_now;
    bit burst_now;
    beat_now = clk_cycle == next_beat;
    extra_now = clk_cycle == early_at;
    burst_now = burst_on && clk_cycle >= burst_from && (burst_to < 0 || clk_cycle <= burst_to);
    fire_now = 1'b0;
    if (fire_request) begin
      if (fire_request_phase == 3) begin
        fire_now = 1'b1;
      end else if (fire_request_phase == 0) begin
        fire_now = beat_now;
      end else if (fire_request_phase >= 4) begin
        fire_now = clk_cycle == fire_request_at;
        if (clk_cycle > fire_request_at) begin
          fatal($sformatf("marker requested for cycle %0d at cycle %0d", fire_request_at, clk_cycle));
        end
      end else begin
        fire_now = !beat_now && clk_cycle == last_beat + fire_request_phase;
      end
    end
    if (fire_now && burst_now) begin
      fatal("a marker was requested during a burst");
    end

    afe_valid <= beat_now || extra_now;
    afe_data <= noise_beat();
    if (beat_now && !fire_now && feed_block != NO_BLOCK && feed_index < 256) begin
      afe_data <= beats[feed_block * 256 + feed_index];
      feed_index = feed_index + 1;
      beats_given = beats_given + 1;
      if (feed_index == 256) begin
        capture_done_cycle = clk_cycle;
      end
    end

    fire_valid <= fire_now;
    if (fire_now) begin
      fire_polarity <= fire_request_polarity;
      fire_index <= fire_request_index;
      feed_block = fire_request_block;
      feed_index = fire_request_block == NO_BLOCK ? 256 : 0;
      beats_given = 0;
      fire_cycle = clk_cycle;
      fire_request = 1'b0;
    end else if (burst_now) begin
      fire_valid <= 1'b1;
      fire_polarity <= burst_polarity;
      fire_index <= 4'(random32());
      burst_count = burst_count + 1;
    end else begin
      fire_polarity <= 1'(random32());
      fire_index <= 4'(random32());
    end

    if (beat_now) begin
      last_beat = clk_cycle;
      next_beat = clk_cycle + 3 + gap_pending;
      gap_pending = 0;
      if (early_armed) begin
        early_at = clk_cycle + early_pending;
        early_armed = 1'b0;
      end
    end
  end

  // phase 4 fires offset cycles after the open capture's beat 255, phase 5 that many
  // cycles plus the measured pass after the last capture's beat 255
  task automatic fire(bit polarity, logic [3:0] index, int block, int phase, int offset = 0);
    if (phase == 4) begin
      wait_beats(256);
      fire_request_at = capture_done_cycle + offset;
    end else if (phase == 5) begin
      if (pass_measured <= 0) begin
        fatal("the pulser has no measured pass");
      end
      fire_request_at = capture_done_cycle + offset + pass_measured;
    end
    fire_request_polarity = polarity;
    fire_request_index = index;
    fire_request_block = block;
    fire_request_phase = phase;
    fire_request = 1'b1;
    while (fire_request) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_beats(int count);
    longint limit;
    limit = clk_cycle + 3 * count + 200;
    while (feed_block == NO_BLOCK || feed_index < count) begin
      if (clk_cycle > limit) begin
        fatal($sformatf("capture feed stopped at beat %0d waiting for %0d", feed_index, count));
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_capture();
    wait_beats(256);
    while (clk_cycle < capture_done_cycle + CAPTURE_MARGIN) begin
      @(negedge clk);
    end
  endtask

  // image stream

  int ready_mode = 0;
  bit image_armed = 1'b0;
  bit image_free = 1'b0;
  int image_number = 0;
  int image_beat = 0;
  int image_errors = 0;
  bit monitor_on = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data;
  logic hold_last;
  int stall_left = 0;
  int reset_edges = 0;
  longint last_move_cycle = 0;

  always @(negedge clk) begin
    case (ready_mode)
      1: img_ready <= 1'(random32());
      2: begin
        if (stall_left > 0) begin
          img_ready <= 1'b0;
          stall_left = stall_left - 1;
        end else begin
          img_ready <= random_range(0, 3) != 0;
        end
      end
      // a sink that waits for img_valid before it raises img_ready
      3: img_ready <= img_valid === 1'b1 && random_range(0, 2) != 0;
      // a sink that holds the image's last beat
      4: img_ready <= !(img_valid === 1'b1 && img_last === 1'b1);
      5: img_ready <= 1'b0;
      default: img_ready <= 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      hold_pending <= 1'b0;
      // valid must be low from the first edge of the reset on
      if (monitor_on && reset_edges >= 1 && img_valid !== 1'b0) begin
        fail($sformatf("img_valid is %b during the core reset", img_valid));
      end
    end else if (monitor_on) begin
      reset_edges <= 0;
      if (img_valid !== 1'b0 && img_valid !== 1'b1) begin
        fail($sformatf("img_valid is %b after reset", img_valid));
      end
      if (img_ready !== 1'b0 && img_ready !== 1'b1) begin
        fail("img_ready undriven");
      end
      if (hold_pending && (img_valid !== 1'b1 || img_data !== hold_data || img_last !== hold_last)) begin
        fail($sformatf("image beat %0d changed before it moved: valid %b data %h last %b, held %h last %b",
                       image_beat, img_valid, img_data, img_last, hold_data, hold_last));
      end
      hold_pending <= img_valid === 1'b1 && img_ready === 1'b0;
      hold_data <= img_data;
      hold_last <= img_last;
      if (img_valid === 1'b1 && img_ready === 1'b1) begin
        if (image_free) begin
          image_beat <= image_beat + 1;
        end else if (!image_armed) begin
          fail($sformatf("image beat %h with no image expected", img_data));
        end else begin
          if (img_data !== expected_image[image_number * 2048 + image_beat]) begin
            image_errors++;
            fail($sformatf("image %0d beat %0d (column %0d, rows %0d and %0d): img_data %h, expected %h",
                           image_number, image_beat, image_beat / 32, 2 * (image_beat % 32),
                           2 * (image_beat % 32) + 1, img_data,
                           expected_image[image_number * 2048 + image_beat]));
          end
          if (img_last !== (image_beat == 2047)) begin
            fail($sformatf("image %0d beat %0d: img_last %b", image_number, image_beat, img_last));
          end
          if (ready_mode == 2 && (image_beat % 32 == 31 || image_beat % 32 == 30)) begin
            stall_left = random_range(1, 5);
          end
          if (image_beat == 2047) begin
            image_armed <= 1'b0;
            last_move_cycle <= clk_cycle;
          end
          image_beat <= image_beat + 1;
        end
      end
    end
  end

  task automatic arm_image(int number);
    if (image_armed) begin
      fail($sformatf("image %0d armed while image %0d is at beat %0d", number, image_number, image_beat));
    end
    image_number = number;
    image_beat = 0;
    image_armed = 1'b1;
  endtask

  task automatic wait_image();
    longint limit;
    limit = clk_cycle + 120000;
    while (image_armed) begin
      if (clk_cycle > limit) begin
        fatal($sformatf("image %0d stopped at beat %0d", image_number, image_beat));
      end
      @(negedge clk);
    end
    $display("image %0d received, %0d beats", image_number, image_beat);
    // the next frame copies its configuration after the readout
    wait_clk(200);
  endtask

  // apb master

  bit apb_error;
  logic [31:0] apb_data;
  bit apb_aborted;
  int apb_waits;
  bit apb_done;
  realtime apb_done_at;
  longint apb_done_rise;

  // A trace read waits as long as captures and passes run, which markers can keep up without
  // end, so its limit counts from the last marker.
  bit marker_since = 1'b0;

  // a memory test holds a trace read for up to its whole length, which the mbist run allows for
  int trace_quiet_limit = APB_TIMEOUT;

  always @(posedge clk) begin
    if (fire_valid) begin
      marker_since <= 1'b1;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            bit now = 1'b0);
    int waits;
    int quiet;
    apb_aborted = 1'b0;
    apb_done = 1'b0;
    if (!now) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(random32());
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(random32());
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    quiet = 0;
    marker_since = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        // a host in reset drops its transfer
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if (waits == 0) begin
          fail($sformatf("apb access to %h completed without a wait state", address));
        end
        apb_data = apb_prdata;
        apb_error = apb_pslverr;
        apb_done = 1'b1;
        apb_done_at = $realtime;
        apb_done_rise = pclk_rises + 1;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
          fail($sformatf("apb_pslverr is %b on access to %h", apb_pslverr, address));
        end
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b on access to %h", apb_pready, address));
      end
      waits++;
      quiet++;
      if (!write && address == TRACE_DATA && marker_since) begin
        quiet = 0;
        marker_since = 1'b0;
      end
      if (quiet > (!write && address == TRACE_DATA ? trace_quiet_limit : APB_TIMEOUT)) begin
        fatal($sformatf("apb access to %h got no apb_pready in %0d pclk cycles", address, waits));
      end
    end
    apb_waits = waits;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    apb_access(1'b1, address, data, 4'hF);
    if (!apb_aborted && apb_error != expect_error) begin
      fail($sformatf("write %h to %h: apb_pslverr %b, expected %b", data, address, apb_error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_access(1'b0, address, 32'h0, 4'h0);
    data = apb_data;
    if (!apb_aborted && apb_error != expect_error) begin
      fail($sformatf("read of %h: apb_pslverr %b, expected %b", address, apb_error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address, what, data, value, mask));
    end
  endtask

  task automatic settle();
    wait_pclk(SETTLE_PCLK);
  endtask

  // trace reads and the residual fundamental

  real residual = 0.0;
  real residual_slot [4];
  int cosine [8] = '{256, 181, 0, -181, -256, -181, 0, 181};
  int sine [8] = '{0, 181, 256, 181, 0, -181, -256, -181};

  // either outcome is allowed while a reset cuts the access
  bit trace_select_refused;
  longint trace_select_rise;
  realtime trace_select_at;

  task automatic trace_read_any(int element, int word);
    apb_access(1'b1, TRACE_SEL, 32'((element << 8) | word), 4'hF);
    trace_select_refused = apb_aborted || apb_error;
    trace_select_rise = apb_done_rise;
    trace_select_at = apb_done_at;
    if (!apb_aborted) begin
      apb_access(1'b0, TRACE_DATA, 32'h0, 4'h0);
    end
  endtask

  task automatic trace_read(int element, int word, output logic [31:0] data);
    apb_write(TRACE_SEL, 32'((element << 8) | word));
    apb_read(TRACE_DATA, data);
  endtask

  task automatic trace_check(int element, int first, int count, int offset, bit measure);
    logic [31:0] data;
    longint in_phase;
    longint quadrature;
    int mismatches;
    in_phase = 0;
    quadrature = 0;
    mismatches = 0;
    for (int n = first; n < first + count; n++) begin
      trace_read(element, n, data);
      if (data !== expected_words[offset + n - first]) begin
        mismatches++;
        fail($sformatf("bank %0d word %0d: TRACE_DATA %h, expected %h", element, n, data,
                       expected_words[offset + n - first]));
      end
      in_phase += longint'($signed(data[15:0])) * cosine[n % 8];
      quadrature += longint'($signed(data[15:0])) * sine[n % 8];
    end
    if (measure) begin
      residual += real'(in_phase) * real'(in_phase) + real'(quadrature) * real'(quadrature);
    end
    $display("bank %0d words %0d to %0d read, %0d mismatches", element, first, first + count - 1, mismatches);
  endtask

  // status polling

  task automatic wait_idle();
    logic [31:0] data;
    longint limit;
    limit = clk_cycle + 200000;
    // the status copy can be 64 pclk cycles old
    settle();
    forever begin
      apb_read(STATUS, data);
      if (data[11:8] === 4'h0) begin
        break;
      end
      if (clk_cycle > limit) begin
        fatal($sformatf("block still busy, STATUS %h", data));
      end
      wait_pclk(16);
    end
  endtask

  // marker bursts

  localparam int READS_KEPT = 1024;

  int burst_mode;
  bit burst_reading = 1'b0;
  int clear_from = -1;
  int clear_to = -1;
  int reads = 0;
  longint read_start [READS_KEPT];
  longint read_end [READS_KEPT];
  logic [15:0] read_value [READS_KEPT];

  // burst markers sampled at or before the clk edge at which clk_cycle reads edge_cycle
  function automatic int burst_markers(longint edge_cycle);
    longint count;
    count = edge_cycle - burst_from;
    if (count < 0) begin
      count = 0;
    end
    if (count > burst_count) begin
      count = burst_count;
    end
    return int'(count);
  endfunction

  task automatic burst_begin(int mode, bit polarity, bit after_beat, int offset, int length);
    if (burst_on) begin
      fatal("a burst started during a burst");
    end
    burst_mode = mode;
    burst_polarity = polarity;
    burst_count = 0;
    clear_from = -1;
    clear_to = -1;
    reads = 0;
    if (after_beat) begin
      wait_beats(256);
      burst_from = capture_done_cycle + offset;
    end else begin
      burst_from = clk_cycle + 2;
    end
    burst_to = length == 0 ? -1 : burst_from + length - 1;
    burst_on = 1'b1;
    if (mode == 1) begin
      burst_reading = 1'b1;
      fork
        begin
          logic [31:0] value;
          longint started;
          while (clk_cycle <= burst_to) begin
            started = clk_cycle;
            apb_read(OVERRUN, value);
            if (reads < READS_KEPT) begin
              read_start[reads] = started;
              read_end[reads] = clk_cycle;
              read_value[reads] = value[15:0];
              reads++;
            end
            wait_pclk(random_range(0, 30));
          end
          burst_reading = 1'b0;
        end
      join_none
    end
  endtask

  // counts that the burst left, checked by mode, then cleared
  task automatic burst_end(int mode, int low, int high);
    logic [31:0] unpaired;
    logic [31:0] discarded;
    logic [31:0] overrun;
    logic [31:0] status;
    int total;
    int refused;
    int age;
    if (!burst_on || mode != burst_mode) begin
      fatal($sformatf("burst of mode %0d stopped while none of that mode runs", mode));
    end
    if (burst_to < 0) begin
      burst_to = clk_cycle;
    end
    while (clk_cycle <= burst_to + 2 || burst_reading) begin
      @(negedge clk);
    end
    burst_on = 1'b0;
    total = burst_count;
    wait_clk(20);
    settle();
    apb_read(UNPAIRED, unpaired);
    apb_read(DISCARDED, discarded);
    apb_read(OVERRUN, overrun);
    apb_read(STATUS, status);
    $display("burst of mode %0d: %0d markers, UNPAIRED %0d, OVERRUN %0d", mode, total, unpaired[15:0],
             overrun[15:0]);
    if (discarded[15:0] != 0 || status[9:8] != 2'b00) begin
      fail($sformatf("a burst of the other polarity opened a pair: DISCARDED %0d, STATUS %h", discarded[15:0], status));
    end
    case (mode)
      // refused while the core copies the configuration, ignored before it sees FRAME_EN
      2: begin
        $display("markers across the frame start: OVERRUN %0d, expected %0d to %0d", overrun[15:0], low, high);
        if (int'(unpaired[15:0]) + int'(overrun[15:0]) > total || overrun[15:0] < low || overrun[15:0] > high
            || unpaired[15:0] == 0) begin
          fail($sformatf("markers across the frame start: OVERRUN %0d, expected %0d to %0d", overrun[15:0], low, high));
        end
      end
      // counted again from the cycle of the clear on
      3: begin
        $display("clear during a burst: UNPAIRED %0d, %0d markers after the clear began and %0d after it ended",
                 unpaired[15:0], total - clear_from, total - clear_to);
        if (clear_to < 0 || overrun[15:0] != 0 || status[0] !== 1'b1 || unpaired[15:0] == 0
            || int'(unpaired[15:0]) > total - clear_from || int'(unpaired[15:0]) < total - clear_to) begin
          fail($sformatf("clear during a burst: UNPAIRED %0d, %0d markers after the clear began and %0d after it ended, STATUS %h",
                         unpaired[15:0], total - clear_from, total - clear_to, status));
        end
      end
      default: begin
        if (int'(unpaired[15:0]) + int'(overrun[15:0]) != total || unpaired[15:0] == 0) begin
          fail($sformatf("burst of %0d markers: UNPAIRED %0d and OVERRUN %0d", total, unpaired[15:0], overrun[15:0]));
        end
        if (mode == 1 && (overrun[15:0] < low || overrun[15:0] > high)) begin
          fail($sformatf("pass probe: OVERRUN %0d outside %0d to %0d", overrun[15:0], low, high));
        end
        // refused until the last image beat moves, then while the copy runs
        if (mode == 4) begin
          refused = burst_markers(last_move_cycle);
          $display("markers across the readout's end: %0d before the last beat moved", refused);
          if (overrun[15:0] < refused || overrun[15:0] > refused + high) begin
            fail($sformatf("markers across the readout's end: OVERRUN %0d, %0d before the last beat moved",
                           overrun[15:0], refused));
          end
        end
      end
    endcase

    // every OVERRUN read during the pass lies between the count STATUS_AGE_PCLK cycles before
    // the access and the count at its end
    if (mode == 1) begin
      pass_measured = int'(overrun[15:0]);
      age = int'($ceil(real'(STATUS_AGE_PCLK) * pclk_ns / period_ns)) + 4;
      for (int i = 0; i < reads; i++) begin
        int lower;
        int upper;
        lower = burst_markers(read_start[i] - age);
        upper = burst_markers(read_end[i]);
        lower = lower > pass_measured ? pass_measured : lower;
        upper = upper > pass_measured ? pass_measured : upper;
        if (read_value[i] < lower || read_value[i] > upper) begin
          fail($sformatf("OVERRUN read %0d during the pass returned %0d, expected %0d to %0d", i, read_value[i],
                         lower, upper));
        end
      end
      if (reads < 20) begin
        fail($sformatf("only %0d OVERRUN reads during the pass", reads));
      end
      $display("pass probe: %0d markers refused after the second capture closed, %0d reads during it", pass_measured,
               reads);
    end
    apb_write(STATUS, 32'h5);
  endtask

  task automatic wait_held();
    longint limit;
    limit = clk_cycle + 120000;
    while (!(image_armed && img_valid === 1'b1 && img_last === 1'b1)) begin
      if (clk_cycle > limit) begin
        fatal("the image's last beat did not arrive");
      end
      @(negedge clk);
    end
    wait_clk(100);
    if (!(image_armed && img_valid === 1'b1 && img_last === 1'b1)) begin
      fail("the held last beat moved");
    end
  endtask

  // script interpreter

  int lanes = 4;
  logic [31:0] masks [10] = '{32'hFFFF_FFFF, 32'hFF, 32'hFFFF, 32'h00FF_00FF, 32'h3, 32'h1, 32'h101F, 32'h7,
                              32'h1F1F, 32'hFFF};

  task automatic run_script(int start);
    int pc;
    logic [7:0] code;
    logic [11:0] aux;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    pc = start;
    forever begin
      {code, aux, address, data} = script[pc];
      pc++;
      case (code)
        8'h00, 8'h11: break;
        8'h01: begin
          if (burst_on && address == STATUS) begin
            clear_from = burst_count;
            apb_write(address, data);
            clear_to = burst_count;
          end else begin
            apb_write(address, data);
          end
        end
        8'h02: apb_expect(address, data, masks[aux], "");
        8'h03: apb_write(address, data, 1'b1);
        8'h04: begin
          apb_read(address, value, 1'b1);
          if (value !== 32'h0) begin
            fail($sformatf("unmapped read of %h returned %h", address, value));
          end
        end
        8'h05: fire(aux[4], aux[3:0], data == 32'hFFFF_FFFF ? NO_BLOCK : int'(data), int'(aux[11:8]), int'(address));
        8'h06: wait_beats(int'(data));
        8'h07: wait_capture();
        8'h08: wait_idle();
        8'h09: wait_clk(int'(data));
        8'h0A: arm_image(int'(data));
        8'h0B: wait_image();
        8'h0C: trace_check(int'(aux[3:0]), int'(address), int'(data[15:0]), int'(data[31:16]), aux[4]);
        8'h0D: begin
          residual_slot[data] = residual;
          $display("residual fundamental, slot %0d: %e", data, residual);
          residual = 0.0;
        end
        8'h0E: begin
          if (!(residual_slot[data] < residual_slot[aux])) begin
            fail($sformatf("residual fundamental did not fall: %e then %e", residual_slot[aux],
                           residual_slot[data]));
          end
        end
        8'h0F: begin
          apb_read(LAG + 12'(4 * aux), value);
          if ($signed(value[7:0]) > $signed(data[7:0]) + 1 || $signed(value[7:0]) < $signed(data[7:0]) - 1) begin
            fail($sformatf("element %0d: lag %0d sixteenths, true lag %0d, more than one step apart", aux,
                           $signed(value[7:0]), $signed(data[7:0])));
          end
        end
        8'h10: settle();
        8'h13: begin
          early_pending = int'(data);
          early_armed = 1'b1;
        end
        8'h14: gap_pending = int'(data);
        8'h15: ready_mode = int'(data);
        8'h16: begin
          apb_access(1'b1, address, data, aux[3:0]);
          if (apb_error) begin
            fail($sformatf("strobed write to %h: apb_pslverr", address));
          end
        end
        8'h17: burst_begin(int'(aux[3:0]), aux[4], aux[5], int'(address), int'(data));
        8'h18: burst_end(int'(aux[3:0]), int'(data[15:0]), int'(data[31:16]));
        8'h19: wait_held();
        default: fatal($sformatf("script %s: unknown operation %h at %0d", case_name, code, pc - 1));
      endcase
    end
  endtask

  function automatic int find_section(int number);
    for (int pc = 0; pc < SCRIPT_WORDS; pc++) begin
      if (script[pc][63:56] == 8'h11 && script[pc][31:0] == 32'(number)) begin
        return pc + 1;
      end
      if (script[pc][63:56] == 8'h00) begin
        break;
      end
    end
    return -1;
  endfunction

  task automatic run_section(int number);
    int start;
    $display("%t: section %0d of %s", $realtime, number, case_name);
    start = find_section(number);
    if (start < 0) begin
      fatal($sformatf("script %s has no section %0d", case_name, number));
    end
    run_script(start);
  endtask

  // resets

  task automatic abort_image();
    image_armed = 1'b0;
  endtask

  // what bank 0 and the accumulator of partition 0 did at the clk edge before the last reset's fall
  int fall_bank_access;
  int fall_accumulator_access;

  // holds rst_n low for the specified minimum, 12 clk and 4 pclk rising edges
  task automatic core_reset();
    longint clk_start;
    longint pclk_start;
    @(negedge clk);
    $display("%t: rst_n falls", $realtime);
    fall_bank_access = sram_faults::latest_access[0];
    fall_accumulator_access = sram_faults::latest_access[16];
    drive_rst_n(1'b0);
    abort_image();
    feed_block = NO_BLOCK;
    clk_start = clk_cycle;
    pclk_start = pclk_cycle;
    @(negedge clk);
    while (clk_cycle - clk_start < 12 || pclk_cycle - pclk_start < 5) begin
      @(negedge clk);
    end
    drive_rst_n(1'b1);
  endtask

  // An access that completes up to this pclk rise after rst_n falls may have either outcome. The
  // register file sees the core reset at the second rise after the fall, or at the third where
  // the fall comes close to a rise, and an access that it ends there completes one rise later.
  // The release reaches it through the same stages.
  localparam int RESET_WINDOW_RISES = 4;

  // accesses by kind: completed before the fall; in the window as if the core ran, in reset or
  // alike; later in the reset; after the register file could see the release
  int near_reset [string][6];

  // An access is judged by the pclk rise at which it completed, counted from the last fall of
  // rst_n. One that completes at the fall's own instant has its outcome from the rise before.
  task automatic judge_near_reset(string access, longint done_rise, realtime done_at, bit as_running, bit as_reset,
                                  string outcome, string where);
    longint rise;
    rise = done_at <= fall_at ? 0 : done_rise - fall_rises;
    if (rise <= 0) begin
      near_reset[access][0]++;
      if (!as_running) begin
        fail($sformatf("%s completed before rst_n fell with %s, not as with the core running (%s)", access, outcome,
                       where));
      end
    end else if (rise <= RESET_WINDOW_RISES) begin
      if (as_running && as_reset) begin
        near_reset[access][3]++;
      end else if (as_running) begin
        near_reset[access][1]++;
      end else if (as_reset) begin
        near_reset[access][2]++;
      end else begin
        fail($sformatf("%s completed at pclk rise %0d after rst_n fell with %s, neither as with the core running nor in reset (%s)",
                       access, rise, outcome, where));
      end
    end else if (rst_n !== 1'b1 || done_rise - release_rises < RESET_WINDOW_RISES) begin
      near_reset[access][4]++;
      if (!as_reset) begin
        fail($sformatf("%s completed at pclk rise %0d after rst_n fell, past rise %0d, with %s, not as in core reset (%s)",
                       access, rise, RESET_WINDOW_RISES, outcome, where));
      end
    end else begin
      near_reset[access][5]++;
      if (!as_running && !as_reset) begin
        fail($sformatf("%s completed after the core reset's release with %s, neither as with the core running nor in reset (%s)",
                       access, outcome, where));
      end
    end
  endtask

  task automatic command_near_reset(string access, logic [11:0] address, logic [31:0] data, string where);
    apb_access(1'b1, address, data, 4'hF);
    judge_near_reset(access, apb_done_rise, apb_done_at, !apb_error, apb_error, $sformatf("apb_pslverr %b", apb_error),
                     where);
  endtask

  task automatic near_reset_summary();
    foreach (near_reset[access]) begin
      $display("%s against a fall of rst_n: %0d completed before it, %0d up to pclk rise %0d after it (%0d as if the core ran, %0d in reset, %0d alike), %0d later in the reset, %0d after the release",
               access, near_reset[access][0], near_reset[access][1] + near_reset[access][2] + near_reset[access][3],
               RESET_WINDOW_RISES, near_reset[access][1], near_reset[access][2], near_reset[access][3],
               near_reset[access][4], near_reset[access][5]);
    end
  endtask

  task automatic apb_reset();
    longint clk_start;
    longint pclk_start;
    @(negedge pclk);
    $display("%t: presetn falls", $realtime);
    presetn = 1'b0;
    clk_start = clk_cycle;
    pclk_start = pclk_cycle;
    @(negedge pclk);
    while (pclk_cycle - pclk_start < 4 || clk_cycle - clk_start < 13) begin
      @(negedge pclk);
    end
    presetn = 1'b1;
  endtask

  // both resets, as at power-on
  task automatic power_on();
    monitor_on = 1'b0;
    fork
      core_reset();
      apb_reset();
    join
    monitor_on = 1'b1;
    wait_clk(20);
    settle();
  endtask

  always @(posedge pclk) begin
    if (!presetn && monitor_on && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready is %b while presetn is low", apb_pready));
    end
  end

  // runs

  task automatic workload();
    logic [31:0] value;
    load_case("workload");
    apb_read(LANES, value);
    lanes = int'(value[2:0]);
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("LANES reads %0d", value));
      lanes = 2;
    end
    run_script(0);
    apb_read(PASS_CYCLES, value);
    if (pass_measured <= 0) begin
      fail("the workload measured no pass");
    end
    // the counter stops at the last accumulator write, a few cycles before the block takes a marker
    $display("PASS_CYCLES reads %0d, the pass measured %0d", value[15:0], pass_measured);
    if (pass_measured - int'(value[15:0]) < 0 || pass_measured - int'(value[15:0]) > PASS_TOLERANCE) begin
      fail($sformatf("PASS_CYCLES reads %0d, the measured pass is %0d cycles", value[15:0], pass_measured));
    end
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE pass_cycles %0d", pass_measured);
  endtask

  task automatic registers();
    load_case("registers");
    run_section(0);
    run_section(1);
  endtask

  // checks after a core reset alone, with FRAME_EN left at 1
  task automatic core_reset_outcome();
    wait_clk(200);
    settle();
    apb_expect(STATUS, 32'h1000, 32'h1F1F, " after the core reset");
    apb_expect(UNPAIRED, 0, 32'hFFFF);
    apb_expect(DISCARDED, 0, 32'hFFFF);
    apb_expect(OVERRUN, 0, 32'hFFFF);
    apb_expect(FRAME_COUNT, 0, 32'hFFFF);
    run_section(2);
    run_section(3);
  endtask

  logic [11:0] status_addresses [6] = '{STATUS, UNPAIRED, DISCARDED, OVERRUN, FRAME_COUNT, PASS_CYCLES};

  // status reads and command writes while the core is held in reset
  task automatic access_in_core_reset();
    logic [31:0] value;
    logic [31:0] lanes_value;
    apb_read(LANES, lanes_value);
    @(negedge clk);
    drive_rst_n(1'b0);
    abort_image();
    wait_pclk(8);
    apb_expect(LANES, lanes_value, 32'h7, " in core reset");
    apb_write(T0, 32'h0000_0777);
    apb_expect(T0, 32'h0777, 32'hFFFF, " written in core reset");
    command_near_reset("CTRL write", CTRL, 32'h0, "in core reset");
    command_near_reset("STATUS write", STATUS, 32'h1F, "in core reset");
    command_near_reset("TRACE_SEL write", TRACE_SEL, 32'h0203, "in core reset");
    apb_expect(CTRL, 32'h1, 32'h1, " after a command write in core reset");
    foreach (status_addresses[i]) begin
      apb_expect(status_addresses[i], 32'h0, 32'hFFFF_FFFF, " in core reset");
    end
    for (int e = 0; e < 16; e++) begin
      apb_expect(LAG + 12'(4 * e), 32'h0, 32'hFF, " in core reset");
    end
    apb_read(TRACE_DATA, value);
    if (value !== 32'h0) begin
      fail($sformatf("TRACE_DATA reads %h in core reset", value));
    end
    @(negedge clk);
    drive_rst_n(1'b1);
    run_section(0);
  endtask

  task automatic resets_core();
    logic [31:0] value;
    bit rejected;
    load_case("resets");
    run_section(0);

    // in a first capture, a pass and a readout
    run_section(6);
    core_reset();
    core_reset_outcome();
    run_section(4);
    wait_clk(500);
    core_reset();
    core_reset_outcome();
    run_section(5);
    while (image_beat < 700) begin
      @(negedge clk);
    end
    core_reset();
    core_reset_outcome();
    run_section(1);
    run_section(7);

    access_in_core_reset();

    // a trace read waiting on a pass
    run_section(4);
    wait_clk(200);
    fork
      trace_read_any(5, 17);
      begin
        wait_pclk(12);
        core_reset();
      end
    join
    core_reset_outcome();

    // an access and a marker in the first cycle after the release
    core_reset();
    apb_write(T0, 32'h0000_0555);
    apb_expect(T0, 32'h0555, 32'hFFFF, " written in the first cycle after the core reset");
    core_reset();
    apb_expect(FRAME_COUNT, 32'h0, 32'hFFFF, " in the first cycle after the core reset");
    core_reset();
    apb_access(1'b1, CTRL, 32'h0, 4'hF);
    rejected = apb_error;
    apb_expect(CTRL, rejected ? 32'h1 : 32'h0, 32'h1, rejected ? " after a rejected write" : " after a write");
    apb_write(CTRL, 32'h1);
    run_section(12);
    run_section(3);
    core_reset();
    fire(1'b0, 4'd15, NO_BLOCK, 3);
    wait_clk(200);
    settle();
    apb_expect(UNPAIRED, 0, 32'hFFFF, " after a marker in the first cycle after the core reset");
    apb_expect(DISCARDED, 0, 32'hFFFF, " after a marker in the first cycle after the core reset");
    apb_read(OVERRUN, value);
    if (value[15:0] > 1) begin
      fail($sformatf("OVERRUN reads %0d after one marker", value[15:0]));
    end
    core_reset();
    core_reset_outcome();
    run_section(1);
  endtask

  // the reset's start walks across an access or a frame start, one cycle a step
  task automatic core_reset_sweeps();
    logic [31:0] value;
    logic [31:0] expected;
    bit rejected;
    int refused;
    string where;
    load_case("resets");
    run_section(0);
    run_section(1);

    refused = 0;
    for (int offset = 0; offset < 30; offset++) begin
      fork
        begin
          apb_access(1'b1, CTRL, 32'h0, 4'hF);
          rejected = apb_error;
          refused += rejected;
        end
        begin
          wait_clk(offset);
          core_reset();
        end
      join
      judge_near_reset("CTRL write", apb_done_rise, apb_done_at, !rejected, rejected,
                       $sformatf("apb_pslverr %b", rejected), $sformatf("the reset %0d cycles into the write", offset));
      wait_clk(40);
      apb_expect(CTRL, rejected ? 32'h1 : 32'h0, 32'h1,
                 $sformatf(" after a write %s with the reset %0d cycles in", rejected ? "rejected" : "accepted", offset));
      apb_write(CTRL, 32'h1);
      settle();
      apb_expect(STATUS, 32'h1000, 32'h1F1F, $sformatf(" after the reset %0d cycles into a write", offset));
    end
    $display("CTRL writes cut by the core reset: %0d refused, %0d taken", refused, 30 - refused);

    for (int offset = 0; offset < 40; offset++) begin
      fork
        trace_read_any(11, 9);
        begin
          wait_clk(offset);
          core_reset();
        end
      join
      expected = expected_words[32 + 9];
      where = $sformatf("the reset %0d cycles into a trace read of %h", offset, expected);
      judge_near_reset("TRACE_SEL write", trace_select_rise, trace_select_at, !trace_select_refused,
                       trace_select_refused, $sformatf("apb_pslverr %b", trace_select_refused), where);
      judge_near_reset("TRACE_DATA read", apb_done_rise, apb_done_at, apb_data === expected, apb_data === 32'h0,
                       $sformatf("data %h", apb_data), where);
      wait_clk(40);
      trace_read(11, 9, value);
      if (value !== expected) begin
        fail($sformatf("bank 11 word 9 reads %h after the reset %0d cycles into a trace read, expected %h",
                       value, offset, expected));
      end
    end

    refused = 0;
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          apb_access(1'b1, STATUS, 32'h1F, 4'hF);
          refused += apb_error;
        end
        begin
          wait_clk(offset);
          core_reset();
        end
      join
      judge_near_reset("STATUS write", apb_done_rise, apb_done_at, !apb_error, apb_error,
                       $sformatf("apb_pslverr %b", apb_error), $sformatf("the reset %0d cycles into a clear", offset));
      wait_clk(40);
      settle();
      apb_expect(STATUS, 32'h1000, 32'h1F1F, $sformatf(" after the reset %0d cycles into a clear", offset));
    end
    $display("STATUS writes cut by the core reset 0 to 23 cycles in: %0d with apb_pslverr", refused);

    apb_write(CTRL, 32'h0);
    wait_clk(200);
    for (int offset = 0; offset < 90; offset += 2) begin
      apb_write(CTRL, 32'h1);
      wait_clk(offset);
      core_reset();
      wait_clk(100);
      run_section(2);
      if (offset % 30 == 0) begin
        run_section(1);
      end
      apb_write(CTRL, 32'h0);
      wait_clk(200);
    end
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    run_section(1);
    run_section(7);

    clear_cut_sweep();
  endtask

  task automatic apb_reset_outcome(int frames);
    settle();
    apb_expect(CTRL, 32'h0, 32'h1, " after the register file reset");
    apb_expect(STATUS, 32'h0, 32'h1000, " after the register file reset");
    apb_expect(FRAME_COUNT, 32'(frames), 32'hFFFF, " after the register file reset");
    run_section(8);
  endtask

  task automatic resets_apb();
    logic [31:0] value;
    int frames;
    load_case("resets");
    run_section(0);
    frames = 0;

    // in a pass of index 15: the pass and its readout complete on the old configuration
    run_section(5);
    wait_clk(300);
    apb_reset();
    wait_image();
    frames++;
    apb_reset_outcome(frames);
    fire(1'b0, 4'd2, NO_BLOCK, 1);
    fire(1'b1, 4'd2, NO_BLOCK, 1);
    settle();
    apb_expect(UNPAIRED, 0, 32'hFFFF, " after markers with the frame disabled");
    apb_expect(OVERRUN, 0, 32'hFFFF, " after markers with the frame disabled");
    run_section(0);
    run_section(2);
    run_section(1);
    frames++;

    // in a second capture
    run_section(10);
    apb_reset();
    run_section(11);
    frames++;
    apb_reset_outcome(frames);

    // a trace read waiting on a pass, then an access in the first cycle after the release
    run_section(0);
    run_section(4);
    wait_clk(200);
    fork
      trace_read_any(5, 17);
      begin
        wait_pclk(8);
        apb_reset();
      end
    join
    apb_access(1'b1, T0, 32'h0000_1234, 4'hF, 1'b1);
    if (apb_error) begin
      fail("write in the first cycle after the register file reset: apb_pslverr");
    end
    apb_expect(T0, 32'h1234, 32'hFFFF, " written in the first cycle after the register file reset");
    run_section(12);
    wait_idle();
    apb_reset();
    apb_access(1'b0, CTRL, 32'h0, 4'h0, 1'b1);
    value = apb_data;
    if (apb_error || value[0] !== 1'b0) begin
      fail("CTRL reads FRAME_EN 1 in the first cycle after the register file reset");
    end
    apb_reset_outcome(frames);
    run_section(0);
    run_section(1);
    frames++;
    run_section(7);
  endtask

  localparam logic [11:0] LAG_INIT = 12'h0C0;
  localparam int COPY_STEPS = 32;
  // puts the copy's start near the middle of the steps at both grades
  localparam int COPY_WRITE_PCLK = 8;
  localparam int COPY_EACH_SIDE = 3;

  int landed;
  int waited;

  // a LAG_INIT write lands ahead of the copy and is loaded, or meets the copy, waits for its end
  // and is left for the next frame start
  task automatic copy_outcome(logic [7:0] lag_old, logic [7:0] lag_new, int write_waits, string where);
    logic [31:0] value;
    if (write_waits + 1 > 20) begin
      fail($sformatf("configuration write during a copy took %0d pclk cycles", write_waits + 1));
    end
    settle();
    apb_read(LAG, value);
    if (value[7:0] == lag_new && write_waits <= 1) begin
      landed++;
    end else if (value[7:0] == lag_old) begin
      waited += write_waits > 1;
    end else begin
      fail($sformatf("LAG[0] reads %0d after a LAG_INIT write %s (%0d waits), expected %0d or %0d",
                     $signed(value[7:0]), where, write_waits, $signed(lag_old), $signed(lag_new)));
    end
  endtask

  task automatic apb_reset_sweeps();
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] lag_old;
    logic [7:0] lag_new;
    int write_waits;
    bit copy_sweep;
    int option;
    copy_sweep = !$value$plusargs("copy_sweep=%d", option) || option != 0;
    load_case("resets");
    run_section(0);
    run_section(1);

    for (int offset = 0; offset < 14; offset++) begin
      fork
        apb_access(1'b1, CTRL, 32'h1, 4'hF);
        begin
          wait_pclk(offset);
          apb_reset();
        end
      join
      apb_access(1'b0, CTRL, 32'h0, 4'h0, 1'b1);
      if (apb_error || apb_data[0] !== 1'b0) begin
        fail($sformatf("CTRL reads %h in the first cycle after the register file reset %0d cycles into a write",
                       apb_data, offset));
      end
      settle();
      apb_expect(STATUS, 32'h0, 32'h1000, $sformatf(" after the register file reset %0d cycles into a write", offset));
      apb_write(CTRL, 32'h1);
      settle();
      apb_expect(STATUS, 32'h1000, 32'h1000, " after FRAME_EN was set again");
      apb_write(CTRL, 32'h0);
      wait_clk(100);
    end

    for (int offset = 0; offset < 16; offset++) begin
      fork
        trace_read_any(2, 3);
        begin
          wait_pclk(offset);
          apb_reset();
        end
      join
      trace_read(2, 3, value);
      expected = expected_words[3];
      if (value !== expected) begin
        fail($sformatf("bank 2 word 3 reads %h after the register file reset %0d cycles into a trace read, expected %h",
                       value, offset, expected));
      end
    end

    // a configuration write across a frame start lands before the copy, or waits for its end
    // and is left for the next frame start
    run_section(12);
    lag_old = 8'd9;
    for (int write = 0; write < 16; write++) begin
      lag_new = 8'(20 + write);
      apb_write(CTRL, 32'h0);
      wait_clk(100);
      apb_write(CTRL, 32'h1);
      wait_clk(write * 3);
      apb_write(LAG_INIT, 32'(lag_new));
      copy_outcome(lag_old, lag_new, apb_waits, $sformatf("%0d cycles after FRAME_EN was set", write * 3));
      lag_old = lag_new;
    end
    $display("LAG_INIT writes after FRAME_EN was set: %0d in the copy, %0d waited for it", landed, waited);

    for (int offset = 0; offset < 90; offset += 3) begin
      run_section(12);
      apb_write(CTRL, 32'h1);
      wait_clk(offset);
      apb_reset();
      settle();
      apb_expect(STATUS, 32'h0, 32'h1000, $sformatf(" after the register file reset %0d cycles into a frame start", offset));
    end

    // FRAME_EN falls at each point of a frame start: the block stops, and the next start copies again
    run_section(12);
    for (int offset = 0; offset < 64; offset += 4) begin
      apb_write(CTRL, 32'h1);
      wait_clk(offset);
      apb_write(CTRL, 32'h0);
      settle();
      apb_expect(STATUS, 32'h0, 32'h1F00, $sformatf(" after FRAME_EN fell %0d cycles into a frame start", offset));
    end
    run_section(0);
    run_section(2);
    run_section(1);
    run_section(7);

    // The copy after a core reset starts a fixed number of clk cycles after the release, which
    // the bench places, so the release is swept one clk cycle a step across a LAG_INIT write.
    // The writes after FRAME_EN was set are timed from the CTRL write in pclk and miss the
    // copy's start at short clk periods.
    if (copy_sweep) begin
      lag_old = 8'd9;
      for (int step = 0; step < COPY_STEPS; step++) begin
        lag_new = 8'(-20 - step);
        @(negedge clk);
        drive_rst_n(1'b0);
        wait_clk(12);
        wait_pclk(5);
        fork
          begin
            wait_pclk(COPY_WRITE_PCLK);
            apb_write(LAG_INIT, 32'(lag_new));
            write_waits = apb_waits;
          end
          begin
            @(negedge clk);
            wait_clk(step);
            drive_rst_n(1'b1);
          end
        join
        copy_outcome(lag_old, lag_new, write_waits, $sformatf("with the core reset released %0d cycles in", step));
        lag_old = lag_new;
      end
    end

    $display("LAG_INIT writes across a frame start: %0d in the copy, %0d waited for it", landed, waited);
    if (landed < COPY_EACH_SIDE || waited < COPY_EACH_SIDE) begin
      fail($sformatf("fewer than %0d LAG_INIT writes on each side of the copy", COPY_EACH_SIDE));
    end
  endtask

  bit traffic_stop;

  task automatic traffic_wait(int cycles, bit capture);
    for (int count = 0; count < cycles && !traffic_stop; count++) begin
      if (capture && (feed_block == NO_BLOCK || feed_index == 256)) begin
        break;
      end
      @(negedge clk);
    end
  endtask

  // mostly whole pairs, so that passes and readouts are under way when the resets come
  task automatic marker_traffic();
    logic [3:0] index;
    while (!traffic_stop) begin
      index = random_range(0, 3) == 0 ? 4'd15 : 4'(random32());
      if (random_range(0, 3) != 0) begin
        fire(1'b0, index, random_range(0, 3), random_range(0, 2));
        traffic_wait(1000, 1'b1);
        traffic_wait(CAPTURE_MARGIN, 1'b0);
        if (traffic_stop) begin
          break;
        end
        fire(1'b1, index, random_range(0, 3), random_range(0, 2));
        traffic_wait(1000, 1'b1);
      end else begin
        fire(1'(random32()), index, NO_BLOCK, random_range(0, 2));
      end
      traffic_wait(random_range(0, 6000), 1'b0);
    end
  endtask

  logic [11:0] traffic_addresses [12] = '{CTRL, STATUS, UNPAIRED, OVERRUN, CONFIG, 12'h024, T0, 12'h040,
                                          12'h0C4, LAG, TRACE_SEL, TRACE_DATA};

  task automatic apb_traffic();
    logic [31:0] value;
    logic [11:0] address;
    while (!traffic_stop) begin
      address = traffic_addresses[random_range(0, 11)];
      apb_access(1'(random32()), address, address == CTRL ? 32'h1 : random32(), 4'(random32()));
      wait_pclk(random_range(0, 20));
    end
  endtask

  task automatic resets_both();
    load_case("resets");
    for (int round = 0; round < 3; round++) begin
      int duration;
      duration = random_range(2000, 30000);
      run_section(0);
      image_free = 1'b1;
      ready_mode = 1;
      traffic_stop = 1'b0;
      fork
        marker_traffic();
        apb_traffic();
        begin
          wait_clk(duration);
          traffic_stop = 1'b1;
          fork
            begin
              wait_clk(random_range(0, 8));
              core_reset();
            end
            begin
              wait_pclk(random_range(0, 3));
              apb_reset();
            end
          join
        end
      join
      feed_block = NO_BLOCK;
      image_free = 1'b0;
      ready_mode = 0;
      $display("both resets after %0d cycles of traffic", duration);
      wait_clk(20);
      settle();
      run_section(9);
    end
    run_section(0);
    run_section(1);
  endtask

  // the resets run has five parts, each also a run of its own with +part=NAME
  task automatic resets(string part);
    string parts [5] = '{"core", "core_sweep", "apb", "apb_sweep", "both"};
    bit known;
    known = part == "";
    foreach (parts[i]) begin
      if (part == "" || part == parts[i]) begin
        known = 1'b1;
        $display("%t: resets part %s", $realtime, parts[i]);
        if (i > 0) begin
          power_on();
        end
        case (i)
          0: resets_core();
          1: core_reset_sweeps();
          2: resets_apb();
          3: apb_reset_sweeps();
          default: resets_both();
        endcase
      end
    end
    if (!known) begin
      fatal($sformatf("the resets run has no part %s", part));
    end
  endtask

  // STATUS clears against events of the bits that they clear

  localparam int CLEAR_ACCESS_LIMIT = 40;
  localparam int CLEAR_LEAD_PCLK = 10;
  localparam int CLEAR_LEAD_CLK = 24;
  localparam int SWEEP_FIRST = -8;
  localparam int SWEEP_LAST = 48;
  localparam int DENSE_LAST = 15;
  localparam int DENSE_REPEAT = 4;
  localparam int TRIALS_KEPT = 4096;
  localparam logic [4:0] SWEPT_BITS = 5'b10111;
  localparam int PHASE_SETS = 4;
  localparam int PHASES_MIN = 8;

  string sticky_names [5] = '{"UNPAIRED", "DISCARDED", "OVERRUN", "INCOMPLETE", "CADENCE"};
  logic [11:0] count_addresses [3] = '{UNPAIRED, DISCARDED, OVERRUN};

  int trials = 0;
  int trials_run = 0;
  int trials_failed = 0;
  int early_reads = 0;
  int stale_reads = 0;
  int clear_longest = 0;
  logic [4:0] sticky_known = '0;
  int events_before = 0;
  int events_after = 0;
  bit [16:0] phases_seen = '0;
  realtime clk_rise = 0.0;
  int trial_bit [TRIALS_KEPT];
  int trial_offset [TRIALS_KEPT];
  bit trial_kept [TRIALS_KEPT];
  bit trial_shown [TRIALS_KEPT];

  always @(posedge clk) clk_rise = $realtime;

  // the first cycle from the given one on in which no regular beat arrives
  function automatic longint off_beat(longint cycle);
    while ((cycle - next_beat) % 3 == 0) begin
      cycle++;
    end
    return cycle;
  endfunction

  task automatic marker_now(bit polarity);
    fire(polarity, 4'(random32()), NO_BLOCK, 3);
    wait_clk(3);
  endtask

  // events of UNPAIRED, DISCARDED and CADENCE; the block is left idle or in an open first capture
  task automatic sticky_events(bit open_capture);
    longint early;
    marker_now(1'b0);
    early = off_beat(fire_cycle + 5);
    early_at = early;
    while (clk_cycle <= early + 2) begin
      @(negedge clk);
    end
    marker_now(1'b1);
    marker_now(1'b1);
    if (open_capture) begin
      marker_now(1'b0);
    end
  endtask

  // one clear of STATUS, with one event of the swept bit planned at an offset in clk cycles
  // from the write's setup edge, or none
  task automatic clear_trial(int swept, int plan, bit with_event, logic [4:0] set_before);
    logic [4:0] mask;
    logic [4:0] fresh;
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    logic [31:0] status;
    logic [31:0] counts [3];
    logic [11:0] address;
    longint target;
    longint reference;
    longint done;
    int offset;
    int read_count;
    int read_delay;
    int access_cycles;
    int failures;
    bit kept;
    bit shown;
    bit stale;

    mask = random_range(0, 3) == 0 ? 5'(random32()) : 5'h1F;
    mask[swept] = 1'b1;
    fresh = '0;
    fresh[swept] = with_event;
    failures = 0;

    // the write starts at a pclk edge a whole number of clk cycles into the pattern of both clocks
    wait_pclk(random_range(16, 40));
    wait_clk(random_range(0, 11));
    @(negedge pclk);
    target = clk_cycle + CLEAR_LEAD_CLK + plan;
    if (with_event) begin
      if (swept == 4) begin
        early_at = off_beat(target);
      end else begin
        fire_request_at = target;
        fork
          fire(swept == 2 ? 1'(random32()) : 1'b1, 4'(random32()), NO_BLOCK, 6);
        join_none
      end
    end
    wait_pclk(CLEAR_LEAD_PCLK);
    reference = clk_cycle;
    phases_seen[int'(($realtime - clk_rise) * 2.0) % 17] = 1'b1;
    apb_access(1'b1, STATUS, 32'(mask), 4'hF, 1'b1);
    done = clk_cycle;
    access_cycles = apb_waits + 1;
    if (apb_error) begin
      failures++;
      fail($sformatf("status_clear: STATUS write of %h ended with apb_pslverr", mask));
    end
    if (access_cycles > clear_longest) begin
      clear_longest = access_cycles;
    end
    if (access_cycles > CLEAR_ACCESS_LIMIT) begin
      failures++;
      fail($sformatf("status_clear: STATUS write access phase of %0d pclk cycles", access_cycles));
    end

    // STATUS and the cleared counts, from 0 to 6 pclk cycles after the write, in random order
    read_count = 1;
    addresses[0] = STATUS;
    for (int j = 0; j < 3; j++) begin
      if (mask[j]) begin
        addresses[read_count] = count_addresses[j];
        read_count++;
      end
    end
    for (int i = read_count - 1; i > 0; i--) begin
      int k;
      k = random_range(0, i);
      address = addresses[i];
      addresses[i] = addresses[k];
      addresses[k] = address;
    end
    read_delay = random_range(0, 6);
    wait_pclk(read_delay);
    for (int i = 0; i < read_count; i++) begin
      apb_access(1'b0, addresses[i], 32'h0, 4'h0, 1'b1);
      values[i] = apb_data;
    end

    // the outcome once the status copies have settled
    if (with_event) begin
      while (swept == 4 ? clk_cycle <= early_at + 2 : fire_request) begin
        @(negedge clk);
      end
      offset = int'((swept == 4 ? early_at : fire_cycle) - reference);
    end else begin
      offset = 0;
    end
    settle();
    apb_read(STATUS, status);
    for (int j = 0; j < 3; j++) begin
      apb_read(count_addresses[j], counts[j]);
    end
    kept = with_event && status[swept] === 1'b1;

    for (int j = 0; j < 5; j++) begin
      if (mask[j] && !fresh[j] && status[j] !== 1'b0) begin
        failures++;
        fail($sformatf("status_clear: %s reads 1 after its clear with no new event", sticky_names[j]));
      end
      if (!mask[j] && set_before[j] && status[j] !== 1'b1) begin
        failures++;
        fail($sformatf("status_clear: %s was not written but reads 0 after a clear of %h", sticky_names[j], mask));
      end
    end
    for (int j = 0; j < 3; j++) begin
      if (mask[j] && counts[j][15:0] !== 16'(fresh[j] && kept)) begin
        failures++;
        fail($sformatf("status_clear: %s count %0d with its bit %b after a clear", sticky_names[j], counts[j][15:0],
                       status[j]));
      end
    end
    if (with_event && offset < 0 && kept) begin
      failures++;
      fail($sformatf("status_clear: %s event %0d cycles before the write survived its clear", sticky_names[swept],
                     -offset));
    end
    if (with_event && offset >= done - reference && !kept) begin
      failures++;
      fail($sformatf("status_clear: %s event %0d cycles after the write completed was cleared", sticky_names[swept],
                     offset - (done - reference)));
    end

    // early reads return a cleared bit only for an event that the clear kept
    shown = 1'b1;
    for (int i = 0; i < read_count; i++) begin
      stale = 1'b0;
      if (addresses[i] == STATUS) begin
        for (int j = 0; j < 5; j++) begin
          stale |= mask[j] && !(fresh[j] && kept) && values[i][j] !== 1'b0;
          if (!mask[j] && set_before[j] && values[i][j] !== 1'b1) begin
            failures++;
            fail($sformatf("status_clear: %s was not written but reads 0 %0d pclk cycles after a clear of %h",
                           sticky_names[j], read_delay, mask));
          end
        end
        shown &= values[i][swept] === 1'b1;
      end else begin
        for (int j = 0; j < 3; j++) begin
          if (addresses[i] == count_addresses[j]) begin
            stale |= values[i][15:0] > 16'(fresh[j] && kept);
            if (j == swept) begin
              shown &= values[i][15:0] === 16'h1;
            end
          end
        end
      end
      early_reads++;
      if (stale) begin
        stale_reads++;
        failures++;
        fail($sformatf("status_clear: read of %h %0d pclk cycles after a clear of %h returned %h, event of %s %s",
                       addresses[i], read_delay, mask, values[i], sticky_names[swept],
                       with_event ? $sformatf("at offset %0d", offset) : "none"));
      end
    end

    events_before += with_event && offset < 0;
    events_after += with_event && offset >= done - reference;
    if (with_event && trials < TRIALS_KEPT) begin
      trial_bit[trials] = swept;
      trial_offset[trials] = offset;
      trial_kept[trials] = kept;
      trial_shown[trials] = shown;
      trials++;
    end
    trials_run++;
    trials_failed += failures > 0;
    sticky_known = status[4:0];
  endtask

  // UNPAIRED, DISCARDED and CADENCE in the idle block or a first capture, OVERRUN in a held readout
  task automatic events_before_clear(int swept, bit open_capture);
    if (swept == 2) begin
      marker_now(1'b0);
    end else begin
      sticky_events(open_capture);
    end
  endtask

  function automatic logic [4:0] events_set(int swept);
    return swept == 2 ? 5'b00100 : 5'b10011;
  endfunction

  // offsets in clk cycles from the write's setup edge, swept upwards with trials of no new event between
  task automatic clear_sweep(int swept, int sweep, int first = SWEEP_FIRST, int last = SWEEP_LAST);
    int trials_before;
    int failed_before;
    trials_before = trials;
    failed_before = trials_failed;
    // the clear lands in the first cycles of the write, where each offset is tried more often
    for (int plan = first; plan <= last; plan++) begin
      for (int repeat_count = 0; repeat_count < (plan >= 0 && plan <= DENSE_LAST ? DENSE_REPEAT : 1); repeat_count++) begin
        if (random_range(0, 7) == 0) begin
          events_before_clear(swept, random32() % 2 == 1);
          clear_trial(swept, 0, 1'b0, sticky_known | events_set(swept));
        end
        events_before_clear(swept, swept != 0);
        clear_trial(swept, plan, 1'b1, sticky_known | events_set(swept));
      end
    end
    $display("status_clear: sweep %0d of %s, %0d trials with an event, %0d failed", sweep, sticky_names[swept],
             trials - trials_before, trials_failed - failed_before);
  endtask

  // a frame of index 15 alone, read out up to its last beat, which the sink holds; every
  // marker then counts OVERRUN
  task automatic hold_readout();
    logic [31:0] value;
    longint limit;
    marker_now(1'b1);
    image_free = 1'b1;
    ready_mode = 4;
    fire(1'b0, 4'd15, NO_BLOCK, 3);
    wait_clk(900);
    fire(1'b1, 4'd15, NO_BLOCK, 3);
    limit = clk_cycle + 20000;
    while (!(img_valid === 1'b1 && img_last === 1'b1)) begin
      if (clk_cycle > limit) begin
        fatal("status_clear: the held readout did not reach its last beat");
      end
      @(negedge clk);
    end
    settle();
    apb_read(STATUS, value);
    if (value[11] !== 1'b1 || value[3] !== 1'b1) begin
      fail($sformatf("status_clear: STATUS reads %h in the held readout", value));
    end
    sticky_known = value[4:0];
  endtask

  task automatic release_readout();
    ready_mode = 0;
    wait_idle();
    image_free = 1'b0;
  endtask

  int phase_set = 0;

  // The setup edges of pclk fall at phases of clk that repeat every greatest common divisor of
  // the two periods (2.5 ns for 7.5 ns and 20 ns). Each set of phases is that spacing shifted
  // by a whole number of equal steps, reached by stretching one pclk low phase.
  task automatic move_phase(int set);
    longint clk_ps;
    longint pclk_ps;
    longint rest;
    real step;
    clk_ps = 2 * longint'(period_ns * 500.0);
    pclk_ps = 2 * longint'(pclk_ns * 500.0);
    while (pclk_ps != 0) begin
      rest = clk_ps % pclk_ps;
      clk_ps = pclk_ps;
      pclk_ps = rest;
    end
    step = real'(clk_ps) / 1000.0 / real'(PHASE_SETS);
    @(posedge pclk);
    pclk_stretch = step * real'((set - phase_set + PHASE_SETS) % PHASE_SETS);
    @(posedge pclk);
    phase_set = set;
  endtask

  task automatic status_clear();
    logic [31:0] value;
    int sweeps;
    bit phase_sweeps;
    int option;
    sweeps = 3;
    phase_sweeps = !$value$plusargs("phase_sweeps=%d", option) || option != 0;
    apb_write(CTRL, 32'h1);
    wait_idle();
    apb_read(STATUS, value);
    sticky_known = value[4:0];

    for (int sweep = 0; sweep < sweeps; sweep++) begin
      clear_sweep(0, sweep);
      clear_sweep(1, sweep);
      clear_sweep(4, sweep);
    end

    hold_readout();
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      clear_sweep(2, sweep);
    end
    release_readout();

    // With pclk at a simple ratio to clk the sweeps see few phases, and at 7.5 ns and 20 ns none
    // in which the clear's own cycle falls one cycle earlier. The added sweeps repeat the dense
    // offsets at the other sets of phases.
    if (phase_sweeps) begin
      for (int set = 1; set < PHASE_SETS; set++) begin
        move_phase(set);
        clear_sweep(0, sweeps + set - 1, 0, DENSE_LAST);
        clear_sweep(1, sweeps + set - 1, 0, DENSE_LAST);
        clear_sweep(4, sweeps + set - 1, 0, DENSE_LAST);
      end
      hold_readout();
      for (int set = 1; set < PHASE_SETS; set++) begin
        move_phase(set);
        clear_sweep(2, sweeps + set - 1, 0, DENSE_LAST);
      end
      release_readout();
    end

    // outcomes by offset: every cleared event lies no later than every kept one, and at the one
    // offset where both occur the kept event fell in the clear's own cycle, so the first reads show it
    foreach (sticky_names[j]) begin
      int cleared_last;
      int kept_first;
      int cleared;
      int kept;
      int same_cycle;
      int unshown;
      cleared_last = -1000;
      kept_first = 1000;
      cleared = 0;
      kept = 0;
      same_cycle = 0;
      unshown = 0;
      for (int i = 0; i < trials; i++) begin
        if (trial_bit[i] == j) begin
          if (trial_kept[i]) begin
            kept++;
            kept_first = trial_offset[i] < kept_first ? trial_offset[i] : kept_first;
          end else begin
            cleared++;
            cleared_last = trial_offset[i] > cleared_last ? trial_offset[i] : cleared_last;
          end
        end
      end
      if (cleared + kept == 0) begin
        if (SWEPT_BITS[j]) begin
          fail($sformatf("status_clear: no trials with an event of %s", sticky_names[j]));
        end
        continue;
      end
      for (int i = 0; i < trials; i++) begin
        if (trial_bit[i] == j && trial_kept[i] && trial_offset[i] == cleared_last) begin
          same_cycle++;
          if (!trial_shown[i]) begin
            unshown++;
            fail($sformatf("status_clear: %s event in the clear's own cycle (offset %0d) not shown after the write",
                           sticky_names[j], trial_offset[i]));
          end
        end
      end
      $display("status_clear: %s %0d events cleared up to offset %0d, %0d kept from offset %0d, %0d kept at the offset of both (%0d not shown at once)",
               sticky_names[j], cleared, cleared_last, kept, kept_first, same_cycle, unshown);
      if (cleared_last > kept_first) begin
        fail($sformatf("status_clear: %s outcomes not monotone, cleared at offset %0d and kept at %0d", sticky_names[j],
                       cleared_last, kept_first));
      end
      if (cleared == 0 || kept == 0) begin
        fail($sformatf("status_clear: %s events fell on one side of the clear only", sticky_names[j]));
      end
      if (same_cycle == 0) begin
        fail($sformatf("status_clear: no %s event fell in the clear's own cycle", sticky_names[j]));
      end
    end

    $display("status_clear: %0d events before the write, %0d after it completed, write phases in %0d of 17 half-ns steps of clk",
             events_before, events_after, $countones(phases_seen));
    if ($countones(phases_seen) < PHASES_MIN) begin
      fail($sformatf("status_clear: write phases in fewer than %0d half-ns steps of clk", PHASES_MIN));
    end
    $display("status_clear: longest STATUS write access phase %0d pclk cycles", clear_longest);
    $display("status_clear: %0d of %0d reads returned a cleared bit, %0d of %0d trials failed", stale_reads,
             early_reads, trials_failed, trials_run);
  endtask

  // core resets across the wait of a STATUS write

  localparam int CUT_LATE_POINTS = 8;
  localparam int CUT_LAST_OFFSET = 120;
  localparam real PHASE_TOLERANCE = 0.4;

  int cut_before = 0;
  int cut_late = 0;
  int cut_with = 0;
  int cut_after = 0;
  real cut_shortest = 1.0e9;
  real cut_longest = 0.0;

  // the next pclk setup edge at the given delay after a clk rise
  task automatic wait_phase(real phase);
    real delay;
    for (int count = 0; count < 200; count++) begin
      @(negedge pclk);
      delay = $realtime - clk_rise - phase;
      if (delay > period_ns / 2.0) begin
        delay -= period_ns;
      end else if (delay < -period_ns / 2.0) begin
        delay += period_ns;
      end
      if (delay < PHASE_TOLERANCE && delay > -PHASE_TOLERANCE) begin
        return;
      end
    end
    fatal($sformatf("no pclk edge at %.3f ns after a clk rise in 200 cycles", phase));
  endtask

  // One STATUS clear measured undisturbed, then one with rst_n falling offset clk cycles after
  // its setup edge, both from the same phase of the clocks. The transfer completes at the pclk
  // rise that samples apb_pready high, so a reset that falls while apb_pready is already high
  // comes with the completion.
  task automatic clear_cut(int offset, output bit completed);
    real phase;
    realtime setup;
    realtime fall;
    real length;
    longint clk_start;
    longint pclk_start;
    bit done_at_fall;
    bit ready_at_fall;
    bit error;
    string where;

    // undisturbed
    @(negedge pclk);
    phase = $realtime - clk_rise;
    setup = $realtime;
    apb_access(1'b1, STATUS, 32'h1F, 4'hF, 1'b1);
    if (apb_error) begin
      fail("STATUS write with no reset ended with apb_pslverr");
    end
    length = (apb_done_at - setup) / period_ns;
    cut_shortest = length < cut_shortest ? length : cut_shortest;
    cut_longest = length > cut_longest ? length : cut_longest;

    // the same write cut by the reset
    wait_pclk(2);
    wait_phase(phase);
    setup = $realtime;
    fork
      begin
        apb_access(1'b1, STATUS, 32'h1F, 4'hF, 1'b1);
        error = apb_error;
      end
      begin
        wait_clk(offset);
        drive_rst_n(1'b0);
        fall = $realtime;
        done_at_fall = apb_done;
        ready_at_fall = apb_pready === 1'b1;
        clk_start = clk_cycle;
        pclk_start = pclk_cycle;
      end
    join
    where = $sformatf("with rst_n falling %0d cycles into a STATUS write of %.1f cycles", offset, length);
    completed = done_at_fall;
    if (done_at_fall) begin
      cut_after++;
    end else if (ready_at_fall) begin
      cut_with++;
    end else begin
      cut_before++;
      cut_late += (fall - setup) / period_ns >= length / 2.0;
    end
    judge_near_reset("STATUS write", apb_done_rise, apb_done_at, !error, error, $sformatf("apb_pslverr %b", error),
                     where);

    // in the reset
    apb_access(1'b0, STATUS, 32'h0, 4'h0);
    judge_near_reset("STATUS read", apb_done_rise, apb_done_at, !apb_error && apb_data === 32'h1000,
                     !apb_error && apb_data === 32'h0, $sformatf("data %h, apb_pslverr %b", apb_data, apb_error),
                     where);
    while (clk_cycle - clk_start < 12 || pclk_cycle - pclk_start < 5) begin
      @(negedge clk);
    end
    @(negedge clk);
    drive_rst_n(1'b1);

    // an access in the first pclk cycle after the release
    case (offset % 4)
      0: begin
        apb_access(1'b1, T0, 32'(offset), 4'hF);
        if (apb_error) begin
          fail($sformatf("T0 write in the first cycle after the core reset: apb_pslverr (%s)", where));
        end
        apb_expect(T0, 32'(offset), 32'hFFFF, $sformatf(" written in the first cycle after the core reset %s", where));
      end
      1: begin
        apb_access(1'b1, CTRL, 32'h0, 4'hF);
        apb_expect(CTRL, apb_error ? 32'h1 : 32'h0, 32'h1,
                   $sformatf(" after a CTRL write %s in the first cycle after the core reset %s",
                             apb_error ? "rejected" : "accepted", where));
        apb_write(CTRL, 32'h1);
      end
      2: begin
        apb_access(1'b1, STATUS, 32'h1F, 4'hF);
        if (apb_waits + 1 > CLEAR_ACCESS_LIMIT) begin
          fail($sformatf("STATUS write in the first cycle after the core reset took %0d pclk cycles (%s)",
                         apb_waits + 1, where));
        end
      end
      default: begin
        apb_access(1'b0, STATUS, 32'h0, 4'h0);
        if (apb_error || apb_data[4:0] !== 5'h0) begin
          fail($sformatf("STATUS reads %h, apb_pslverr %b, in the first cycle after the core reset %s", apb_data,
                         apb_error, where));
        end
      end
    endcase

    // once settled
    wait_clk(200);
    settle();
    apb_expect(STATUS, 32'h1000, 32'h1F1F, $sformatf(" after the core reset %s", where));
    apb_expect(UNPAIRED, 0, 32'hFFFF);
    apb_expect(DISCARDED, 0, 32'hFFFF);
    apb_expect(OVERRUN, 0, 32'hFFFF);
    apb_expect(FRAME_COUNT, 0, 32'hFFFF);
  endtask

  // the reset's fall walks one clk cycle a step from the setup edge to past the completion
  task automatic clear_cut_sweep();
    int offset;
    int after;
    bit completed;
    after = 0;
    for (offset = 1; offset <= CUT_LAST_OFFSET && !(after >= 3 && offset > cut_longest + 2); offset++) begin
      clear_cut(offset, completed);
      after = completed ? after + 1 : 0;
    end
    $display("STATUS writes cut by the core reset: %0d before the completion (%0d in the last half of the wait), %0d with it, %0d after it; offsets 1 to %0d clk cycles, undisturbed writes %.1f to %.1f cycles",
             cut_before, cut_late, cut_with, cut_after, offset - 1, cut_shortest, cut_longest);
    if (offset > CUT_LAST_OFFSET) begin
      fail($sformatf("STATUS writes still running with the core reset %0d cycles in", CUT_LAST_OFFSET));
    end
    if (cut_late < CUT_LATE_POINTS) begin
      fail($sformatf("only %0d core resets in the last half of a STATUS write's wait", cut_late));
    end
  endtask

  // FRAME_EN set and cleared in a pass or a stalled readout (design review M2)

  localparam int TOGGLE_READ_PCLK = 24;

  bit toggle_read_done;

  task automatic toggle_frame_enable();
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
  endtask

  // The bound counts from the first image beat when after_pass is set, since the read must wait
  // for the pass and the readout's first beat follows the pass's end. A readout holds no trace
  // read, so otherwise it counts from the read's start, right after the last CTRL write.
  task automatic toggled_trace_read(bit after_pass, string where, output logic [31:0] data);
    longint limit;
    longint from_pclk;
    longint done_pclk;
    toggle_read_done = 1'b0;
    from_pclk = pclk_cycle;
    fork
      begin
        trace_read(6, 41, data);
        done_pclk = pclk_cycle;
        toggle_read_done = 1'b1;
      end
      begin
        limit = clk_cycle + 20000;
        while (after_pass && img_valid !== 1'b1 && !toggle_read_done) begin
          if (clk_cycle > limit) begin
            fatal($sformatf("no image beat after the pass %s", where));
          end
          @(negedge clk);
        end
        from_pclk = pclk_cycle;
        for (int count = 0; count < TOGGLE_READ_PCLK && !toggle_read_done; count++) begin
          @(negedge pclk);
        end
        if (!toggle_read_done) begin
          fatal($sformatf("M2: trace read after FRAME_EN was set and cleared %s did not complete within %0d pclk cycles of %s",
                          where, TOGGLE_READ_PCLK, after_pass ? "the pass's end" : "the last CTRL write"));
        end
      end
    join
    $display("trace read after FRAME_EN was set and cleared %s: done %0d pclk cycles after %s", where,
             done_pclk - from_pclk, after_pass ? "the first image beat" : "the last CTRL write");
  endtask

  task automatic wait_free_image(string where);
    longint limit;
    limit = clk_cycle + 120000;
    while (image_beat < 2048) begin
      if (clk_cycle > limit) begin
        fatal($sformatf("image %s stopped at beat %0d", where, image_beat));
      end
      @(negedge clk);
    end
  endtask

  // after the readout the block is stopped with no frame start pending, and the bank holds the word
  task automatic toggled_outcome(logic [31:0] data, string where);
    logic [31:0] again;
    wait_idle();
    apb_expect(STATUS, 32'h0, 32'h1F00, $sformatf(" after FRAME_EN was set and cleared %s", where));
    trace_read(6, 41, again);
    if (again !== data) begin
      fail($sformatf("bank 6 word 41 reads %h once idle, %h during the readout %s", again, data, where));
    end
  endtask

  task automatic frame_enable_toggles();
    logic [31:0] data;
    image_free = 1'b1;

    // in a pass of index 15
    ready_mode = 0;
    image_beat = 0;
    fire(1'b0, 4'd15, 0, 0);
    wait_capture();
    fire(1'b1, 4'd15, 1, 0);
    wait_capture();
    apb_expect(STATUS, 32'h1400, 32'h1F00, " in the pass");
    toggle_frame_enable();
    toggled_trace_read(1'b1, "in a pass", data);
    wait_free_image("after FRAME_EN was set and cleared in a pass");
    toggled_outcome(data, "in a pass");

    // in a readout held at its first beat
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    ready_mode = 5;
    image_beat = 0;
    fire(1'b0, 4'd15, 0, 0);
    wait_capture();
    fire(1'b1, 4'd15, 1, 0);
    wait_capture();
    while (img_valid !== 1'b1) begin
      @(negedge clk);
    end
    settle();
    apb_expect(STATUS, 32'h1800, 32'h1F00, " in a readout with img_ready low");
    toggle_frame_enable();
    toggled_trace_read(1'b0, "in a readout with img_ready low", data);
    if (image_beat != 0 || img_valid !== 1'b1) begin
      fail("the held readout moved during the trace read");
    end
    ready_mode = 0;
    wait_free_image("after FRAME_EN was set and cleared in a held readout");
    toggled_outcome(data, "in a readout with img_ready low");
    image_free = 1'b0;
  endtask

  // a closing pair's second capture or held readout against FRAME_EN

  localparam logic [3:0] CLOSING_INDEX = 4'd3;
  localparam int CLOSING_TOGGLE_BEATS = 33;
  localparam int CLOSING_MARKER_CLK = 300;
  localparam int COPY_CLK = 64;

  logic [31:0] closing_word;
  logic [15:0] closing_frames;

  // A pair of the closing index, which must open from an idle block and run its pass without
  // closing the frame, because the frame has not run that index.
  task automatic closing_index_pass(string where);
    logic [31:0] value;
    int beats_before;
    beats_before = image_beat;
    fire(1'b0, CLOSING_INDEX, 0, 0);
    settle();
    apb_read(STATUS, value);
    if (value[12:8] !== 5'b10001) begin
      fail($sformatf("an opening marker %s found the block busy: STATUS %h, expected a capture open", where, value));
    end
    wait_capture();
    fire(1'b1, CLOSING_INDEX, 1, 0);
    wait_capture();
    wait_idle();
    if (image_beat != beats_before) begin
      fail($sformatf("a pair of index %0d closed the frame %s, so that index counted as run in it", CLOSING_INDEX,
                     where));
    end
  endtask

  task automatic closing_pair_open();
    logic [31:0] value;
    apb_read(FRAME_COUNT, value);
    closing_frames = value[15:0];
    fire(1'b0, CLOSING_INDEX, 0, 0);
    wait_capture();
    fire(1'b1, CLOSING_INDEX, 1, 0);
    wait_beats(CLOSING_TOGGLE_BEATS);
  endtask

  task automatic check_in_capture(string where);
    if (feed_index >= 256) begin
      fatal($sformatf("the CTRL writes %s came after the second capture's last beat", where));
    end
  endtask

  // The frame that the pair closes is read out with a trace read started halfway through, and a
  // marker of the other polarity follows. With the pair dropped the read waits at most for a
  // frame start's copy, and the marker finds the block idle, or stopped without FRAME_EN.
  task automatic closing_outcome(bit enabled, logic [7:0] lag_expected, string where);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] unpaired;
    logic [31:0] overrun;
    logic [31:0] discarded;
    longint readout_end;
    longint read_done;
    longint limit;
    int bound;
    bit done;
    done = 1'b0;
    readout_end = -1;
    bound = COPY_CLK + int'($ceil(real'(TOGGLE_READ_PCLK) * pclk_ns / period_ns));
    fork
      begin
        limit = clk_cycle + 20000;
        while (image_beat < 1024) begin
          if (clk_cycle > limit) begin
            fatal($sformatf("the readout %s stopped at beat %0d", where, image_beat));
          end
          @(negedge clk);
        end
        trace_read(6, 41, data);
        read_done = clk_cycle;
        done = 1'b1;
      end
      begin
        wait_free_image(where);
        readout_end = clk_cycle;
        while (!done && clk_cycle <= readout_end + bound) begin
          @(negedge clk);
        end
        if (!done) begin
          fail($sformatf("trace read in the readout %s did not complete within %0d cycles of the readout's end",
                         where, bound));
        end
      end
      begin
        while (readout_end < 0) begin
          @(negedge clk);
        end
        wait_clk(CLOSING_MARKER_CLK);
        fire(1'b1, 4'd9, NO_BLOCK, 3);
      end
    join
    $display("trace read in the readout %s: done %0d cycles %s the readout's end", where,
             read_done < readout_end ? readout_end - read_done : read_done - readout_end,
             read_done < readout_end ? "before" : "after");
    if (data !== closing_word) begin
      fail($sformatf("bank 6 word 41 reads %h in the readout %s, expected %h", data, where, closing_word));
    end

    settle();
    apb_read(STATUS, value);
    if (value[12:8] !== {enabled, 4'b0000} || value[3] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after the readout %s, expected %h in bits 12:8 and 3, with no pair held and the block %s",
                     value, where, enabled ? 32'h1008 : 32'h0008, enabled ? "idle" : "stopped"));
    end
    apb_read(UNPAIRED, unpaired);
    apb_read(DISCARDED, discarded);
    apb_read(OVERRUN, overrun);
    if (unpaired[15:0] != 16'(enabled) || discarded[15:0] != 0 || overrun[15:0] != 0) begin
      fail($sformatf("a marker of the other polarity %0d cycles after the readout %s counted UNPAIRED %0d, DISCARDED %0d, OVERRUN %0d, expected %0d, 0, 0",
                     CLOSING_MARKER_CLK, where, unpaired[15:0], discarded[15:0], overrun[15:0], enabled));
    end
    apb_expect(FRAME_COUNT, 32'(closing_frames + 16'd1), 32'hFFFF, $sformatf(" after the readout %s", where));
    if (enabled) begin
      apb_expect(LAG, 32'(lag_expected), 32'hFF, $sformatf(" (LAG[0]) after the readout %s", where));
    end
    apb_write(STATUS, 32'h1F);
  endtask

  task automatic closing_pair_toggles();
    logic [31:0] value;
    logic [7:0] lag_initial;
    image_free = 1'b1;
    ready_mode = 0;
    apb_read(LAG_INIT, value);
    lag_initial = value[7:0];
    $display("%t: closing pairs against FRAME_EN", $realtime);
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    apb_write(STATUS, 32'h1F);
    closing_index_pass("in a frame that FRAME_EN started");
    trace_read(6, 41, closing_word);

    // cleared and set again in the second capture
    apb_write(LAG_INIT, 32'(lag_initial + 8'd7));
    image_beat = 0;
    closing_pair_open();
    apb_write(CTRL, 32'h0);
    wait_pclk(4);
    apb_write(CTRL, 32'h1);
    check_in_capture("that cleared and set FRAME_EN");
    closing_outcome(1'b1, lag_initial + 8'd7, "after FRAME_EN was cleared and set in the closing pair's second capture");
    closing_index_pass("that FRAME_EN's rise in a closing pair's second capture started");

    // cleared and set again in the readout that holds the pair
    apb_write(LAG_INIT, 32'(lag_initial - 8'd9));
    image_beat = 0;
    ready_mode = 5;
    closing_pair_open();
    wait_capture();
    if (img_valid !== 1'b1) begin
      fatal("the readout that holds a closing pair did not start within the capture margin");
    end
    settle();
    apb_expect(STATUS, 32'h1C00, 32'h1F00, " in the readout that holds a closing pair");
    apb_write(CTRL, 32'h0);
    apb_write(CTRL, 32'h1);
    ready_mode = 0;
    closing_outcome(1'b1, lag_initial - 8'd9, "after FRAME_EN was cleared and set in it while it held a closing pair");
    closing_index_pass("that FRAME_EN's rise in a held readout started");

    // cleared alone in the second capture
    image_beat = 0;
    closing_pair_open();
    apb_write(CTRL, 32'h0);
    check_in_capture("that cleared FRAME_EN");
    closing_outcome(1'b0, 8'd0, "after FRAME_EN was cleared in the closing pair's second capture");
    apb_write(LAG_INIT, 32'(lag_initial));
    image_free = 1'b0;
  endtask

  // memory test

  localparam logic [11:0] MBIST_CTRL = 12'h150;
  localparam logic [11:0] MBIST_STATUS = 12'h154;
  localparam logic [31:0] MBIST_BUSY = 32'h8000_0000;
  localparam logic [31:0] MBIST_DONE = 32'h4000_0000;
  localparam int MEMORIES = 20;
  localparam int MBIST_ACCESS_LIMIT = 40;
  // March C- with both backgrounds over the accumulators' 512 words, and the start and end
  localparam int MBIST_CYCLES_MAX = 2 * 10 * 512 + 64;
  localparam int FAULTS_KEPT = 16;

  logic [95:0] fault_table [FAULTS_KEPT];
  logic [31:0] status_table [4];
  longint mbist_started;
  int mbist_figure = 0;

  function automatic int memory_words(int memory);
    return memory < 16 ? 256 : 512;
  endfunction

  task automatic load_mbist_tables();
    for (int i = 0; i < FAULTS_KEPT; i++) begin
      fault_table[i] = '1;
    end
    $readmemh("tests/cases/mbist/faults.hex", fault_table);
    $readmemh("tests/cases/mbist/status.hex", status_table);
  endtask

  // one START write; its access phase is bounded whether it is taken or refused
  task automatic mbist_start(bit taken, string where);
    apb_access(1'b1, MBIST_CTRL, 32'h1, 4'hF);
    if (taken) begin
      mbist_started = clk_cycle;
    end
    if (apb_aborted) begin
      return;
    end
    if (apb_waits + 1 > MBIST_ACCESS_LIMIT) begin
      fail($sformatf("START %s: access phase of %0d pclk cycles", where, apb_waits + 1));
    end
    if (apb_error !== !taken) begin
      fail($sformatf("START %s: apb_pslverr %b, expected %b", where, apb_error, !taken));
    end
  endtask

  // a test from the stopped block, with the stuck bits of one set, up to its first status read
  task automatic mbist_begin(int set, string where);
    logic [31:0] value;
    sram_faults::clear_faults();
    for (int i = 0; i < FAULTS_KEPT; i++) begin
      if (fault_table[i][95:88] == 8'(set)) begin
        sram_faults::plant(int'(fault_table[i][87:80]), int'(fault_table[i][79:64]), int'(fault_table[i][63:56]),
                           fault_table[i][48]);
      end
    end
    sram_faults::clear_counts();
    mbist_start(1'b1, where);
    apb_read(MBIST_STATUS, value);
    if (value !== MBIST_BUSY) begin
      fail($sformatf("MBIST_STATUS reads %h on the first read after a START %s, expected BUSY alone", value, where));
    end
  endtask

  // polls until DONE, then judges the result and every SRAM's March at its pins
  task automatic mbist_end(int set, string where);
    logic [31:0] value;
    longint limit;
    int kept;
    limit = mbist_started + MBIST_CYCLES_MAX + 2000;
    forever begin
      apb_read(MBIST_STATUS, value);
      if (value[30] === 1'b1) begin
        break;
      end
      if (value !== MBIST_BUSY) begin
        fail($sformatf("MBIST_STATUS reads %h during a test %s", value, where));
      end
      if (clk_cycle > limit) begin
        fatal($sformatf("memory test %s not done after %0d cycles", where, clk_cycle - mbist_started));
      end
    end
    mbist_figure = int'(clk_cycle - mbist_started);
    $display("memory test %s: MBIST_STATUS %h after %0d cycles", where, value, mbist_figure);
    if (value !== status_table[set]) begin
      fail($sformatf("memory test %s: MBIST_STATUS %h, expected %h", where, value, status_table[set]));
    end
    if (mbist_figure > MBIST_CYCLES_MAX + 200) begin
      fail($sformatf("memory test %s took %0d cycles", where, mbist_figure));
    end
    for (int m = 0; m < MEMORIES; m++) begin
      kept = memory_words(m);
      for (int i = 0; i < FAULTS_KEPT; i++) begin
        if (fault_table[i][95:88] == 8'(set) && int'(fault_table[i][87:80]) == m) begin
          kept = int'(fault_table[i][47:32]);
        end
      end
      if (sram_faults::bist_reads[m] != 10 * memory_words(m) || sram_faults::bist_writes[m] != 10 * memory_words(m)
          || sram_faults::enable_changes[m] != 2 || sram_faults::checker_words[m] != kept) begin
        fail($sformatf("memory test %s: memory %0d saw %0d reads, %0d writes and %0d A_BIST_EN changes, and kept %0d words of the checkerboard, expected %0d, %0d, 2 and %0d",
                       where, m, sram_faults::bist_reads[m], sram_faults::bist_writes[m], sram_faults::enable_changes[m],
                       sram_faults::checker_words[m], 10 * memory_words(m), 10 * memory_words(m), kept));
      end
    end
    sram_faults::clear_faults();
  endtask

  // no START reached an SRAM
  task automatic no_test_ran(string where);
    for (int m = 0; m < MEMORIES; m++) begin
      if (sram_faults::bist_reads[m] + sram_faults::bist_writes[m] + sram_faults::enable_changes[m] != 0) begin
        fail($sformatf("memory %0d saw a test after a START %s", m, where));
        break;
      end
    end
  endtask

  // a START that the core must refuse leaves MBIST_STATUS and every SRAM as they were
  task automatic mbist_refused(string where, bit running = 1'b0);
    logic [31:0] status_before;
    logic [31:0] status_after;
    apb_read(MBIST_STATUS, status_before);
    if (!running) begin
      sram_faults::clear_counts();
    end
    mbist_start(1'b0, where);
    wait_clk(40);
    settle();
    apb_read(MBIST_STATUS, status_after);
    if (status_after !== status_before) begin
      fail($sformatf("MBIST_STATUS reads %h after a START %s, %h before", status_after, where, status_before));
    end
    if (!running) begin
      no_test_ran(where);
    end
  endtask

  task automatic expect_no_counts(string where);
    settle();
    apb_expect(UNPAIRED, 0, 32'hFFFF, where);
    apb_expect(DISCARDED, 0, 32'hFFFF, where);
    apb_expect(OVERRUN, 0, 32'hFFFF, where);
    apb_expect(STATUS, 0, 32'h0017, where);
  endtask

  task automatic markers_now(int count);
    for (int i = 0; i < count; i++) begin
      fire(1'(i), 4'(random32()), NO_BLOCK, 3);
      wait_clk(random_range(1, 40));
    end
  endtask

  // a trace read during a test waits for its end and returns the word that the test left
  task automatic trace_in_test(int element, int word, logic [31:0] expected, string where, string review);
    logic [31:0] data;
    longint bound;
    realtime last_test;
    bit done;
    bound = mbist_started + MBIST_CYCLES_MAX;
    done = 1'b0;
    trace_quiet_limit = APB_TIMEOUT + int'(real'(MBIST_CYCLES_MAX) * period_ns / pclk_ns);
    fork
      begin
        trace_read(element, word, data);
        done = 1'b1;
      end
      begin
        while (!done && clk_cycle <= bound) begin
          @(negedge clk);
        end
        for (int count = 0; count < TOGGLE_READ_PCLK && !done; count++) begin
          @(negedge pclk);
        end
        if (!done) begin
          fatal($sformatf("%strace read %s did not complete within %0d pclk cycles of the test's length",
                          review, where, TOGGLE_READ_PCLK));
        end
      end
    join
    trace_quiet_limit = APB_TIMEOUT;
    last_test = 0.0;
    for (int m = 0; m < 16; m++) begin
      last_test = sram_faults::last_access[m] > last_test ? sram_faults::last_access[m] : last_test;
    end
    if (apb_done_at < last_test) begin
      fail($sformatf("trace read %s completed at %t, before the banks' last test access at %t", where, apb_done_at,
                     last_test));
    end
    if (data !== expected) begin
      fail($sformatf("trace read %s: bank %0d word %0d reads %h, expected %h", where, element, word, data, expected));
    end
  endtask

  // rst_n falls a swept number of clk cycles into a START write or a test
  int fall_kinds [2][4];

  task automatic mbist_reset_at(int offset, bit from_setup);
    if (from_setup) begin
      fork
        apb_access(1'b1, MBIST_CTRL, 32'h1, 4'hF);
        begin
          wait_clk(offset);
          core_reset();
        end
      join
    end else begin
      mbist_start(1'b1, "ahead of a core reset");
      wait_clk(offset);
      core_reset();
    end
    reset_outcome($sformatf("%0d cycles into a test", offset));
  endtask

  // an access in the first pclk cycle after the release, then once settled
  task automatic reset_outcome(string where);
    logic [31:0] value;
    fall_kinds[0][fall_bank_access]++;
    fall_kinds[1][fall_accumulator_access]++;
    apb_read(MBIST_STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("MBIST_STATUS reads %h in the first cycle after a core reset %s", value, where));
    end
    wait_clk(20);
    settle();
    apb_expect(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf(" after a core reset %s", where));
  endtask

  // rst_n falls right after the first edge at which a memory's pins show the given access
  task automatic mbist_reset_after(int memory, int access, string where);
    longint limit;
    fork
      apb_access(1'b1, MBIST_CTRL, 32'h1, 4'hF);
      begin
        limit = clk_cycle + 2000;
        do begin
          @(posedge clk);
          #0.5;
        end while (sram_faults::latest_access[memory] != access && clk_cycle < limit);
        core_reset();
      end
    join
    reset_outcome(where);
  endtask

  task automatic mbist_reset_sweep();
    string names [4] = '{"idle", "test idle", "BIST read", "BIST write"};
    string memory_names [2] = '{"bank 0", "accumulator 0"};
    foreach (fall_kinds[i, j]) begin
      fall_kinds[i][j] = 0;
    end
    for (int offset = 1; offset <= 48; offset++) begin
      mbist_reset_at(offset, 1'b1);
    end
    for (int offset = 250; offset <= 265; offset++) begin
      mbist_reset_at(offset, 1'b0);
    end
    for (int offset = 516; offset <= 519; offset++) begin
      mbist_reset_at(offset, 1'b0);
    end
    // the sweeps meet a test's first idle cycle only near one offset, which the clocks' phase moves
    for (int access = sram_faults::TEST_IDLE; access <= sram_faults::BIST_WRITE; access++) begin
      mbist_reset_after(0, access, $sformatf("after a %s of bank 0", names[access]));
      mbist_reset_after(16, access, $sformatf("after a %s of accumulator 0", names[access]));
    end
    foreach (memory_names[i]) begin
      $display("core resets in a test, %s: %0d idle, %0d in the test's idle cycles, %0d in BIST reads, %0d in BIST writes",
               memory_names[i], fall_kinds[i][0], fall_kinds[i][1], fall_kinds[i][2], fall_kinds[i][3]);
    end
    for (int kind = 1; kind <= 3; kind++) begin
      if (fall_kinds[0][kind] == 0 || fall_kinds[1][kind] == 0) begin
        fail($sformatf("no core reset fell in a %s of a test at bank 0 and at accumulator 0", names[kind]));
      end
    end
  endtask

  task automatic mbist_run();
    logic [31:0] value;
    logic [31:0] frames;
    load_case("mbist");
    load_mbist_tables();

    // every SRAM model knows its memory, and the result is known after the reset
    for (int m = 0; m < MEMORIES; m++) begin
      if (sram_faults::found[m] != 1) begin
        fail($sformatf("memory %0d is named by %0d SRAM models", m, sram_faults::found[m]));
      end
    end
    apb_expect(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, " after reset");
    run_section(0);

    // stuck bits in a bank and an accumulator, each found as its own memory's fail bit
    for (int set = 1; set <= 2; set++) begin
      mbist_begin(set, $sformatf("with the faults of set %0d", set));
      mbist_end(set, $sformatf("with the faults of set %0d", set));
      for (int i = 0; i < FAULTS_KEPT; i++) begin
        if (fault_table[i][95:88] == 8'(set) && fault_table[i][87:80] < 16) begin
          trace_read(int'(fault_table[i][87:80]), int'(fault_table[i][79:64]), value);
          if (value !== fault_table[i][31:0]) begin
            fail($sformatf("bank %0d word %0d reads %h after a test with a stuck bit, expected %h", fault_table[i][87:80],
                           fault_table[i][79:64], value, fault_table[i][31:0]));
          end
        end
      end
    end

    // After a failing test (design review M1), with a refused START, markers, presetn and a trace
    // read inside. The test runs on through presetn, and the read waits for its end.
    mbist_begin(0, "after a failing test");
    wait_clk(500);
    mbist_refused("during a test", 1'b1);
    markers_now(12);
    apb_reset();
    // the status copy may still hold its reset value
    apb_access(1'b0, MBIST_STATUS, 32'h0, 4'h0, 1'b1);
    if (apb_error || (apb_data !== MBIST_BUSY && apb_data !== 32'h0)) begin
      fail($sformatf("MBIST_STATUS reads %h in the first access after presetn during a test", apb_data));
    end
    settle();
    apb_expect(MBIST_STATUS, MBIST_BUSY, 32'hFFFF_FFFF, " after presetn during a test");
    trace_in_test(0, 5, expected_words[5], "during a test", "");
    mbist_end(0, "after a failing test");
    expect_no_counts(" after markers during a test");
    run_section(4);
    run_section(0);

    // FRAME_EN set during a test starts a frame at its end, and markers stay uncounted
    mbist_begin(0, "with FRAME_EN set during it");
    wait_clk(300);
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    markers_now(12);
    settle();
    apb_expect(STATUS, 32'h0, 32'h0F1F, " with FRAME_EN set during a test");
    mbist_end(0, "with FRAME_EN set during it");
    $display("memory test at the SRAM pins: %0d cycles from the first access to the last",
             int'((sram_faults::last_access[16] - sram_faults::first_access[16]) / period_ns) + 1);
    $display("FIGURE mbist_cycles %0d", mbist_figure);
    wait_clk(200);
    run_section(2);
    expect_no_counts(" after a frame that started at the end of a test");
    apb_read(FRAME_COUNT, frames);
    apb_write(CTRL, 32'h0);
    wait_idle();

    // FRAME_EN set and cleared during a test starts no frame, and a trace read completes (M2)
    mbist_begin(0, "with FRAME_EN set and cleared during it");
    wait_clk(300);
    apb_write(CTRL, 32'h1);
    apb_write(CTRL, 32'h0);
    trace_in_test(9, 121, expected_words[33], "after FRAME_EN was set and cleared during a memory test", "M2: ");
    mbist_end(0, "with FRAME_EN set and cleared during it");
    wait_clk(200);
    settle();
    apb_expect(STATUS, 32'h0, 32'h1F00, " after FRAME_EN was set and cleared during a test");
    apb_expect(FRAME_COUNT, frames, 32'hFFFF, " after FRAME_EN was set and cleared during a test");

    // START refused in each state of the core (M1)
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    mbist_refused("with FRAME_EN 1");
    apb_write(CTRL, 32'h0);
    wait_clk(200);
    apb_write(CTRL, 32'h1);
    mbist_refused("in a configuration copy");
    wait_clk(200);
    run_section(5);
    apb_write(CTRL, 32'h0);
    mbist_refused("in a capture");
    wait_capture();
    wait_idle();
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    ready_mode = 4;
    run_section(3);
    apb_write(CTRL, 32'h0);
    mbist_refused("in a pass");
    wait_held();
    mbist_refused("in a readout");
    ready_mode = 0;
    wait_image();
    wait_idle();

    // a pair held while its frame closes, with FRAME_EN 1 as a held pair needs it
    image_free = 1'b1;
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    for (int pair = 0; pair < 2; pair++) begin
      fire(1'b0, 4'd3, 0, 0);
      wait_capture();
      fire(1'b1, 4'd3, 1, 0);
      wait_capture();
      if (pair == 0) begin
        wait_idle();
      end
    end
    mbist_refused("with a pair held");
    apb_read(STATUS, value);
    if (value[10] !== 1'b1) begin
      fail($sformatf("STATUS reads %h after the START with a pair held", value));
    end
    apb_write(CTRL, 32'h0);
    wait_idle();
    image_free = 1'b0;

    // in core reset, and at the first access after presetn while a pass runs
    @(negedge clk);
    drive_rst_n(1'b0);
    wait_pclk(8);
    sram_faults::clear_counts();
    command_near_reset("START", MBIST_CTRL, 32'h1, "in core reset");
    @(negedge clk);
    drive_rst_n(1'b1);
    wait_clk(20);
    settle();
    apb_expect(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, " after a START in core reset");
    no_test_ran("in core reset");
    apb_write(CTRL, 32'h1);
    wait_clk(200);
    run_section(3);
    wait_clk(300);
    apb_reset();
    sram_faults::clear_counts();
    apb_access(1'b1, MBIST_CTRL, 32'h1, 4'hF, 1'b1);
    if (apb_error !== 1'b1) begin
      fail("START in the first access after presetn during a pass: no apb_pslverr");
    end
    wait_image();
    wait_idle();
    no_test_ran("at the first access after presetn during a pass");
    apb_expect(MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, " after a START at the first access after presetn");
    run_section(0);

    // core resets across a test (design review M3)
    mbist_reset_sweep();
  endtask

  task automatic run_test(string name);
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "";
    end
    case (name)
      "workload": workload();
      "lag", "edges", "markers": begin
        load_case(name);
        run_script(0);
      end
      // the memory test follows the cadence run from both resets, since sign-off takes twelve runs at most
      "cadence": begin
        load_case(name);
        run_script(0);
        if ($test$plusargs("mbist")) begin
          power_on();
          mbist_run();
        end
      end
      "mbist": mbist_run();
      "stalls": begin
        load_case(name);
        run_script(0);
        frame_enable_toggles();
        closing_pair_toggles();
      end
      "registers": begin
        registers();
        // release 1.2 runs its STATUS clears after the register checks, from both resets
        if ($test$plusargs("status_clear")) begin
          power_on();
          status_clear();
        end
      end
      "status_clear": status_clear();
      "resets": resets(part);
      default: fatal($sformatf("no run named %s", name));
    endcase
  endtask

  // the SRAM models check the A_BIST_EN rule while rst_n is high, and that a core reset holds it at 0
  bit rule_armed = 1'b0;

  always @(rst_n or rule_armed) begin
    sram_faults::rule_on = rule_armed && rst_n === 1'b1;
    sram_faults::reset_on = rule_armed && rst_n === 1'b0;
  end

  longint watchdog_ns = 30_000_000;

  initial begin
    #1.0;
    #(real'(watchdog_ns));
    fatal($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (random_state == 0) begin
        random_state = 1;
      end
    end

    // both resets fall at 1 ns, ahead of the first clk edge, so that every asynchronous
    // reset sees an edge whatever state the run started in. test_mode is held at 1 through
    // the fall because a reset stage fed by a flop that starts at 0 would see no edge.
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rule_armed = 1'b1;
    #1.0;
    test_mode = 1'b0;
    power_on();
    run_test(test_name);
    finish_run();
  end

endmodule
