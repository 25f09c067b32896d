module align_state
  import tfm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                run,
  input  logic                                clear,
  input  logic                                lag_load,
  input  logic [ELEMENTS*LAG_BITS-1:0]        lag_init,
  input  logic                                lag_update,
  input  logic                                gate_en,
  output logic [ELEMENTS*LAG_BITS-1:0]        lag,
  input  logic [ELEMENTS-1:0]                 prev_sample_we,
  input  logic [ALIGN_LANES*SAMPLE_BITS-1:0]  prev_sample_wd,
  output logic [ELEMENTS*SAMPLE_BITS-1:0]     prev_sample,
  input  logic [ELEMENTS-1:0]                 chain_we,
  input  logic [ALIGN_LANES*CHAIN_BITS-1:0]   chain_wd,
  output logic [ELEMENTS*CHAIN_BITS-1:0]      chain,
  input  logic [ELEMENTS-1:0]                 corr_we,
  input  logic [ALIGN_LANES*CORR_BITS-1:0]    early_wd,
  input  logic [ALIGN_LANES*CORR_BITS-1:0]    late_wd,
  output logic [ELEMENTS*CORR_BITS-1:0]       early_sum,
  output logic [ELEMENTS*CORR_BITS-1:0]       late_sum
);

  logic state_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(run || lag_load),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  function automatic logic signed [LAG_BITS-1:0] clamp(input logic signed [LAG_BITS-1:0] value);
    if (value > LAG_BITS'(LAG_LIMIT)) begin
      return LAG_BITS'(LAG_LIMIT);
    end
    if (value < -LAG_BITS'(LAG_LIMIT)) begin
      return -LAG_BITS'(LAG_LIMIT);
    end
    return value;
  endfunction

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    localparam int LANE = e / 3;

    logic signed [LAG_BITS-1:0]  lag_q;
    logic [SAMPLE_BITS-1:0]      prev_q;
    logic [CHAIN_BITS-1:0]       chain_q;
    logic signed [CORR_BITS-1:0] early_q;
    logic signed [CORR_BITS-1:0] late_q;

    // lag, loaded at a frame start and stepped after a second capture
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_q <= '0;
      end else if (lag_load) begin
        lag_q <= clamp(lag_init[e*LAG_BITS +: LAG_BITS]);
      end else if (lag_update && gate_en) begin
        if (late_q > early_q && lag_q < LAG_BITS'(LAG_LIMIT)) begin
          lag_q <= lag_q + 1'b1;
        end else if (late_q < early_q && lag_q > -LAG_BITS'(LAG_LIMIT)) begin
          lag_q <= lag_q - 1'b1;
        end
      end
    end

    // chain registers, cleared when a capture opens
    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_q <= '0;
        chain_q <= '0;
        early_q <= '0;
        late_q <= '0;
      end else if (clear) begin
        prev_q <= '0;
        chain_q <= '0;
        early_q <= '0;
        late_q <= '0;
      end else begin
        if (prev_sample_we[e]) begin
          prev_q <= prev_sample_wd[LANE*SAMPLE_BITS +: SAMPLE_BITS];
        end
        if (chain_we[e]) begin
          chain_q <= chain_wd[LANE*CHAIN_BITS +: CHAIN_BITS];
        end
        if (corr_we[e]) begin
          early_q <= early_wd[LANE*CORR_BITS +: CORR_BITS];
          late_q <= late_wd[LANE*CORR_BITS +: CORR_BITS];
        end
      end
    end

    assign lag[e*LAG_BITS +: LAG_BITS] = lag_q;
    assign prev_sample[e*SAMPLE_BITS +: SAMPLE_BITS] = prev_q;
    assign chain[e*CHAIN_BITS +: CHAIN_BITS] = chain_q;
    assign early_sum[e*CORR_BITS +: CORR_BITS] = early_q;
    assign late_sum[e*CORR_BITS +: CORR_BITS] = late_q;
  end

endmodule
