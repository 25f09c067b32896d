module capture
  import tfm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              afe_valid,
  input  logic [ELEMENTS*SAMPLE_BITS-1:0]   afe_data,
  input  logic                              cap_start,
  input  logic                              cap_second,
  input  logic                              cap_abort,
  input  logic                              gate_en,
  input  logic [7:0]                        gate_start,
  input  logic [7:0]                        gate_end,
  output logic                              cap_done,
  output logic                              cadence_err,
  output logic                              beat_take,
  output logic [ELEMENTS*SAMPLE_BITS-1:0]   beat_samples,
  output logic [2:0]                        slot_phase,
  output logic                              slot_flush,
  output logic [7:0]                        slot_index,
  output logic                              second,
  output logic                              run,
  output logic                              kill,
  output logic                              lag_update,
  output logic                              window_on,
  output logic [7:0]                        window_first,
  output logic [7:0]                        window_last
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN,
    FLUSH,
    DRAIN
  } mode_t;

  logic                            valid_q;
  logic [ELEMENTS*SAMPLE_BITS-1:0] data_q;
  mode_t                           mode;
  logic [7:0]                      count;
  logic [1:0]                      since;
  logic [2:0]                      drain;
  logic                            gap_ok;
  logic                            slot_event;
  logic                            last_beat;
  logic                            last_slot;
  logic                            drop;
  logic                            closing;

  // south-edge port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= afe_valid;
    end
  end

  // beat_take needs valid_q, so the data register loads only with afe_valid
  logic data_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(afe_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= afe_data;
  end

  assign beat_samples = data_q;

  // beat acceptance and cadence
  assign gap_ok = since == 2'd3;
  assign beat_take = valid_q && (cap_start || (mode == OPEN && gap_ok && !cap_abort));
  assign drop = valid_q && !cap_start && !cap_abort && mode == OPEN && !gap_ok;
  assign slot_event = mode == FLUSH && gap_ok && !cap_abort && !cap_start;
  assign last_beat = count == 8'd255;
  assign last_slot = count == (second ? 8'(FLUSH_SLOTS - 1) : 8'd0);
  assign closing = mode == DRAIN && drain == 3'(ALIGN_DRAIN - 1) && !cap_abort && !cap_start;
  assign kill = cap_abort || cap_start;
  assign run = mode != IDLE || cap_start;
  assign lag_update = closing && second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      second <= 1'b0;
      count <= '0;
      since <= 2'd3;
      drain <= '0;
    end else if (cap_start) begin
      mode <= OPEN;
      second <= cap_second;
      count <= {7'd0, beat_take};
      since <= beat_take ? 2'd1 : 2'd3;
      drain <= '0;
    end else if (cap_abort) begin
      mode <= IDLE;
    end else begin
      if (beat_take || slot_event) begin
        since <= 2'd1;
      end else if (!gap_ok) begin
        since <= since + 2'd1;
      end

      case (mode)
        OPEN: begin
          if (beat_take) begin
            count <= count + 8'd1;
            if (last_beat) begin
              mode <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (slot_event) begin
            count <= count + 8'd1;
            if (last_slot) begin
              mode <= DRAIN;
              drain <= '0;
            end
          end
        end
        DRAIN: begin
          drain <= drain + 3'd1;
          if (closing) begin
            mode <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // correlation window, the gate within words 5 to 250
  assign window_on = second && gate_en;
  assign window_first = gate_start > 8'd5 ? gate_start : 8'd5;
  assign window_last = gate_end < 8'd250 ? gate_end : 8'd250;

  // slot strobes for the lanes, one phase per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= '0;
      slot_flush <= 1'b0;
      slot_index <= '0;
    end else begin
      slot_phase <= {slot_phase[1] && !kill, slot_phase[0] && !kill, beat_take || slot_event};
      if (beat_take || slot_event) begin
        slot_flush <= slot_event;
        slot_index <= cap_start ? 8'd0 : count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_err <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      cadence_err <= drop;
      cap_done <= closing;
    end
  end

endmodule
