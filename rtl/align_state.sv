module align_state
  import tfm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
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
  input  logic [ALIGN_LANES*CORR_BITS-1:0]    corr_wd,
  output logic [ELEMENTS*CORR_BITS-1:0]       corr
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

  // lane write buses, forced to zero while a capture opens
  logic [ALIGN_LANES*SAMPLE_BITS-1:0] prev_bus;
  logic [ALIGN_LANES*CHAIN_BITS-1:0]  chain_bus;
  logic [ALIGN_LANES*CORR_BITS-1:0]   corr_bus;

  assign prev_bus = clear ? '0 : prev_sample_wd;
  assign chain_bus = clear ? '0 : chain_wd;
  assign corr_bus = clear ? '0 : corr_wd;

  // lags, loaded at a frame start and stepped after a second capture
  logic lag_clk;

  clock_gate u_lag_gate (
    .clk(clk),
    .enable(lag_load || (lag_update && gate_en)),
    .test_enable(scan_en),
    .gated_clk(lag_clk)
  );

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    localparam int LANE = e / 3;

    logic signed [LAG_BITS-1:0]  lag_q;
    logic [SAMPLE_BITS-1:0]      prev_q;
    logic [CHAIN_BITS-1:0]       chain_q;
    logic signed [CORR_BITS-1:0] corr_q;
    logic                        prev_clk;
    logic                        chain_clk;
    logic                        corr_clk;

    // LATE - EARLY: positive moves the lag later
    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_q <= '0;
      end else if (lag_load) begin
        lag_q <= clamp(lag_init[e*LAG_BITS +: LAG_BITS]);
      end else if (corr_q > 0 && lag_q < LAG_BITS'(LAG_LIMIT)) begin
        lag_q <= lag_q + 1'b1;
      end else if (corr_q < 0 && lag_q > -LAG_BITS'(LAG_LIMIT)) begin
        lag_q <= lag_q - 1'b1;
      end
    end

    // one gate per group, each written in its own lane stage
    clock_gate u_prev_gate (
      .clk(clk),
      .enable(prev_sample_we[e] || clear),
      .test_enable(scan_en),
      .gated_clk(prev_clk)
    );

    clock_gate u_chain_gate (
      .clk(clk),
      .enable(chain_we[e] || clear),
      .test_enable(scan_en),
      .gated_clk(chain_clk)
    );

    clock_gate u_corr_gate (
      .clk(clk),
      .enable(corr_we[e] || clear),
      .test_enable(scan_en),
      .gated_clk(corr_clk)
    );

    always_ff @(posedge prev_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_q <= '0;
      end else begin
        prev_q <= prev_bus[LANE*SAMPLE_BITS +: SAMPLE_BITS];
      end
    end

    always_ff @(posedge chain_clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_q <= '0;
      end else begin
        chain_q <= chain_bus[LANE*CHAIN_BITS +: CHAIN_BITS];
      end
    end

    always_ff @(posedge corr_clk or negedge rst_n) begin
      if (!rst_n) begin
        corr_q <= '0;
      end else begin
        corr_q <= corr_bus[LANE*CORR_BITS +: CORR_BITS];
      end
    end

    assign lag[e*LAG_BITS +: LAG_BITS] = lag_q;
    assign prev_sample[e*SAMPLE_BITS +: SAMPLE_BITS] = prev_q;
    assign chain[e*CHAIN_BITS +: CHAIN_BITS] = chain_q;
    assign corr[e*CORR_BITS +: CORR_BITS] = corr_q;
  end

endmodule
