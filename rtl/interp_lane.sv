module interp_lane (
  input  logic                                    clk,
  input  logic [31:0]                             bank_word,
  input  logic [3:0]                              fraction,
  input  logic                                    in_range,
  input  logic [tfm_pkg::GROUP*8-1:0]             apod,
  input  logic [$clog2(tfm_pkg::GROUP)-1:0]       phase,
  output logic signed [23:0]                      contribution
);

  localparam int DELAY = tfm_pkg::XBAR_LATENCY;

  // hold the fraction over the bank read
  logic [3:0] fraction_pipe [DELAY];
  logic       range_pipe [DELAY];

  always_ff @(posedge clk) begin
    fraction_pipe[0] <= fraction;
    range_pipe[0] <= in_range;
    for (int stage = 1; stage < DELAY; stage++) begin
      fraction_pipe[stage] <= fraction_pipe[stage-1];
      range_pipe[stage] <= range_pipe[stage-1];
    end
  end

  // interpolation between the halves of the word
  logic signed [15:0] low;
  logic signed [16:0] slope;
  logic [3:0]         step;
  logic [7:0]         weight;

  always_ff @(posedge clk) begin
    low <= bank_word[15:0];
    slope <= $signed({bank_word[31], bank_word[31:16]}) - $signed({bank_word[15], bank_word[15:0]});
    step <= fraction_pipe[DELAY-1];
    weight <= range_pipe[DELAY-1] ? apod[phase*8 +: 8] : 8'd0;
  end

  logic signed [21:0] blend;
  logic signed [15:0] sample;
  logic [7:0]         weight_q;

  assign blend = $signed({{2{low[15]}}, low, 4'b1000}) + $signed({1'b0, step}) * slope;

  always_ff @(posedge clk) begin
    sample <= blend[19:4];
    weight_q <= weight;
  end

  // apodization
  always_ff @(posedge clk) begin
    contribution <= sample * $signed({1'b0, weight_q});
  end

endmodule
