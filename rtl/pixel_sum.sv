module pixel_sum (
  input  logic                                clk,
  input  logic [tfm_pkg::LANES*24-1:0]        contributions,
  input  logic                                first,
  output logic signed [27:0]                  sum
);

  localparam int LANES = tfm_pkg::LANES;
  localparam int TOTAL_BITS = 24 + $clog2(LANES);

  // lanes of one issue cycle
  logic signed [TOTAL_BITS-1:0] lane_total;
  logic signed [TOTAL_BITS-1:0] lane_total_q;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total = lane_total + TOTAL_BITS'($signed(contributions[lane*24 +: 24]));
    end
  end

  always_ff @(posedge clk) begin
    lane_total_q <= lane_total;
  end

  // issue cycles of one pixel
  always_ff @(posedge clk) begin
    sum <= (first ? 28'sd0 : sum) + 28'(lane_total_q);
  end

endmodule
