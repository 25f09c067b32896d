module tof_gen (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [tfm_pkg::ELEMENTS*16-1:0]      elem_x,
  input  logic [15:0]                          elem_tx,
  input  logic [15:0]                          t0,
  input  logic [15:0]                          pixel_x,
  input  logic [15:0]                          pixel_z,
  input  logic [$clog2(tfm_pkg::GROUP)-1:0]    phase,
  input  logic                                 issue_valid,
  output logic [tfm_pkg::LANES*8-1:0]          bank_addr,
  output logic [tfm_pkg::LANES*4-1:0]          fraction,
  output logic [tfm_pkg::LANES-1:0]            in_range
);

  localparam int LANES = tfm_pkg::LANES;
  localparam int GROUP = tfm_pkg::GROUP;
  localparam int COORD_LIMIT = 16383;
  localparam int ROOT_BITS = 15;
  localparam int ROOT_STAGES = (ROOT_BITS + 1) / 2;

  // one restoring square-root digit
  function automatic logic [31:0] root_digit(input logic [16:0] remainder, input logic [14:0] root, input logic [1:0] pair);
    logic [19:0] widened;
    logic [19:0] trial;
    logic [19:0] difference;
    widened = {1'b0, remainder, pair};
    trial = {3'b000, root, 2'b01};
    difference = widened - trial;
    if (difference[19]) begin
      root_digit = {widened[16:0], root[13:0], 1'b0};
    end else begin
      root_digit = {difference[16:0], root[13:0], 1'b1};
    end
  endfunction

  // depth, shared by every distance unit
  logic [13:0] depth;
  logic [27:0] depth_product;
  logic [26:0] depth_square;

  assign depth_product = depth * depth;

  // bit 1 of a square is always zero, so the squares are stored without it
  always_ff @(posedge clk) begin
    depth <= (pixel_z > 16'(COORD_LIMIT)) ? 14'(COORD_LIMIT) : pixel_z[13:0];
    depth_square <= {depth_product[27:2], depth_product[0]};
  end

  // distance units, the last one for the transmit element
  logic [ROOT_BITS-1:0] distance [LANES+1];

  for (genvar unit = 0; unit <= LANES; unit++) begin : g_unit
    logic [15:0] element;

    if (unit < LANES) begin : g_receive
      assign element = elem_x[(GROUP * unit + int'(phase)) * 16 +: 16];
    end else begin : g_transmit
      assign element = elem_tx;
    end

    // lateral offset, clamped magnitude
    logic signed [16:0] ahead;
    logic signed [16:0] behind;
    logic [16:0]        offset;
    logic [13:0]        lateral;
    logic [27:0]        lateral_product;
    logic [26:0]        lateral_square;
    logic [28:0]        radicand;

    assign ahead = $signed({pixel_x[15], pixel_x}) - $signed({element[15], element});
    assign behind = $signed({element[15], element}) - $signed({pixel_x[15], pixel_x});
    assign offset = ahead[16] ? behind : ahead;
    assign lateral_product = lateral * lateral;

    always_ff @(posedge clk) begin
      lateral <= (offset > 17'(COORD_LIMIT)) ? 14'(COORD_LIMIT) : offset[13:0];
      lateral_square <= {lateral_product[27:2], lateral_product[0]};
      radicand <= 29'({lateral_square[26:1], 1'b0, lateral_square[0]}) + 29'({depth_square[26:1], 1'b0, depth_square[0]});
    end

    // square root, two digits per stage
    logic [16:0] remainder_chain [ROOT_STAGES+1];
    logic [14:0] root_chain [ROOT_STAGES+1];
    logic [29:0] radicand_chain [ROOT_STAGES+1];

    assign remainder_chain[0] = '0;
    assign root_chain[0] = '0;
    assign radicand_chain[0] = 30'(radicand);

    for (genvar stage = 0; stage < ROOT_STAGES; stage++) begin : g_stage
      localparam int DONE = (2 * stage + 2 > ROOT_BITS) ? ROOT_BITS : 2 * stage + 2;
      localparam int DIGITS = DONE - 2 * stage;
      localparam int LEFT = 2 * (ROOT_BITS - DONE);

      // the radicand stays below 2^29, so the first remainder fits in two bits
      localparam int REMAINDER_BITS = (stage == 0) ? DONE : DONE + 1;

      logic [16:0] remainder;
      logic [14:0] root;

      always_comb begin
        remainder = remainder_chain[stage];
        root = root_chain[stage];
        for (int digit = 0; digit < DIGITS; digit++) begin
          {remainder, root} = root_digit(remainder, root, radicand_chain[stage][2 * (ROOT_BITS - 1 - 2 * stage - digit) +: 2]);
        end
      end

      logic [DONE-1:0] root_q;

      always_ff @(posedge clk) begin
        root_q <= root[DONE-1:0];
      end

      assign root_chain[stage+1] = 15'(root_q);

      if (stage < ROOT_STAGES - 1) begin : g_carry
        logic [REMAINDER_BITS-1:0] remainder_q;
        logic [LEFT-1:0]           radicand_q;

        always_ff @(posedge clk) begin
          remainder_q <= remainder[REMAINDER_BITS-1:0];
          radicand_q <= radicand_chain[stage][LEFT-1:0];
        end

        assign remainder_chain[stage+1] = 17'(remainder_q);
        assign radicand_chain[stage+1] = 30'(radicand_q);
      end else begin : g_last
        assign remainder_chain[stage+1] = '0;
        assign radicand_chain[stage+1] = '0;
      end
    end

    assign distance[unit] = root_chain[ROOT_STAGES];
  end

  // sample position and bank address, word 0 for an element out of range
  for (genvar lane = 0; lane < LANES; lane++) begin : g_issue
    logic signed [16:0] position;
    logic               reachable;

    assign position = $signed({2'b00, distance[lane]}) + $signed({2'b00, distance[LANES]}) - $signed({1'b0, t0});
    assign reachable = position[16:12] == '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_addr[lane*8 +: 8] <= '0;
        in_range[lane] <= 1'b0;
      end else begin
        bank_addr[lane*8 +: 8] <= (issue_valid && reachable) ? position[11:4] : 8'd0;
        in_range[lane] <= issue_valid && reachable;
      end
    end

    always_ff @(posedge clk) begin
      fraction[lane*4 +: 4] <= position[3:0];
    end
  end

endmodule
