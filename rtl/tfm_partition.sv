module tfm_partition (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [tfm_pkg::PART_CHAINS-1:0]   scan_in,
  output logic [tfm_pkg::PART_CHAINS-1:0]   scan_out,
  input  logic [1:0]                        column_id,
  input  logic                              cfg_valid,
  input  logic [4:0]                        cfg_addr,
  input  logic [15:0]                       cfg_data,
  input  logic                              pass_start,
  input  logic                              pass_first,
  input  logic [3:0]                        pass_tx,
  output logic                              pass_busy,
  output logic [tfm_pkg::LANES*8-1:0]       bank_addr,
  input  logic [tfm_pkg::LANES*32-1:0]      bank_data,
  input  logic                              read_start,
  output logic                              out_valid,
  output logic [63:0]                       out_data,
  output logic                              out_last,
  input  logic                              out_credit,
  input  logic                              mbist_start,
  output logic                              mbist_busy,
  output logic                              mbist_fail
);

  localparam int LANES = tfm_pkg::LANES;
  localparam int GROUP = tfm_pkg::GROUP;
  localparam int PHASE_BITS = $clog2(GROUP);

  // chains are stitched after placement
  assign scan_out = '0;

  // input port registers
  logic        cfg_valid_q;
  logic [4:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic        pass_start_q;
  logic        pass_first_q;
  logic [3:0]  pass_tx_q;
  logic        read_start_q;
  logic        out_credit_q;
  logic        mbist_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      pass_start_q <= 1'b0;
      read_start_q <= 1'b0;
      out_credit_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      pass_start_q <= pass_start;
      read_start_q <= read_start;
      out_credit_q <= out_credit;
      mbist_start_q <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    pass_first_q <= pass_first;
    pass_tx_q <= pass_tx;
  end

  // control
  logic                          pass_clk;
  logic                          pass_run;
  logic                          first_pass;
  logic [tfm_pkg::ELEMENTS*16-1:0] elem_x;
  logic [tfm_pkg::ELEMENTS*8-1:0] apod;
  logic [15:0]                   t0;
  logic [15:0]                   elem_tx;
  logic [15:0]                   pixel_x;
  logic [15:0]                   pixel_z;
  logic [PHASE_BITS-1:0]         front_phase;
  logic                          issue_valid;
  logic [PHASE_BITS-1:0]         back_phase;
  logic                          prefetch;
  logic                          sum_first;
  logic                          pixel_valid;

  partition_ctrl u_ctrl (
    .clk(clk),
    .pass_clk(pass_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .column_id(column_id),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .pass_start(pass_start_q),
    .pass_first(pass_first_q),
    .pass_tx(pass_tx_q),
    .pass_run(pass_run),
    .first_pass(first_pass),
    .elem_x(elem_x),
    .apod(apod),
    .t0(t0),
    .elem_tx(elem_tx),
    .pixel_x(pixel_x),
    .pixel_z(pixel_z),
    .front_phase(front_phase),
    .issue_valid(issue_valid),
    .back_phase(back_phase),
    .prefetch(prefetch),
    .sum_first(sum_first),
    .pixel_valid(pixel_valid)
  );

  assign pass_busy = pass_run;

  clock_gate u_pass_gate (
    .clk(clk),
    .enable(pass_run),
    .test_enable(scan_en),
    .gated_clk(pass_clk)
  );

  // distances and bank addresses
  logic [LANES*4-1:0] fraction;
  logic [LANES-1:0]   in_range;

  tof_gen u_tof (
    .clk(pass_clk),
    .rst_n(rst_n),
    .elem_x(elem_x),
    .elem_tx(elem_tx),
    .t0(t0),
    .pixel_x(pixel_x),
    .pixel_z(pixel_z),
    .phase(front_phase),
    .issue_valid(issue_valid),
    .bank_addr(bank_addr),
    .fraction(fraction),
    .in_range(in_range)
  );

  // bank words and lanes
  logic [LANES*32-1:0] bank_data_q;
  logic [LANES*24-1:0] contributions;

  always_ff @(posedge pass_clk) begin
    bank_data_q <= bank_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    interp_lane u_lane (
      .clk(pass_clk),
      .bank_word(bank_data_q[lane*32 +: 32]),
      .fraction(fraction[lane*4 +: 4]),
      .in_range(in_range[lane]),
      .apod(apod[lane*GROUP*8 +: GROUP*8]),
      .phase(back_phase),
      .contribution(contributions[lane*24 +: 24])
    );
  end

  logic signed [27:0] sum;

  pixel_sum u_sum (
    .clk(pass_clk),
    .contributions(contributions),
    .first(sum_first),
    .sum(sum)
  );

  // memory test of the accumulator
  logic       test;
  logic       test_access;
  logic       test_write;
  logic [8:0] test_addr;
  logic       test_value;
  logic       test_checker;
  logic       test_fail;
  logic       test_busy;
  logic       test_result;

  mbist_ctrl #(
    .ADDR_BITS(9),
    .MEMORIES(1),
    .REMOTES(0)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(mbist_start_q),
    .busy(test_busy),
    .done(),
    .result(test_result),
    .test(test),
    .access(test_access),
    .write(test_write),
    .addr(test_addr),
    .value(test_value),
    .checkerboard(test_checker),
    .fail(test_fail),
    .remote_start(),
    .remote_busy(1'b0),
    .remote_fail(1'b0)
  );

  // output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_busy <= test_busy;
      mbist_fail <= test_result;
    end
  end

  // accumulator and readout
  accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start_q),
    .first_pass(first_pass),
    .prefetch(prefetch),
    .pixel_valid(pixel_valid),
    .pixel_sum(sum),
    .read_start(read_start_q),
    .out_credit(out_credit_q),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .test(test),
    .test_access(test_access),
    .test_write(test_write),
    .test_addr(test_addr),
    .test_value(test_value),
    .test_checker(test_checker),
    .test_fail(test_fail)
  );

endmodule
