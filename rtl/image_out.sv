module image_out
  import tfm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          read_start,
  output logic                          read_done,

  // partition readout ports
  input  logic [PARTITIONS-1:0]         part_out_valid,
  input  logic [PARTITIONS*64-1:0]      part_out_data,
  input  logic [PARTITIONS-1:0]         part_out_last,
  output logic [PARTITIONS-1:0]         part_out_credit,

  // image stream, north edge
  output logic                          img_valid,
  output logic [63:0]                   img_data,
  output logic                          img_last,
  input  logic                          img_ready
);

  localparam int DEPTH = 4;

  // readout port registers
  logic [PARTITIONS-1:0]    entry_valid;
  logic [PARTITIONS-1:0]    entry_last;
  logic [PARTITIONS*64-1:0] entry_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last <= '0;
    end else begin
      entry_valid <= part_out_valid;
      entry_last <= part_out_last;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= part_out_data;
  end

  // column order: beat b of column c comes from partition c mod 4
  logic [10:0]           beat;
  logic [1:0]            source;
  logic                  take;
  logic [PARTITIONS-1:0] pop;
  logic [PARTITIONS-1:0] ready;
  logic [63:0]           head_data [PARTITIONS];
  logic [PARTITIONS-1:0] head_last;

  assign source = beat[6:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (read_start) begin
      beat <= '0;
    end else if (take) begin
      beat <= beat + 11'd1;
    end
  end

  // credit FIFOs, one per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fifo
    logic [63:0]            word [DEPTH];
    logic [DEPTH-1:0]       last;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;

    assign pop[p] = take && source == 2'(p);
    assign ready[p] = count != 3'd0;
    assign head_data[p] = word[read_pointer];
    assign head_last[p] = last[read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        last <= '0;
      end else begin
        if (entry_valid[p]) begin
          write_pointer <= write_pointer + 2'd1;
          last[write_pointer] <= entry_last[p];
        end
        if (pop[p]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count <= count + 3'(entry_valid[p]) - 3'(pop[p]);
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;

      clock_gate u_clock_gate (
        .clk(clk),
        .enable(entry_valid[p] && write_pointer == 2'(i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [63:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= entry_data[p*64 +: 64];
      end

      assign word[i] = stored;
    end

    // a full FIFO with a beat arriving means the partition overran its credits
    assert property (@(posedge clk) disable iff (!rst_n) !entry_valid[p] || count != 3'(DEPTH) || pop[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_out_credit <= '0;
    end else begin
      part_out_credit <= pop;
    end
  end

  // output register with a skid register behind it, so img_ready reaches only the output and
  // skid registers' clock gates and skid_valid
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [63:0] next_data;
  logic        next_last;
  logic        advance;

  assign take = !skid_valid && ready[source];
  assign next_data = head_data[source];
  assign next_last = head_last[source] && source == 2'd3;
  assign advance = img_ready || !img_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid <= 1'b0;
      img_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= img_valid && img_ready && img_last;
      if (advance) begin
        img_valid <= skid_valid || take;
        img_last <= skid_valid ? skid_last : next_last;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      if (!skid_valid) begin
        skid_last <= next_last;
      end
    end
  end

  // img_data loads only with a beat and skid_data only when the skid fills, so both hold
  // while the stream is idle; img_data is undefined without img_valid
  logic output_clk;
  logic skid_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(advance && (skid_valid || take)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(take && !advance),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge output_clk) begin
    img_data <= skid_valid ? skid_data : next_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= next_data;
  end

endmodule
