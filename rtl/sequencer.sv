module sequencer
  import tfm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // firing markers, west edge
  input  logic                          fire_valid,
  input  logic                          fire_polarity,
  input  logic [3:0]                    fire_index,

  // capture and alignment
  output logic                          cap_start,
  output logic                          cap_second,
  output logic                          cap_abort,
  input  logic                          cap_done,
  input  logic                          cadence_err,
  output logic [7:0]                    gate_start,
  output logic [7:0]                    gate_end,
  output logic                          gate_en,
  output logic                          lag_load,
  output logic [ELEMENTS*LAG_BITS-1:0]  lag_init,
  input  logic [ELEMENTS*LAG_BITS-1:0]  lag_value,
  output logic                          pass_active,

  // trace read of one bank word
  output logic                          trace_go,
  output logic [3:0]                    trace_elem,
  output logic [7:0]                    trace_word,
  input  logic                          trace_done,
  input  logic [31:0]                   trace_data,

  // partitions, broadcast
  output logic                          part_cfg_valid,
  output logic [4:0]                    part_cfg_addr,
  output logic [15:0]                   part_cfg_data,
  output logic                          part_pass_start,
  output logic                          part_pass_first,
  output logic [3:0]                    part_pass_tx,
  output logic                          part_read_start,
  input  logic [PARTITIONS-1:0]         part_pass_busy,

  // image output
  output logic                          read_start,
  input  logic                          read_done,

  // register file, clk side
  input  logic                          frame_enable,
  output logic                          copy_request,
  input  logic                          copy_ready,
  input  logic                          cfg_open_pol,
  input  logic                          cfg_gate_en,
  input  logic [7:0]                    cfg_gate_start,
  input  logic [7:0]                    cfg_gate_end,
  input  logic [ELEMENTS*LAG_BITS-1:0]  cfg_lag_init,
  input  logic [29*16-1:0]              cfg_words,
  input  logic                          clear_valid,
  input  logic [4:0]                    clear_mask,
  input  logic                          clear_start,
  input  logic                          trace_request,
  input  logic [11:0]                   trace_select,
  output logic                          trace_reply,
  output logic [31:0]                   trace_result,
  output logic [4:0]                    status_sticky,
  output logic [4:0]                    status_live,
  output logic [15:0]                   status_unpaired,
  output logic [15:0]                   status_discarded,
  output logic [15:0]                   status_overrun,
  output logic [15:0]                   status_frames,
  output logic [15:0]                   status_pass_cycles,
  output logic [ELEMENTS*LAG_BITS-1:0]  status_lags,
  output logic                          status_mbist_refused,

  // memory test
  output logic                          mbist_start,
  input  logic                          mbist_busy
);

  localparam int CFG_WORDS = 29;

  typedef enum logic [3:0] {
    OFF,
    COPY_REQUEST,
    COPY_WRITE,
    IDLE,
    FIRST,
    WAIT_SECOND,
    SECOND,
    PASS,
    READOUT
  } mode_t;

  function automatic logic [15:0] saturate_increment(input logic [15:0] value);
    return value == 16'hffff ? value : value + 16'd1;
  endfunction

  // west-edge port registers
  logic       marker_valid;
  logic       marker_polarity;
  logic [3:0] marker_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      marker_polarity <= 1'b0;
      marker_index <= '0;
    end else begin
      marker_valid <= fire_valid;
      marker_polarity <= fire_polarity;
      marker_index <= fire_index;
    end
  end

  logic [PARTITIONS-1:0] busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= part_pass_busy;
    end
  end

  // frame enable edges
  logic enable_q;
  logic enable_rise;
  logic start_pending;
  logic lag_pending;

  assign enable_rise = frame_enable && !enable_q;

  // main state
  mode_t       mode;
  mode_t       next_mode;
  logic        open_pol;
  logic [3:0]  pair_index;
  logic [4:0]  copy_word;
  logic [15:0] pass_timer;
  logic        pass_end;

  logic marker;
  logic opening;
  logic open_first;
  logic open_second;
  logic abort;
  logic unpaired;
  logic discarded;
  logic overrun;
  logic launch;
  logic close;
  logic pass_held;
  logic second_kept;
  logic enter_copy;
  logic enter_write;
  logic copy_finish;

  // indices that have run a pass in this frame
  logic [15:0] ran;

  assign marker = marker_valid && frame_enable;
  assign opening = marker_polarity == open_pol;
  assign pass_end = pass_timer >= 16'd3 && busy_q == '0;

  always_comb begin
    next_mode = mode;
    open_first = 1'b0;
    open_second = 1'b0;
    abort = 1'b0;
    unpaired = 1'b0;
    discarded = 1'b0;
    overrun = 1'b0;
    launch = 1'b0;
    close = 1'b0;

    case (mode)
      OFF: begin
        if (frame_enable && !mbist_busy) begin
          next_mode = COPY_REQUEST;
          overrun = marker;
        end
      end

      COPY_REQUEST: begin
        overrun = marker;
        if (copy_request && copy_ready) begin
          next_mode = COPY_WRITE;
        end else if (!frame_enable) begin
          next_mode = OFF;
        end
      end

      COPY_WRITE: begin
        overrun = marker;
        if (copy_word == 5'(CFG_WORDS - 1)) begin
          next_mode = IDLE;
        end
      end

      IDLE, WAIT_SECOND, FIRST: begin
        if (mode == FIRST && !cap_done) begin
          // a marker during an open capture discards the pair
          if (marker) begin
            discarded = 1'b1;
            abort = 1'b1;
            open_first = opening;
            next_mode = opening ? FIRST : IDLE;
          end
        end else if (!frame_enable) begin
          next_mode = OFF;
        end else if (start_pending) begin
          next_mode = COPY_REQUEST;
          overrun = marker;
        end else if (pass_held) begin
          launch = 1'b1;
          overrun = marker;
          next_mode = PASS;
        end else if (mode == IDLE) begin
          if (marker && opening) begin
            open_first = 1'b1;
            next_mode = FIRST;
          end else if (marker) begin
            unpaired = 1'b1;
          end
        end else begin
          next_mode = WAIT_SECOND;
          if (marker && !opening && marker_index == pair_index) begin
            open_second = 1'b1;
            next_mode = SECOND;
          end else if (marker) begin
            discarded = 1'b1;
            open_first = opening;
            next_mode = opening ? FIRST : IDLE;
          end
        end
      end

      SECOND: begin
        if (cap_done) begin
          overrun = marker;
          // a pair whose index has run in this frame closes it; its pass opens the next one
          if (ran[pair_index]) begin
            close = 1'b1;
            next_mode = READOUT;
          end else begin
            launch = 1'b1;
            next_mode = PASS;
          end
        end else if (marker) begin
          discarded = 1'b1;
          abort = 1'b1;
          open_first = opening;
          next_mode = opening ? FIRST : IDLE;
        end
      end

      PASS: begin
        overrun = marker;
        if (pass_end) begin
          next_mode = part_pass_tx == 4'd15 ? READOUT : IDLE;
        end
      end

      READOUT: begin
        overrun = marker;
        if (read_done) begin
          next_mode = frame_enable ? COPY_REQUEST : OFF;
        end
      end

      default: next_mode = OFF;
    endcase
  end

  assign enter_copy = next_mode == COPY_REQUEST && mode != COPY_REQUEST;
  assign enter_write = next_mode == COPY_WRITE && mode != COPY_WRITE;
  assign copy_finish = mode == COPY_WRITE && next_mode == IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= OFF;
      enable_q <= 1'b0;
      start_pending <= 1'b0;
      lag_pending <= 1'b0;
      copy_request <= 1'b0;
      copy_word <= '0;
      pair_index <= '0;
      pass_held <= 1'b0;
      second_kept <= 1'b0;
    end else begin
      mode <= next_mode;
      enable_q <= frame_enable;
      start_pending <= !enter_copy && frame_enable && (start_pending || enable_rise);
      lag_pending <= enable_rise || (lag_pending && !enter_write);

      // the request rises only once the previous acknowledge has fallen
      copy_request <= next_mode == COPY_WRITE || (next_mode == COPY_REQUEST && (copy_request || !copy_ready));

      if (mode == COPY_WRITE) begin
        copy_word <= copy_word + 5'd1;
      end else begin
        copy_word <= '0;
      end

      if (open_first) begin
        pair_index <= marker_index;
      end

      // A closing pair is held only if the core saw FRAME_EN high through all of its second
      // capture, and is dropped when FRAME_EN falls, because no frame follows for its pass.
      second_kept <= frame_enable && (open_second || second_kept);
      pass_held <= frame_enable && ((close && second_kept) || (pass_held && !launch));
    end
  end

  // configuration copy
  logic copy_clk;
  logic word_clk;

  clock_gate u_copy_gate (
    .clk(clk),
    .enable(enter_write),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  clock_gate u_word_gate (
    .clk(clk),
    .enable(mode == COPY_WRITE),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pol <= 1'b0;
      gate_en <= 1'b0;
      gate_start <= 8'd5;
      gate_end <= 8'd250;
    end else begin
      open_pol <= cfg_open_pol;
      gate_en <= cfg_gate_en;
      gate_start <= cfg_gate_start;
      gate_end <= cfg_gate_end;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_cfg_addr <= '0;
      part_cfg_data <= '0;
    end else begin
      part_cfg_addr <= copy_word;
      part_cfg_data <= cfg_words[copy_word*16 +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_load <= 1'b0;
      part_cfg_valid <= 1'b0;
    end else begin
      lag_load <= enter_write && lag_pending;
      part_cfg_valid <= mode == COPY_WRITE;
    end
  end

  // the registers hold still until copy_request falls, so lag_init is valid with lag_load
  assign lag_init = cfg_lag_init;

  // capture control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
      cap_second <= 1'b0;
      cap_abort <= 1'b0;
    end else begin
      cap_start <= open_first || open_second;
      cap_second <= open_second;
      cap_abort <= abort;
    end
  end

  // pass and readout
  logic        first_pending;
  logic        incomplete_event;

  assign incomplete_event = close || (mode == PASS && pass_end && part_pass_tx == 4'd15 && ran[14:0] != '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_pass_start <= 1'b0;
      part_pass_first <= 1'b0;
      part_pass_tx <= '0;
      part_read_start <= 1'b0;
      read_start <= 1'b0;
      pass_active <= 1'b0;
      pass_timer <= '0;
      ran <= '0;
      first_pending <= 1'b0;
    end else begin
      part_pass_start <= launch;
      part_read_start <= next_mode == READOUT && mode != READOUT;
      read_start <= next_mode == READOUT && mode != READOUT;

      if (launch) begin
        part_pass_first <= first_pending;
        part_pass_tx <= pair_index;
        pass_active <= 1'b1;
        ran[pair_index] <= 1'b1;
        first_pending <= 1'b0;
      end else if (mode == PASS && pass_end) begin
        pass_active <= 1'b0;
      end

      if (copy_finish) begin
        ran <= '0;
        first_pending <= 1'b1;
      end

      if (launch) begin
        pass_timer <= '0;
      end else if (mode == PASS && pass_timer != 16'hffff) begin
        pass_timer <= pass_timer + 16'd1;
      end
    end
  end

  // counters and sticky bits
  logic        unpaired_flag;
  logic        discarded_flag;
  logic        overrun_flag;
  logic        incomplete_flag;
  logic        cadence_flag;
  logic [15:0] unpaired_count;
  logic [15:0] discarded_count;
  logic [15:0] overrun_count;
  logic [15:0] frame_count;
  logic [15:0] pass_cycles;
  logic [4:0]  clear;

  assign clear = clear_valid ? clear_mask : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpaired_flag <= 1'b0;
      discarded_flag <= 1'b0;
      overrun_flag <= 1'b0;
      incomplete_flag <= 1'b0;
      cadence_flag <= 1'b0;
    end else begin
      // a clear and an event in the same cycle leave the event counted
      unpaired_flag <= (unpaired_flag && !clear[0]) || unpaired;
      discarded_flag <= (discarded_flag && !clear[1]) || discarded;
      overrun_flag <= (overrun_flag && !clear[2]) || overrun;
      incomplete_flag <= (incomplete_flag && !clear[3]) || incomplete_event;
      cadence_flag <= (cadence_flag && !clear[4]) || cadence_err;
    end
  end

  // the counters change only on their events and clears
  logic count_clk;
  logic count_load;

  assign count_load = clear[0] || unpaired || clear[1] || discarded || clear[2] || overrun
                      || (mode == READOUT && read_done) || (mode == PASS && pass_end);

  clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      unpaired_count <= '0;
      discarded_count <= '0;
      overrun_count <= '0;
      frame_count <= '0;
      pass_cycles <= '0;
    end else begin
      if (clear[0] || unpaired) begin
        unpaired_count <= unpaired ? saturate_increment(clear[0] ? 16'd0 : unpaired_count) : 16'd0;
      end
      if (clear[1] || discarded) begin
        discarded_count <= discarded ? saturate_increment(clear[1] ? 16'd0 : discarded_count) : 16'd0;
      end
      if (clear[2] || overrun) begin
        overrun_count <= overrun ? saturate_increment(clear[2] ? 16'd0 : overrun_count) : 16'd0;
      end

      if (mode == READOUT && read_done) begin
        frame_count <= frame_count + 16'd1;
      end

      // pass_busy leaves the partition one cycle after the last accumulator write
      // and reaches busy_q two cycles later, so the end is seen three cycles late
      if (mode == PASS && pass_end) begin
        pass_cycles <= pass_timer - 16'd3;
      end
    end
  end

  // trace read between captures and passes
  logic trace_busy;
  logic banks_idle;

  // a held pair keeps its banks until its pass has run, and a memory test keeps all of them
  assign banks_idle = !mbist_busy && !pass_held && (mode == IDLE || mode == WAIT_SECOND || mode == READOUT || (mode == OFF && !frame_enable));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_go <= 1'b0;
      trace_busy <= 1'b0;
    end else begin
      // no marker waits in the port register, so a capture opens no earlier than the bank read
      trace_go <= trace_request && !trace_busy && banks_idle && !marker_valid && !start_pending;
      if (trace_go) begin
        trace_busy <= 1'b1;
      end else if (trace_done) begin
        trace_busy <= 1'b0;
      end
    end
  end

  logic select_clk;

  clock_gate u_select_gate (
    .clk(clk),
    .enable(trace_request && !trace_busy),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_elem <= '0;
      trace_word <= '0;
    end else begin
      trace_elem <= trace_select[11:8];
      trace_word <= trace_select[7:0];
    end
  end

  assign trace_reply = trace_done && trace_busy;
  assign trace_result = trace_data;

  // memory test start, taken only while the core is off and no test runs
  logic mbist_allowed;
  logic mbist_refused;

  assign mbist_allowed = !frame_enable && mode == OFF && !mbist_busy;
  assign mbist_start = clear_valid && clear_start && mbist_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_refused <= 1'b0;
    end else if (clear_valid && clear_start) begin
      mbist_refused <= !mbist_allowed;
    end
  end

  // status to the register file
  assign status_sticky = {cadence_flag, incomplete_flag, overrun_flag, discarded_flag, unpaired_flag};
  assign status_live = {frame_enable, mode == READOUT, mode == PASS || pass_held, mode == WAIT_SECOND, mode == FIRST || mode == SECOND};
  assign status_unpaired = unpaired_count;
  assign status_discarded = discarded_count;
  assign status_overrun = overrun_count;
  assign status_frames = frame_count;
  assign status_pass_cycles = pass_cycles;
  assign status_lags = lag_value;
  assign status_mbist_refused = mbist_refused;

endmodule
