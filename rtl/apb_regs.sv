module apb_regs
  import tfm_pkg::*;
(
  // APB4 slave, presetn already synchronized to pclk
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  input  logic [3:0]                    apb_pstrb,
  input  logic [2:0]                    apb_pprot,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // core side, rst_n is the synchronized core reset
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  output logic                          frame_enable,
  input  logic                          copy_request,
  output logic                          copy_ready,
  output logic                          cfg_open_pol,
  output logic                          cfg_gate_en,
  output logic [7:0]                    cfg_gate_start,
  output logic [7:0]                    cfg_gate_end,
  output logic [ELEMENTS*LAG_BITS-1:0]  cfg_lag_init,
  output logic [29*16-1:0]              cfg_words,
  output logic                          clear_valid,
  output logic [4:0]                    clear_mask,
  output logic                          clear_start,
  output logic                          trace_request,
  output logic [11:0]                   trace_select,
  input  logic                          trace_reply,
  input  logic [31:0]                   trace_result,
  input  logic [4:0]                    status_sticky,
  input  logic [4:0]                    status_live,
  input  logic [15:0]                   status_unpaired,
  input  logic [15:0]                   status_discarded,
  input  logic [15:0]                   status_overrun,
  input  logic [15:0]                   status_frames,
  input  logic [15:0]                   status_pass_cycles,
  input  logic [ELEMENTS*LAG_BITS-1:0]  status_lags,
  input  logic                          status_mbist_refused,
  input  logic                          status_mbist_busy,
  input  logic                          status_mbist_done,
  input  logic [ELEMENTS+PARTITIONS-1:0] status_mbist_fail
);

  localparam int MBIST_BITS = ELEMENTS + PARTITIONS + 2;
  localparam int STATUS_BITS = ELEMENTS * LAG_BITS + 5 * 16 + 10 + MBIST_BITS;

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_UNPAIRED = 10'h002;
  localparam logic [9:0] ADDR_DISCARDED = 10'h003;
  localparam logic [9:0] ADDR_OVERRUN = 10'h004;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h005;
  localparam logic [9:0] ADDR_PASS_CYCLES = 10'h006;
  localparam logic [9:0] ADDR_LANES = 10'h007;
  localparam logic [9:0] ADDR_CONFIG = 10'h008;
  localparam logic [9:0] ADDR_GATE = 10'h009;
  localparam logic [9:0] ADDR_T0 = 10'h00a;
  localparam logic [9:0] ADDR_PIX_X0 = 10'h00b;
  localparam logic [9:0] ADDR_PIX_DX = 10'h00c;
  localparam logic [9:0] ADDR_PIX_Z0 = 10'h00d;
  localparam logic [9:0] ADDR_PIX_DZ = 10'h00e;
  localparam logic [5:0] PAGE_ELEM_X = 6'h01;
  localparam logic [5:0] PAGE_APOD = 6'h02;
  localparam logic [5:0] PAGE_LAG_INIT = 6'h03;
  localparam logic [5:0] PAGE_LAG = 6'h04;
  localparam logic [9:0] ADDR_TRACE_SEL = 10'h050;
  localparam logic [9:0] ADDR_TRACE_DATA = 10'h051;
  localparam logic [9:0] ADDR_MBIST_CTRL = 10'h054;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h055;

  function automatic logic [31:0] merge(input logic [31:0] value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : value[8*b +: 8];
    end
    return result;
  endfunction

  // The core reset reaches pclk as data, two pclk edges late on both edges, so that every pclk
  // register sees its assertion at the same edge. An APB reset takes the core as running.
  logic core_running;
  logic core_in_reset;

  sync_cell #(.RESET_VALUE(1'b1)) u_core_running (
    .clk(pclk),
    .rst_n(presetn),
    .d(rst_n),
    .q(core_running)
  );

  assign core_in_reset = !core_running;

  // synchronizers into pclk; a handshake input reads high after reset, so
  // nothing starts until the other side has been seen low
  logic copy_request_sync;
  logic status_ack_sync;
  logic clear_ack_sync;
  logic trace_ack_sync;
  logic status_ack;
  logic clear_ack;
  logic trace_ack;

  sync_cell #(.RESET_VALUE(1'b1)) u_copy_request_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(copy_request),
    .q(copy_request_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_status_ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(status_ack),
    .q(status_ack_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_clear_ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(clear_ack),
    .q(clear_ack_sync)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_trace_ack_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(trace_ack),
    .q(trace_ack_sync)
  );

  // configuration registers
  logic        open_pol;
  logic        gate_enable;
  logic [7:0]  gate_first;
  logic [7:0]  gate_last;
  logic [15:0] t0;
  logic [15:0] pix_x0;
  logic [15:0] pix_dx;
  logic [15:0] pix_z0;
  logic [15:0] pix_dz;
  logic [15:0] elem_x [ELEMENTS];
  logic [7:0]  apod [ELEMENTS];
  logic [7:0]  lag_start [ELEMENTS];

  // command registers
  logic        frame_enable_reg;
  logic [11:0] trace_sel;

  // access decode
  logic        access;
  logic [9:0]  word_addr;
  logic [3:0]  element;
  logic        config_write;
  logic        config_wait;
  logic        config_store;
  logic        command_write;
  logic        status_read;
  logic        known;
  logic        writable;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign word_addr = apb_paddr[11:2];
  assign element = word_addr[3:0];

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    config_write = 1'b0;
    command_write = 1'b0;
    status_read = 1'b0;
    case (word_addr)
      ADDR_CTRL, ADDR_TRACE_SEL, ADDR_MBIST_CTRL: begin
        writable = 1'b1;
        command_write = 1'b1;
      end
      ADDR_STATUS: begin
        writable = 1'b1;
        command_write = 1'b1;
        status_read = 1'b1;
      end
      ADDR_UNPAIRED, ADDR_DISCARDED, ADDR_OVERRUN, ADDR_FRAME_COUNT, ADDR_PASS_CYCLES, ADDR_TRACE_DATA,
      ADDR_MBIST_STATUS: begin
        status_read = 1'b1;
      end
      ADDR_LANES: ;
      ADDR_CONFIG, ADDR_GATE, ADDR_T0, ADDR_PIX_X0, ADDR_PIX_DX, ADDR_PIX_Z0, ADDR_PIX_DZ: begin
        writable = 1'b1;
        config_write = 1'b1;
      end
      default: begin
        case (word_addr[9:4])
          PAGE_ELEM_X, PAGE_APOD, PAGE_LAG_INIT: begin
            writable = 1'b1;
            config_write = 1'b1;
          end
          PAGE_LAG: status_read = 1'b1;
          default: known = 1'b0;
        endcase
      end
    endcase
  end

  // status copies on pclk
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   status_request;
  logic                   status_take;
  logic                   status_clk;

  assign status_take = status_request && status_ack_sync;

  clock_gate u_status_gate (
    .clk(pclk),
    .enable(status_take || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  // copies read 0 while the core is in reset
  always_ff @(posedge status_clk or negedge presetn) begin
    if (!presetn) begin
      status_copy <= '0;
    end else begin
      status_copy <= core_in_reset ? '0 : status_hold;
    end
  end

  // snapshot loop, one request after each acknowledge has fallen
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_take) begin
      status_request <= 1'b0;
    end
  end

  logic [4:0]             copy_sticky;
  logic [4:0]             copy_live;
  logic [15:0]            copy_unpaired;
  logic [15:0]            copy_discarded;
  logic [15:0]            copy_overrun;
  logic [15:0]            copy_frames;
  logic [15:0]            copy_pass_cycles;
  logic [ELEMENTS*LAG_BITS-1:0] copy_lags;
  logic                   copy_mbist_busy;
  logic                   copy_mbist_done;
  logic [ELEMENTS+PARTITIONS-1:0] copy_mbist_fail;

  assign {copy_mbist_busy, copy_mbist_done, copy_mbist_fail, copy_lags, copy_pass_cycles, copy_frames, copy_overrun,
          copy_discarded, copy_unpaired, copy_live, copy_sticky} = status_copy;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_CTRL: read_value[0] = frame_enable_reg;
      ADDR_STATUS: read_value = {19'd0, copy_live, 3'd0, copy_sticky};
      ADDR_UNPAIRED: read_value[15:0] = copy_unpaired;
      ADDR_DISCARDED: read_value[15:0] = copy_discarded;
      ADDR_OVERRUN: read_value[15:0] = copy_overrun;
      ADDR_FRAME_COUNT: read_value[15:0] = copy_frames;
      ADDR_PASS_CYCLES: read_value[15:0] = copy_pass_cycles;
      ADDR_LANES: read_value[2:0] = 3'(LANES);
      ADDR_CONFIG: read_value[1:0] = {gate_enable, open_pol};
      ADDR_GATE: read_value = {8'd0, gate_last, 8'd0, gate_first};
      ADDR_T0: read_value[15:0] = t0;
      ADDR_PIX_X0: read_value[15:0] = pix_x0;
      ADDR_PIX_DX: read_value[15:0] = pix_dx;
      ADDR_PIX_Z0: read_value[15:0] = pix_z0;
      ADDR_PIX_DZ: read_value[15:0] = pix_dz;
      ADDR_TRACE_SEL: read_value[11:0] = trace_sel;
      ADDR_MBIST_STATUS: read_value = {copy_mbist_busy, copy_mbist_done, 10'd0, copy_mbist_fail};
      default: begin
        case (word_addr[9:4])
          PAGE_ELEM_X: read_value[15:0] = elem_x[element];
          PAGE_APOD: read_value[7:0] = apod[element];
          PAGE_LAG_INIT: read_value[7:0] = lag_start[element];
          PAGE_LAG: read_value[7:0] = copy_lags[element*LAG_BITS +: LAG_BITS];
          default: ;
        endcase
      end
    endcase
    if (status_read && core_in_reset) begin
      read_value = '0;
    end
  end

  // configuration writes, held while the core copies the registers
  logic        copy_ack;
  logic [31:0] written;

  assign config_wait = apb_pwrite && config_write && copy_ack;
  assign config_store = access && apb_pwrite && config_write && !copy_ack;
  assign written = merge(read_value, apb_pwdata, apb_pstrb);

  logic config_clk;

  clock_gate u_config_gate (
    .clk(pclk),
    .enable(config_store),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge presetn) begin
    if (!presetn) begin
      open_pol <= 1'b0;
      gate_enable <= 1'b0;
      gate_first <= 8'd5;
      gate_last <= 8'd250;
      t0 <= '0;
      pix_x0 <= '0;
      pix_dx <= '0;
      pix_z0 <= '0;
      pix_dz <= '0;
      for (int e = 0; e < ELEMENTS; e++) begin
        elem_x[e] <= '0;
        apod[e] <= '0;
        lag_start[e] <= '0;
      end
    end else if (config_store) begin
      case (word_addr)
        ADDR_CONFIG: {gate_enable, open_pol} <= written[1:0];
        ADDR_GATE: begin
          gate_first <= written[7:0];
          gate_last <= written[23:16];
        end
        ADDR_T0: t0 <= written[15:0];
        ADDR_PIX_X0: pix_x0 <= written[15:0];
        ADDR_PIX_DX: pix_dx <= written[15:0];
        ADDR_PIX_Z0: pix_z0 <= written[15:0];
        ADDR_PIX_DZ: pix_dz <= written[15:0];
        default: begin
          case (word_addr[9:4])
            PAGE_ELEM_X: elem_x[element] <= written[15:0];
            PAGE_APOD: apod[element] <= written[7:0];
            PAGE_LAG_INIT: lag_start[element] <= written[7:0];
            default: ;
          endcase
        end
      endcase
    end
  end

  // command writes, refused while the core is in reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      frame_enable_reg <= 1'b0;
      trace_sel <= '0;
    end else if (access && apb_pwrite && !core_in_reset) begin
      if (word_addr == ADDR_CTRL) begin
        frame_enable_reg <= written[0];
      end
      if (word_addr == ADDR_TRACE_SEL) begin
        trace_sel <= written[11:0];
      end
    end
  end

  // access sequencing
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CLEAR,
    ACCESS_TRACE
  } access_t;

  access_t     access_state;
  logic        clear_request;
  logic        snapshot_fresh;
  logic [5:0]  clear_bits;
  logic        refused_hold;
  logic        trace_request_reg;
  logic [31:0] trace_hold;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      access_state <= ACCESS_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      clear_request <= 1'b0;
      trace_request_reg <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access && !config_wait) begin
            if (!apb_pwrite && word_addr == ADDR_TRACE_DATA && !core_in_reset) begin
              access_state <= ACCESS_TRACE;
            end else if (apb_pwrite && (word_addr == ADDR_STATUS || (word_addr == ADDR_MBIST_CTRL && apb_pwdata[0] && apb_pstrb[0]))
                         && !core_in_reset) begin
              access_state <= ACCESS_CLEAR;
            end else begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? 32'd0 : read_value;
              apb_pslverr <= !known || (apb_pwrite && (!writable || (command_write && core_in_reset)));
            end
          end
        end

        ACCESS_CLEAR: begin
          if (core_in_reset) begin
            clear_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (!clear_request && !clear_ack_sync) begin
            clear_request <= 1'b1;
          end else if (clear_request && clear_ack_sync && status_take && snapshot_fresh) begin
            clear_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= clear_bits[5] && refused_hold;
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_TRACE: begin
          if (core_in_reset) begin
            trace_request_reg <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
            access_state <= ACCESS_IDLE;
          end else if (!trace_request_reg && !trace_ack_sync) begin
            trace_request_reg <= 1'b1;
          end else if (trace_request_reg && trace_ack_sync) begin
            trace_request_reg <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= trace_hold;
            access_state <= ACCESS_IDLE;
          end
        end

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

  // a clear waits for a snapshot requested after its acknowledge
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_fresh <= 1'b0;
    end else begin
      snapshot_fresh <= clear_request && clear_ack_sync && (snapshot_fresh || !status_request);
    end
  end

  // The mask is loaded with the request and holds until the next one. A memory test start
  // travels as a clear with an empty mask and bit 5 set, and completes with the core's answer.
  always_ff @(posedge pclk) begin
    if (access_state == ACCESS_CLEAR && !clear_request && !clear_ack_sync) begin
      if (word_addr == ADDR_MBIST_CTRL) begin
        clear_bits <= 6'b10_0000;
      end else begin
        clear_bits <= {1'b0, apb_pwdata[4:0] & {5{apb_pstrb[0]}}};
      end
    end
  end

  // the acknowledge follows the copy request and holds configuration writes off while
  // it is high. it resets high, as the request's synchronizer does, so an APB reset in
  // a copy leaves the copy locked until the request has been seen low
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      copy_ack <= 1'b1;
    end else begin
      copy_ack <= copy_request_sync && (copy_ack || !config_store);
    end
  end

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_words
    assign cfg_words[e*16 +: 16] = elem_x[e];
  end

  for (genvar k = 0; k < ELEMENTS / 2; k++) begin : g_apod
    assign cfg_words[(16+k)*16 +: 16] = {apod[2*k+1], apod[2*k]};
  end

  assign cfg_words[24*16 +: 16] = pix_x0;
  assign cfg_words[25*16 +: 16] = pix_dx;
  assign cfg_words[26*16 +: 16] = pix_z0;
  assign cfg_words[27*16 +: 16] = pix_dz;
  assign cfg_words[28*16 +: 16] = t0;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_lag_init
    assign cfg_lag_init[e*LAG_BITS +: LAG_BITS] = lag_start[e];
  end

  assign cfg_gate_end = gate_last;
  assign cfg_gate_start = gate_first;
  assign cfg_gate_en = gate_enable;
  assign cfg_open_pol = open_pol;

  // core side
  logic status_request_sync;
  logic clear_request_sync;
  logic trace_request_sync;

  sync_cell u_frame_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(frame_enable_reg),
    .q(frame_enable)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_copy_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(copy_ack),
    .q(copy_ready)
  );

  sync_cell u_status_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  sync_cell u_clear_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(clear_request),
    .q(clear_request_sync)
  );

  sync_cell u_trace_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(trace_request_reg),
    .q(trace_request_sync)
  );

  // status holding register
  logic status_capture;
  logic hold_clk;

  assign status_capture = status_request_sync && !status_ack;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(status_capture),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    status_hold <= {status_mbist_busy, status_mbist_done, status_mbist_fail, status_lags, status_pass_cycles, status_frames,
                    status_overrun, status_discarded, status_unpaired, status_live, status_sticky};
    refused_hold <= status_mbist_refused;
  end

  // acknowledges follow their requests; the trace acknowledge waits for the bank word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      clear_ack <= 1'b0;
      trace_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
      clear_ack <= clear_request_sync;
      if (!trace_request_sync) begin
        trace_ack <= 1'b0;
      end else if (trace_reply) begin
        trace_ack <= 1'b1;
      end
    end
  end

  logic trace_clk;

  clock_gate u_trace_gate (
    .clk(clk),
    .enable(trace_reply && trace_request_sync && !trace_ack),
    .test_enable(scan_en),
    .gated_clk(trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    trace_hold <= trace_result;
  end

  assign clear_valid = clear_request_sync && !clear_ack;
  assign clear_mask = clear_bits[4:0];
  assign clear_start = clear_bits[5];
  assign trace_request = trace_request_sync && !trace_ack;
  assign trace_select = trace_sel;

endmodule
