module partition_ctrl (
  input  logic                                      clk,
  input  logic                                      pass_clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [1:0]                                column_id,
  input  logic                                      cfg_valid,
  input  logic [4:0]                                cfg_addr,
  input  logic [15:0]                               cfg_data,
  input  logic                                      pass_start,
  input  logic                                      pass_first,
  input  logic [3:0]                                pass_tx,
  output logic                                      pass_run,
  output logic                                      first_pass,
  output logic [tfm_pkg::ELEMENTS*16-1:0]           elem_x,
  output logic [tfm_pkg::ELEMENTS*8-1:0]            apod,
  output logic [15:0]                               t0,
  output logic [15:0]                               elem_tx,
  output logic [15:0]                               pixel_x,
  output logic [15:0]                               pixel_z,
  output logic [$clog2(tfm_pkg::GROUP)-1:0]         front_phase,
  output logic                                      issue_valid,
  output logic [$clog2(tfm_pkg::GROUP)-1:0]         back_phase,
  output logic                                      prefetch,
  output logic                                      sum_first,
  output logic                                      pixel_valid
);

  localparam int GROUP = tfm_pkg::GROUP;
  localparam int PHASE_BITS = $clog2(GROUP);

  // pipeline positions in cycles after the pixel registers (position 0)
  localparam int TOF_LATENCY = 12;
  localparam int DATA_POSITION = TOF_LATENCY + tfm_pkg::XBAR_LATENCY;
  localparam int PREFETCH_POSITION = DATA_POSITION + 2;
  localparam int FIRST_POSITION = DATA_POSITION + 4;
  localparam int SUM_POSITION = DATA_POSITION + 5;
  localparam int WRITE_POSITION = DATA_POSITION + 6;

  // the port register and the launch pulse take two of the cycles before the first issue
  localparam int LAUNCH_DELAY = tfm_pkg::ISSUE_DELAY - TOF_LATENCY - 2;

  logic [PHASE_BITS-1:0] phase_offset;
  logic [PHASE_BITS-1:0] phase_last;

  assign phase_offset = PHASE_BITS'(column_id * (GROUP / 4));
  assign phase_last = phase_offset - 1'b1;

  // configuration registers, clocked only on a write or a pass start
  logic [15:0] pix_x0;
  logic [15:0] pix_dx;
  logic [15:0] pix_z0;
  logic [15:0] pix_dz;
  logic        config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_valid || pass_start),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_x <= '0;
      apod <= '0;
      pix_x0 <= '0;
      pix_dx <= '0;
      pix_z0 <= '0;
      pix_dz <= '0;
      t0 <= '0;
    end else if (cfg_valid) begin
      if (!cfg_addr[4]) begin
        for (int element = 0; element < tfm_pkg::ELEMENTS; element++) begin
          if (cfg_addr[3:0] == 4'(element)) begin
            elem_x[element*16 +: 16] <= cfg_data;
          end
        end
      end else if (!cfg_addr[3]) begin
        for (int pair = 0; pair < tfm_pkg::ELEMENTS / 2; pair++) begin
          if (cfg_addr[2:0] == 3'(pair)) begin
            apod[pair*16 +: 16] <= cfg_data;
          end
        end
      end else begin
        // addresses 29 to 31 are never written and fall on T0
        case (cfg_addr[2:0])
          3'd0: pix_x0 <= cfg_data;
          3'd1: pix_dx <= cfg_data;
          3'd2: pix_z0 <= cfg_data;
          3'd3: pix_dz <= cfg_data;
          default: t0 <= cfg_data;
        endcase
      end
    end
  end

  // pass state
  logic [LAUNCH_DELAY-1:0] launch;
  logic [WRITE_POSITION:1] valid_pipe;
  logic [WRITE_POSITION:0] slot_valid;
  logic                    pass_end;

  assign pass_end = slot_valid[WRITE_POSITION] && !slot_valid[WRITE_POSITION-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      first_pass <= 1'b0;
      launch <= '0;
    end else begin
      launch <= LAUNCH_DELAY'({launch, pass_start});
      if (pass_start) begin
        pass_run <= 1'b1;
        first_pass <= pass_first;
      end else if (pass_end) begin
        pass_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (pass_start) begin
      elem_tx <= elem_x[pass_tx*16 +: 16];
    end
  end

  // pixel order
  logic                  front_active;
  logic [5:0]            row;
  logic [3:0]            column;
  logic                  pixel_done;
  logic                  column_done;

  assign pixel_done = front_phase == phase_last;
  assign column_done = pixel_done && row == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_phase <= '0;
      row <= '0;
      column <= '0;
    end else if (launch[LAUNCH_DELAY-1]) begin
      front_active <= 1'b1;
      front_phase <= phase_offset;
      row <= '0;
      column <= '0;
    end else if (front_active) begin
      front_phase <= front_phase + 1'b1;
      if (pixel_done) begin
        row <= row + 1'b1;
      end
      if (column_done) begin
        column <= column + 1'b1;
        if (column == 4'd15) begin
          front_active <= 1'b0;
        end
      end
    end
  end

  // pixel coordinates
  logic [15:0] column_offset;

  assign column_offset = (column_id[1] ? {pix_dx[14:0], 1'b0} : 16'd0) + (column_id[0] ? pix_dx : 16'd0);

  always_ff @(posedge pass_clk) begin
    if (launch[LAUNCH_DELAY-1]) begin
      pixel_x <= pix_x0 + column_offset;
      pixel_z <= pix_z0;
    end else if (front_active && pixel_done) begin
      if (row == 6'd63) begin
        pixel_x <= pixel_x + {pix_dx[13:0], 2'b00};
        pixel_z <= pix_z0;
      end else begin
        pixel_z <= pixel_z + pix_dz;
      end
    end
  end

  // slot positions along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= slot_valid[WRITE_POSITION-1:0];
    end
  end

  assign slot_valid = {valid_pipe, front_active};
  assign issue_valid = slot_valid[TOF_LATENCY-1];

  // element phase where the bank word arrives
  logic [FIRST_POSITION:DATA_POSITION+1]      first_pipe;
  logic [SUM_POSITION:DATA_POSITION+1]        last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_phase <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      if (pass_start) begin
        back_phase <= phase_offset;
      end else if (slot_valid[DATA_POSITION]) begin
        back_phase <= back_phase + 1'b1;
      end
      first_pipe <= {first_pipe[FIRST_POSITION-1:DATA_POSITION+1], slot_valid[DATA_POSITION] && back_phase == phase_offset};
      last_pipe <= {last_pipe[SUM_POSITION-1:DATA_POSITION+1], slot_valid[DATA_POSITION] && back_phase == phase_last};
    end
  end

  assign prefetch = last_pipe[PREFETCH_POSITION];
  assign sum_first = first_pipe[FIRST_POSITION];
  assign pixel_valid = last_pipe[SUM_POSITION];

endmodule
