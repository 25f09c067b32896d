module accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               pass_start,
  input  logic               first_pass,
  input  logic               prefetch,
  input  logic               pixel_valid,
  input  logic signed [27:0] pixel_sum,
  input  logic               read_start,
  input  logic               out_credit,
  output logic               out_valid,
  output logic [63:0]        out_data,
  output logic               out_last,

  // memory test command
  input  logic               test,
  input  logic               test_access,
  input  logic               test_write,
  input  logic [8:0]         test_addr,
  input  logic               test_value,
  input  logic               test_checker,
  output logic               test_fail
);

  localparam int WORDS = 512;
  localparam int CREDITS = 4;

  // pixel order of the pass
  logic [9:0] read_index;
  logic [9:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
    end else if (pass_start) begin
      read_index <= '0;
      write_index <= '0;
    end else begin
      if (prefetch) begin
        read_index <= read_index + 1'b1;
      end
      if (pixel_valid) begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  // readout against credits
  logic       reading;
  logic [8:0] read_word;
  logic [2:0] credits;
  logic       read_issue;
  logic [2:0] beat_pipe;
  logic [2:0] last_pipe;

  assign read_issue = reading && credits != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      credits <= 3'(CREDITS);
      beat_pipe <= '0;
      last_pipe <= '0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
        read_word <= '0;
      end else if (read_issue) begin
        read_word <= read_word + 1'b1;
        if (read_word == 9'(WORDS - 1)) begin
          reading <= 1'b0;
        end
      end
      credits <= credits - 3'(read_issue) + 3'(out_credit);
      beat_pipe <= {beat_pipe[1:0], read_issue};
      last_pipe <= {last_pipe[1:0], read_issue && read_word == 9'(WORDS - 1)};
    end
  end

  // memory request registers
  // A pixel's word is read three cycles before its sum is ready and written the
  // cycle after, so with one pixel every four or more cycles the slots never meet.
  logic        request_enable;
  logic        request_write;
  logic        request_read;
  logic [8:0]  request_addr;
  logic [31:0] request_data;
  logic        request_upper;
  logic        pass_read;
  logic [63:0] captured;
  logic [31:0] previous;
  logic [31:0] updated;

  assign pass_read = prefetch && !first_pass;
  assign previous = write_index[0] ? captured[63:32] : captured[31:0];
  assign updated = first_pass ? 32'(pixel_sum) : previous + 32'(pixel_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_enable <= pixel_valid || pass_read || read_issue;
      request_write <= pixel_valid;
      request_read <= !pixel_valid && (pass_read || read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      request_addr <= write_index[9:1];
    end else if (prefetch) begin
      request_addr <= read_index[9:1];
    end else begin
      request_addr <= read_word;
    end
    request_data <= updated;
    request_upper <= write_index[0];
  end

  // test port registers at the SRAM
  logic       bist_clk;
  logic       bist_enable;
  logic       bist_access;
  logic       bist_write;
  logic       bist_read;
  logic [8:0] bist_addr;
  logic       bist_even;
  logic       bist_odd;
  logic [1:0] bist_expect_valid;
  logic [1:0] bist_expect_even;
  logic [1:0] bist_expect_odd;
  logic       bist_fail;
  logic       bist_mismatch;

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

  logic [63:0] sram_dout;

  // the test port shares the clock net and is released while scan_en is high
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(request_enable),
    .A_WEN(request_write),
    .A_REN(request_read),
    .A_ADDR(request_addr),
    .A_DIN({request_data, request_data}),
    .A_DLY(1'b1),  // datasheet setting
    .A_DOUT(sram_dout),
    .A_BM({{32{request_upper}}, {32{!request_upper}}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable && !scan_en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_odd, bist_even}}),
    .A_BIST_BM({64{1'b1}})
  );

  // read register at the memory pins, clocked only after a read
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (request_enable && request_read) || bist_read;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    captured <= sram_dout;
  end

  // Compare, its inputs held outside a test read so that functional reads leave it still. The
  // even bits all expect one value and the odd bits another, so each half is an AND or an OR.
  logic [31:0] bist_checked_even;
  logic [31:0] bist_checked_odd;

  for (genvar i = 0; i < 32; i++) begin : g_checked
    assign bist_checked_even[i] = captured[2*i] && bist_expect_valid[1];
    assign bist_checked_odd[i] = captured[2*i+1] && bist_expect_valid[1];
  end

  assign bist_mismatch = (bist_expect_even[1] ? !(&bist_checked_even) : |bist_checked_even)
                         || (bist_expect_odd[1] ? !(&bist_checked_odd) : |bist_checked_odd);

  // readout port
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_pipe[2]),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_data <= captured;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= beat_pipe[2];
      out_last <= last_pipe[2];
    end
  end

endmodule
