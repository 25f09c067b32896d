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

  // pclk runs at 20 ns from an odd phase so that its edges walk across clk
  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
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

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            bit now = 1'b0);
    int waits;
    apb_aborted = 1'b0;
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
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
          fail($sformatf("apb_pslverr is %b on access to %h", apb_pslverr, address));
        end
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b on access to %h", apb_pready, address));
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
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

  task automatic trace_read_any(int element, int word);
    apb_access(1'b1, TRACE_SEL, 32'((element << 8) | word), 4'hF);
    trace_select_refused = apb_aborted || apb_error;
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
        if (int'(unpaired[15:0]) + int'(overrun[15:0]) > total || overrun[15:0] < low || overrun[15:0] > high
            || unpaired[15:0] == 0) begin
          fail($sformatf("markers across the frame start: OVERRUN %0d, expected %0d to %0d", overrun[15:0], low, high));
        end
      end
      // counted again from the cycle of the clear on
      3: begin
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
      age = int'($ceil(real'(STATUS_AGE_PCLK) * 20.0 / period_ns)) + 4;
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

  // holds rst_n low for the specified minimum, 12 clk and 4 pclk rising edges
  task automatic core_reset();
    longint clk_start;
    longint pclk_start;
    @(negedge clk);
    $display("%t: rst_n falls", $realtime);
    rst_n = 1'b0;
    abort_image();
    feed_block = NO_BLOCK;
    clk_start = clk_cycle;
    pclk_start = pclk_cycle;
    @(negedge clk);
    while (clk_cycle - clk_start < 12 || pclk_cycle - pclk_start < 5) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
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
    rst_n = 1'b0;
    abort_image();
    wait_pclk(8);
    apb_expect(LANES, lanes_value, 32'h7, " in core reset");
    apb_write(T0, 32'h0000_0777);
    apb_expect(T0, 32'h0777, 32'hFFFF, " written in core reset");
    apb_write(CTRL, 32'h0, 1'b1);
    apb_write(STATUS, 32'h1F, 1'b1);
    apb_write(TRACE_SEL, 32'h0203, 1'b1);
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
    rst_n = 1'b1;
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
    load_case("resets");
    run_section(0);
    run_section(1);

    for (int offset = 0; offset < 30; offset++) begin
      fork
        begin
          apb_access(1'b1, CTRL, 32'h0, 4'hF);
          rejected = apb_error;
        end
        begin
          wait_clk(offset);
          core_reset();
        end
      join
      wait_clk(40);
      apb_expect(CTRL, rejected ? 32'h1 : 32'h0, 32'h1,
                 $sformatf(" after a write %s with the reset %0d cycles in", rejected ? "rejected" : "accepted", offset));
      apb_write(CTRL, 32'h1);
      settle();
      apb_expect(STATUS, 32'h1000, 32'h1F1F, $sformatf(" after the reset %0d cycles into a write", offset));
    end

    for (int offset = 0; offset < 40; offset++) begin
      fork
        trace_read_any(11, 9);
        begin
          wait_clk(offset);
          core_reset();
        end
      join
      expected = expected_words[32 + 9];
      // a read that the reset cuts returns the reset value, else the word
      if (!trace_select_refused && !apb_aborted && apb_data !== 32'h0 && apb_data !== expected) begin
        fail($sformatf("a trace read cut by the reset %0d cycles in returned %h, expected 0 or %h", offset,
                       apb_data, expected));
      end
      wait_clk(40);
      trace_read(11, 9, value);
      if (value !== expected) begin
        fail($sformatf("bank 11 word 9 reads %h after the reset %0d cycles into a trace read, expected %h",
                       value, offset, expected));
      end
    end

    // a clear that the reset cuts completes, with or without apb_pslverr
    for (int offset = 0; offset < 24; offset++) begin
      fork
        apb_access(1'b1, STATUS, 32'h1F, 4'hF);
        begin
          wait_clk(offset);
          core_reset();
        end
      join
      wait_clk(40);
      settle();
      apb_expect(STATUS, 32'h1000, 32'h1F1F, $sformatf(" after the reset %0d cycles into a clear", offset));
    end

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

  task automatic apb_reset_sweeps();
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] lag_old;
    logic [7:0] lag_new;
    int landed;
    int waited;
    int write_waits;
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
    landed = 0;
    waited = 0;
    for (int write = 0; write < 16; write++) begin
      lag_new = 8'(20 + write);
      apb_write(CTRL, 32'h0);
      wait_clk(100);
      apb_write(CTRL, 32'h1);
      wait_clk(write * 3);
      apb_write(12'h0C0, 32'(lag_new));
      write_waits = apb_waits;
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
        fail($sformatf("LAG[0] reads %0d after a LAG_INIT write %0d cycles into a frame start (%0d waits), expected %0d or %0d",
                       $signed(value[7:0]), write * 3, write_waits, lag_old, lag_new));
      end
      lag_old = lag_new;
    end
    $display("LAG_INIT writes across a frame start: %0d in the copy, %0d waited for it", landed, waited);
    if (landed == 0 || waited == 0) begin
      fail("the LAG_INIT writes did not fall on both sides of the copy");
    end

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

  task automatic run_test(string name);
    string part;
    if (!$value$plusargs("part=%s", part)) begin
      part = "";
    end
    case (name)
      "workload": workload();
      "lag", "edges", "markers", "cadence", "stalls": begin
        load_case(name);
        run_script(0);
      end
      "registers": registers();
      "resets": resets(part);
      default: fatal($sformatf("no run named %s", name));
    endcase
  endtask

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
    #1.0;
    test_mode = 1'b0;
    power_on();
    run_test(test_name);
    finish_run();
  end

endmodule
