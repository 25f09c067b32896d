module align_lane
  import tfm_pkg::*;
#(
  parameter int SERVED = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             run,
  input  logic                             kill,
  input  logic                             second,
  input  logic                             beat_take,
  input  logic [SERVED*SAMPLE_BITS-1:0]    beat_samples,
  input  logic [2:0]                       slot_phase,
  input  logic                             slot_flush,
  input  logic [7:0]                       slot_index,
  input  logic                             window_on,
  input  logic [7:0]                       window_first,
  input  logic [7:0]                       window_last,
  input  logic [SERVED*LAG_BITS-1:0]       lag,
  input  logic [SERVED*SAMPLE_BITS-1:0]    prev_sample,
  output logic [SERVED-1:0]                prev_sample_we,
  output logic [SAMPLE_BITS-1:0]           prev_sample_wd,
  input  logic [SERVED*CHAIN_BITS-1:0]     chain,
  output logic [SERVED-1:0]                chain_we,
  output logic [CHAIN_BITS-1:0]            chain_wd,
  input  logic [SERVED*CORR_BITS-1:0]      corr,
  output logic [SERVED-1:0]                corr_we,
  output logic [CORR_BITS-1:0]             corr_wd,
  output logic [SERVED-1:0]                rd_select,
  output logic [BANK_ADDR_BITS-1:0]        rd_addr,
  output logic [SERVED-1:0]                wr_select,
  output logic [BANK_ADDR_BITS-1:0]        wr_addr,
  output logic [BANK_DATA_BITS-1:0]        wr_data,
  input  logic [SERVED*16-1:0]             bank_low,
  input  logic [SERVED*SAMPLE_BITS-1:0]    bank_high
);

  localparam int VALUE_BITS = 16;
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS + 1;

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // beat samples of the served elements
  logic                          sample_clk;
  logic [SERVED*SAMPLE_BITS-1:0] samples;

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(beat_take),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    samples <= beat_samples;
  end

  // step of the element in its phase
  logic                          t0_valid;
  logic [1:0]                    t0_slot;
  logic signed [LAG_BITS-1:0]    t0_lag;
  logic signed [SAMPLE_BITS-1:0] t0_sample;
  logic signed [SAMPLE_BITS-1:0] t0_prev;
  logic signed [3:0]             whole;
  logic [3:0]                    frac;
  logic                          ahead;
  logic signed [9:0]             index;
  logic signed [9:0]             t0_step;
  logic                          t0_active;
  logic signed [SAMPLE_BITS-1:0] t0_value;
  logic signed [SAMPLE_BITS-1:0] t0_value_prev;

  always_comb begin
    t0_valid = 1'b0;
    t0_slot = '0;
    for (int j = 0; j < SERVED; j++) begin
      if (slot_phase[j]) begin
        t0_valid = 1'b1;
        t0_slot = 2'(j);
      end
    end
  end

  always_comb begin
    t0_lag = '0;
    t0_sample = '0;
    t0_prev = '0;
    for (int j = 0; j < SERVED; j++) begin
      if (t0_slot == 2'(j)) begin
        t0_lag = lag[j*LAG_BITS +: LAG_BITS];
        t0_sample = samples[j*SAMPLE_BITS +: SAMPLE_BITS];
        t0_prev = prev_sample[j*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
  end

  // the first capture runs at lag 0
  assign whole = second ? t0_lag[7:4] : 4'sd0;
  assign frac = second ? t0_lag[3:0] : 4'd0;
  assign ahead = whole > 4'sd0;
  assign index = signed'({2'b00, slot_index});

  // a positive lag starts its flush slots on a new chain at word 0
  always_comb begin
    if (!slot_flush) begin
      t0_step = index + 10'(whole);
    end else if (ahead) begin
      t0_step = index;
    end else begin
      t0_step = 10'sd256 + index + 10'(whole);
    end
  end

  assign t0_active = t0_step <= 10'sd256 && !(slot_flush && ahead && index > 10'(whole));
  assign t0_value = slot_flush ? '0 : t0_sample;
  assign t0_value_prev = (slot_flush && ahead) ? '0 : t0_prev;

  assign prev_sample_we = t0_valid ? SERVED'(1) << t0_slot : '0;
  assign prev_sample_wd = t0_value;

  // stage 1: read address, interpolation operands
  logic                          s1_valid;
  logic [1:0]                    s1_slot;
  logic signed [9:0]             s1_step;
  logic                          s1_read;
  logic                          s1_term;
  logic signed [SAMPLE_BITS-1:0] s1_value;
  logic signed [SAMPLE_BITS:0]   s1_diff;
  logic [3:0]                    s1_frac;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= t0_valid && t0_active && !kill;
    end
  end

  always_ff @(posedge lane_clk) begin
    s1_slot <= t0_slot;
    s1_step <= t0_step;
    s1_read <= second && t0_step >= 10'sd0 && t0_step <= 10'sd255;
    s1_term <= !slot_flush;
    s1_value <= t0_value;
    s1_diff <= (SAMPLE_BITS+1)'(t0_value_prev) - (SAMPLE_BITS+1)'(t0_value);
    s1_frac <= frac;
  end

  assign rd_select = (s1_valid && s1_read) ? SERVED'(1) << s1_slot : '0;
  assign rd_addr = s1_step[7:0];

  // interpolation, 16v + f(v' - v) + 8 with f as four shifted terms
  logic signed [SAMPLE_BITS+5:0] weighted;
  logic signed [SAMPLE_BITS-1:0] interp;
  logic signed [9:0]             step_before;
  logic signed [9:0]             step_after;

  always_comb begin
    weighted = (SAMPLE_BITS+6)'(s1_value) <<< 4;
    for (int b = 0; b < 4; b++) begin
      if (s1_frac[b]) begin
        weighted = weighted + ((SAMPLE_BITS+6)'(s1_diff) <<< b);
      end
    end
    weighted = weighted + (SAMPLE_BITS+6)'(8);
  end

  assign interp = weighted[SAMPLE_BITS+3:4];
  assign step_before = s1_step - 10'sd1;
  assign step_after = s1_step + 10'sd1;

  function automatic logic in_window(input logic signed [9:0] word);
    return word >= signed'({2'b00, window_first}) && word <= signed'({2'b00, window_last});
  endfunction

  // stages 2 and 3 wait for the bank read register
  logic                          s2_valid;
  logic                          s3_valid;
  logic [1:0]                    s2_slot;
  logic [1:0]                    s3_slot;
  logic signed [SAMPLE_BITS-1:0] s2_interp;
  logic signed [SAMPLE_BITS-1:0] s3_interp;
  logic [BANK_ADDR_BITS-1:0]     s2_addr;
  logic [BANK_ADDR_BITS-1:0]     s3_addr;
  logic [6:0]                    s2_flags;
  logic [6:0]                    s3_flags;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !kill;
      s3_valid <= s2_valid && !kill;
    end
  end

  // Flush slots add no term, since their steps lie past word 251 or repeat a step of a
  // positive lag with A = 0. The last sum write then comes long before the lag update.
  always_ff @(posedge lane_clk) begin
    s2_slot <= s1_slot;
    s2_interp <= interp;
    s2_addr <= step_before[7:0];
    s2_flags <= {
      s1_read,
      s1_step >= 10'sd0 && s1_step <= 10'sd255,
      s1_step == 10'sd256,
      s1_step >= 10'sd1,
      s1_term && window_on && (in_window(step_before) || in_window(step_after)),
      window_on && in_window(s1_step),
      window_on && in_window(step_after)
    };
    s3_slot <= s2_slot;
    s3_interp <= s2_interp;
    s3_addr <= s2_addr;
    s3_flags <= s2_flags;
  end

  // stage 3: sum, write-back of word step-1, stored neighbours of the step
  logic                          s3_read;
  logic                          s3_real;
  logic                          s3_last;
  logic                          s3_write;
  logic                          s3_term;
  logic                          s3_window_now;
  logic                          s3_window_after;
  logic [CHAIN_BITS-1:0]         chain_now;
  logic signed [VALUE_BITS-1:0]  sum_prev;
  logic                          word_prev;
  logic signed [SAMPLE_BITS-1:0] stored_before;
  logic signed [VALUE_BITS-1:0]  stored;
  logic signed [SAMPLE_BITS-1:0] upper;
  logic signed [VALUE_BITS-1:0]  sum;
  logic signed [SAMPLE_BITS-1:0] stored_now;
  logic signed [SAMPLE_BITS-1:0] stored_after;

  assign {s3_read, s3_real, s3_last, s3_write, s3_term, s3_window_now, s3_window_after} = s3_flags;

  always_comb begin
    chain_now = '0;
    stored = '0;
    upper = '0;
    for (int j = 0; j < SERVED; j++) begin
      if (s3_slot == 2'(j)) begin
        chain_now = chain[j*CHAIN_BITS +: CHAIN_BITS];
        stored = bank_low[j*VALUE_BITS +: VALUE_BITS];
        upper = bank_high[j*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
    if (!s3_read) begin
      stored = '0;
    end
  end

  // the first capture stores sign-extended 12-bit samples
  assign {sum_prev, word_prev, stored_before} = chain_now;
  assign sum = stored + VALUE_BITS'(s3_interp);
  assign stored_now = s3_window_now ? stored[SAMPLE_BITS-1:0] : '0;
  assign stored_after = s3_window_after ? upper : '0;

  assign wr_select = (s3_valid && s3_write && word_prev) ? SERVED'(1) << s3_slot : '0;
  assign wr_addr = s3_addr;
  assign wr_data = {s3_last ? sum_prev : sum, sum_prev};

  assign chain_we = s3_valid ? SERVED'(1) << s3_slot : '0;
  assign chain_wd = {sum, s3_real, stored_now};

  // stage 4: A[k] * (s'[k-1] - s'[k+1])
  logic                            s4_valid;
  logic [1:0]                      s4_slot;
  logic signed [SAMPLE_BITS-1:0]   s4_interp;
  logic signed [SAMPLE_BITS:0]     s4_diff;
  logic                            s5_valid;
  logic [1:0]                      s5_slot;
  logic signed [PRODUCT_BITS-1:0]  s5_product;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_term && !kill;
      s5_valid <= s4_valid && !kill;
    end
  end

  always_ff @(posedge lane_clk) begin
    s4_slot <= s3_slot;
    s4_interp <= s3_interp;
    s4_diff <= (SAMPLE_BITS+1)'(stored_before) - (SAMPLE_BITS+1)'(stored_after);
    s5_slot <= s4_slot;
    s5_product <= PRODUCT_BITS'(s4_interp) * PRODUCT_BITS'(s4_diff);
  end

  // stage 5: accumulate LATE - EARLY
  logic signed [CORR_BITS-1:0] corr_now;

  always_comb begin
    corr_now = '0;
    for (int j = 0; j < SERVED; j++) begin
      if (s5_slot == 2'(j)) begin
        corr_now = corr[j*CORR_BITS +: CORR_BITS];
      end
    end
  end

  assign corr_we = s5_valid ? SERVED'(1) << s5_slot : '0;
  assign corr_wd = corr_now + CORR_BITS'(s5_product);

endmodule
