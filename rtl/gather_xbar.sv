module gather_xbar
  import tfm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         pass_start,
  input  logic                                         pass_active,
  input  logic [PARTITIONS*LANES*BANK_ADDR_BITS-1:0]   part_bank_addr,
  output logic [PARTITIONS*LANES*BANK_DATA_BITS-1:0]   part_bank_data,
  input  logic [ELEMENTS-1:0]                          align_rd,
  input  logic [ALIGN_LANES*BANK_ADDR_BITS-1:0]        align_rd_addr,
  input  logic [ELEMENTS-1:0]                          align_wr,
  input  logic [ALIGN_LANES*BANK_ADDR_BITS-1:0]        align_wr_addr,
  input  logic [ALIGN_LANES*BANK_DATA_BITS-1:0]        align_wr_data,
  input  logic                                         trace_go,
  input  logic [3:0]                                   trace_elem,
  input  logic [BANK_ADDR_BITS-1:0]                    trace_word,
  output logic                                         trace_done,
  output logic [BANK_DATA_BITS-1:0]                    trace_data,
  output logic [ELEMENTS-1:0]                          ram_enable,
  output logic [ELEMENTS-1:0]                          ram_write,
  output logic [ELEMENTS-1:0]                          ram_read,
  output logic [ELEMENTS*BANK_ADDR_BITS-1:0]           ram_addr,
  output logic [ELEMENTS*BANK_DATA_BITS-1:0]           ram_wdata,
  input  logic [ELEMENTS*BANK_DATA_BITS-1:0]           bank_rdata
);

  localparam int ROT_BITS = $clog2(GROUP);
  localparam int ROT_STEP = GROUP / 4;
  localparam int CHANNELS = PARTITIONS * LANES;

  // the rotation phase is 0 in the cycle where E1 holds issue 0
  localparam logic [ROT_BITS-1:0] ROT_START = ROT_BITS'(GROUP - ISSUE_DELAY % GROUP);

  function automatic logic serves(input logic [ROT_BITS-1:0] phase, input int partition,
                                  input logic [ROT_BITS-1:0] member);
    return ROT_BITS'(phase + ROT_BITS'(partition * ROT_STEP)) == member;
  endfunction

  // rotation phase of the E2 mux, and of the E4 mux two cycles later
  logic [ROT_BITS-1:0] rot;
  logic [ROT_BITS-1:0] rot_e3;
  logic [ROT_BITS-1:0] rot_e4;
  logic [3:0]          pass_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot <= '0;
      rot_e3 <= '0;
      rot_e4 <= '0;
      pass_tail <= '0;
    end else begin
      rot <= pass_start ? ROT_START : rot + 1'b1;
      rot_e3 <= rot;
      rot_e4 <= rot_e3;
      pass_tail <= {pass_tail[2:0], pass_active};
    end
  end

  // pipeline registers idle outside a pass
  logic pipe_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(pass_start || pass_active || |pass_tail),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // E1 request registers
  // reset with the partitions' address registers, so a reset that cuts a pass leaves no stale address
  logic [BANK_ADDR_BITS-1:0] request [CHANNELS];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        request[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        request[c] <= part_bank_addr[c*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      end
    end
  end

  // trace read of one idle bank
  logic                      trace_read;
  logic [1:0]                trace_wait;
  logic [3:0]                trace_bank;
  logic [BANK_ADDR_BITS-1:0] trace_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_read <= 1'b0;
      trace_wait <= '0;
      trace_done <= 1'b0;
      trace_bank <= '0;
      trace_addr <= '0;
    end else begin
      trace_read <= trace_go;
      trace_wait <= {trace_wait[0], trace_read};
      trace_done <= trace_wait[1];
      if (trace_go) begin
        trace_bank <= trace_elem;
        trace_addr <= trace_word;
      end
    end
  end

  logic trace_clk;

  clock_gate u_trace_gate (
    .clk(clk),
    .enable(trace_wait[1]),
    .test_enable(scan_en),
    .gated_clk(trace_clk)
  );

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_data <= '0;
    end else begin
      trace_data <= bank_rdata[trace_bank*BANK_DATA_BITS +: BANK_DATA_BITS];
    end
  end

  // E2 mux: crossbar during a pass, else the alignment lane, else a trace read
  for (genvar b = 0; b < ELEMENTS; b++) begin : g_bank
    localparam int GROUP_INDEX = b / GROUP;
    localparam int MEMBER = b % GROUP;
    localparam int LANE = b / 3;

    logic                      xbar_hit;
    logic [BANK_ADDR_BITS-1:0] xbar_addr;
    logic                      trace_hit;

    always_comb begin
      xbar_hit = 1'b0;
      xbar_addr = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (serves(rot, p, ROT_BITS'(MEMBER))) begin
          xbar_hit = pass_active;
          xbar_addr = request[p*LANES + GROUP_INDEX];
        end
      end
    end

    assign trace_hit = trace_read && trace_bank == 4'(b);

    always_comb begin
      if (pass_active) begin
        ram_enable[b] = xbar_hit;
        ram_write[b] = 1'b0;
        ram_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = xbar_addr;
      end else if (align_wr[b]) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b1;
        ram_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = align_wr_addr[LANE*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      end else if (align_rd[b]) begin
        ram_enable[b] = 1'b1;
        ram_write[b] = 1'b0;
        ram_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = align_rd_addr[LANE*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      end else begin
        ram_enable[b] = trace_hit;
        ram_write[b] = 1'b0;
        ram_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = trace_addr;
      end
    end

    assign ram_read[b] = ram_enable[b] && !ram_write[b];
    assign ram_wdata[b*BANK_DATA_BITS +: BANK_DATA_BITS] = align_wr_data[LANE*BANK_DATA_BITS +: BANK_DATA_BITS];
  end

  // E4 rotation output and E5 delivery registers
  logic [BANK_DATA_BITS-1:0] rotated [CHANNELS];
  logic [BANK_DATA_BITS-1:0] delivered [CHANNELS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int CHANNEL = p * LANES + k;

      logic [BANK_DATA_BITS-1:0] chosen;

      always_comb begin
        chosen = '0;
        for (int j = 0; j < GROUP; j++) begin
          if (serves(rot_e4, p, ROT_BITS'(j))) begin
            chosen = bank_rdata[(GROUP*k + j)*BANK_DATA_BITS +: BANK_DATA_BITS];
          end
        end
      end

      always_ff @(posedge pipe_clk) begin
        rotated[CHANNEL] <= chosen;
        delivered[CHANNEL] <= rotated[CHANNEL];
      end

      assign part_bank_data[CHANNEL*BANK_DATA_BITS +: BANK_DATA_BITS] = delivered[CHANNEL];
    end
  end

  // six-cycle read: the rotation starts from pass_start, each bank gets the address E0 drove
  // two cycles before its E2 edge, and E6 sees the bank's E3 word two cycles after E3
  rotation_start: assert property (@(posedge clk) disable iff (!rst_n)
    $past(pass_start, ISSUE_DELAY + 1) |-> rot == '0);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check_partition
    for (genvar k = 0; k < LANES; k++) begin : g_check_lane
      for (genvar j = 0; j < GROUP; j++) begin : g_check_bank
        localparam int CHANNEL = p * LANES + k;
        localparam int BANK = GROUP * k + j;

        request_to_bank: assert property (@(posedge clk) disable iff (!rst_n)
          pass_active && serves(rot, p, ROT_BITS'(j))
          |-> ram_read[BANK]
              && ram_addr[BANK*BANK_ADDR_BITS +: BANK_ADDR_BITS]
                 == $past(part_bank_addr[CHANNEL*BANK_ADDR_BITS +: BANK_ADDR_BITS]));

        // the history must lie after the last reset, since a reset within a pass leaves
        // $past(pass_active, 4) set for four cycles after it
        bank_to_partition: assert property (@(posedge clk) disable iff (!rst_n)
          $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
          && $past(pass_active, 4) && serves($past(rot, 4), p, ROT_BITS'(j))
          |-> part_bank_data[CHANNEL*BANK_DATA_BITS +: BANK_DATA_BITS]
              == $past(bank_rdata[BANK*BANK_DATA_BITS +: BANK_DATA_BITS], 2));
      end
    end
  end

endmodule
