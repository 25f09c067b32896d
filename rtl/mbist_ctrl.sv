module mbist_ctrl #(
  parameter int ADDR_BITS = 8,
  parameter int MEMORIES = 16,
  parameter int REMOTES = 0
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    start,
  output logic                                    busy,
  output logic                                    done,
  output logic [MEMORIES+REMOTES-1:0]             result,

  // command to the wrappers
  output logic                                    test,
  output logic                                    access,
  output logic                                    write,
  output logic [ADDR_BITS-1:0]                    addr,
  output logic                                    value,
  output logic                                    checkerboard,
  input  logic [MEMORIES-1:0]                     fail,

  // controllers of the hardened blocks
  output logic                                    remote_start,
  input  logic [(REMOTES > 0 ? REMOTES : 1)-1:0]  remote_busy,
  input  logic [(REMOTES > 0 ? REMOTES : 1)-1:0]  remote_fail
);

  // The wrappers register a command, the SRAM reads on the next edge, and the read register and
  // the fail bit take one edge each, so the last read's fail bit settles four cycles after access
  // falls. Fewer drain cycles miss a fault in the last word read.
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    DRAIN,
    COLLECT
  } phase_t;

  phase_t phase;
  logic   remote_all_finished;
  logic   test_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || busy),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  // march position
  logic [2:0]           element;
  logic                 step;
  logic                 single;
  logic                 last_op;
  logic                 down;
  logic                 last_word;
  logic                 finish;
  logic                 addr_step;
  logic [2:0]           next_element;
  logic                 next_step;
  logic                 next_checkerboard;
  logic                 next_write;

  assign single = element == 3'd0 || element == 3'd5;
  assign last_op = single || step;
  assign down = element == 3'd3 || element == 3'd4;
  assign last_word = addr == {ADDR_BITS{!down}};
  assign finish = last_op && last_word && element == 3'd5 && checkerboard;

  // the address holds where the direction turns, after M2 and after M4
  assign addr_step = last_op && !(last_word && (element == 3'd2 || element == 3'd4));

  always_comb begin
    next_element = element;
    next_checkerboard = checkerboard;
    if (last_op && last_word) begin
      if (element == 3'd5) begin
        next_element = 3'd0;
        next_checkerboard = 1'b1;
      end else begin
        next_element = element + 3'd1;
      end
    end
  end

  assign next_step = !last_op;
  assign next_write = next_element == 3'd0 || (next_element != 3'd5 && next_step);

  // odd elements read 0 and write 1, even ones read 1 and write 0
  always_ff @(posedge test_clk) begin
    if (phase == MARCH) begin
      element <= next_element;
      step <= next_step;
      checkerboard <= next_checkerboard;
      write <= next_write;
      value <= next_element[0] == next_write;
      if (addr_step) begin
        addr <= down ? addr - 1'b1 : addr + 1'b1;
      end
    end else begin
      element <= 3'd0;
      step <= 1'b0;
      checkerboard <= 1'b0;
      write <= 1'b1;
      value <= 1'b0;
      addr <= '0;
    end
  end

  // sequence
  logic [$clog2(DRAIN_CYCLES)-1:0] drain;
  logic [MEMORIES-1:0]             local_result;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      test <= 1'b0;
      access <= 1'b0;
      drain <= '0;
      local_result <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LEAD;
            busy <= 1'b1;
            done <= 1'b0;
            test <= 1'b1;
            local_result <= '0;
          end
        end

        LEAD: begin
          phase <= MARCH;
          access <= 1'b1;
        end

        MARCH: begin
          if (finish) begin
            phase <= DRAIN;
            access <= 1'b0;
            drain <= '0;
          end
        end

        DRAIN: begin
          drain <= drain + 1'b1;
          if (drain == DRAIN_CYCLES - 1) begin
            test <= 1'b0;
            local_result <= fail;
            if (REMOTES == 0) begin
              phase <= IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end else begin
              phase <= COLLECT;
            end
          end
        end

        COLLECT: begin
          if (remote_all_finished) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // results of the hardened blocks
  if (REMOTES > 0) begin : g_remote
    logic [REMOTES-1:0] remote_busy_q;
    logic [REMOTES-1:0] remote_fail_q;
    logic [REMOTES-1:0] remote_seen;
    logic [REMOTES-1:0] remote_finished;
    logic [REMOTES-1:0] remote_result;

    // A block whose busy has not been seen by the end of the local test never ran, and counts as
    // failed. Its own test is longer than the local one, so a working block is always seen.
    always_ff @(posedge test_clk or negedge rst_n) begin
      if (!rst_n) begin
        remote_start <= 1'b0;
        remote_busy_q <= '0;
        remote_fail_q <= '0;
        remote_seen <= '0;
        remote_finished <= '0;
        remote_result <= '0;
      end else begin
        remote_start <= phase == IDLE && start;
        remote_busy_q <= remote_busy;
        remote_fail_q <= remote_fail;
        if (phase == IDLE) begin
          remote_seen <= '0;
          remote_finished <= '0;
          remote_result <= '0;
        end else begin
          remote_seen <= remote_seen | remote_busy_q;
          for (int r = 0; r < REMOTES; r++) begin
            if (!remote_finished[r] && remote_seen[r] && !remote_busy_q[r]) begin
              remote_finished[r] <= 1'b1;
              remote_result[r] <= remote_fail_q[r];
            end else if (!remote_finished[r] && !remote_seen[r] && phase == COLLECT) begin
              remote_finished[r] <= 1'b1;
              remote_result[r] <= 1'b1;
            end
          end
        end
      end
    end

    assign remote_all_finished = &remote_finished;

    // every fail bit shows with DONE, none while the partitions finish
    assign result = {remote_result, local_result} & {(MEMORIES + REMOTES){done}};
  end else begin : g_local
    assign remote_start = 1'b0;
    assign remote_all_finished = 1'b1;
    assign result = local_result;
  end

endmodule
