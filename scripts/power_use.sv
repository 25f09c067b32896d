// Counts of SRAM accesses and of pass reads whose data reaches a pixel, bound into the design for the
// workload run. Each instance prints one USE line at the end of the simulation.

module sram_use_count (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  longint cycles = 0;
  longint enabled = 0;
  longint accesses = 0;
  longint writes = 0;
  longint reads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    enabled <= enabled + (enable === 1'b1);
    accesses <= accesses + (enable === 1'b1 && (write === 1'b1 || read === 1'b1));
    writes <= writes + (enable === 1'b1 && write === 1'b1);
    reads <= reads + (enable === 1'b1 && read === 1'b1);
  end

  final $display("USE sram %m cycles %0d enabled %0d accesses %0d writes %0d reads %0d",
                 cycles, enabled, accesses, writes, reads);

endmodule

module xbar_use_count #(
  parameter int BANKS = 16
) (
  input logic             clk,
  input logic             pass_active,
  input logic [BANKS-1:0] read
);

  longint pass_reads = 0;

  always @(posedge clk) begin
    if (pass_active === 1'b1) begin
      pass_reads <= pass_reads + $countones(read);
    end
  end

  final $display("USE xbar %m pass_reads %0d", pass_reads);

endmodule

// a lane's word is used when its range bit survives the crossbar delay and its weight is not zero
module lane_use_count (
  input logic       clk,
  input logic       in_range,
  input logic [7:0] weight
);

  longint words = 0;
  longint in_range_words = 0;
  longint weighted_words = 0;

  always @(posedge clk) begin
    words <= words + 1;
    in_range_words <= in_range_words + (in_range === 1'b1);
    weighted_words <= weighted_words + (in_range === 1'b1 && weight !== 8'd0 && !$isunknown(weight));
  end

  final $display("USE lane %m words %0d in_range %0d weighted %0d", words, in_range_words, weighted_words);

endmodule

bind sample_bank sram_use_count u_use (.clk(clk), .enable(enable), .write(write), .read(read));
bind accumulator sram_use_count u_use (.clk(clk), .enable(request_enable), .write(request_write),
                                       .read(request_read));
bind gather_xbar xbar_use_count #(.BANKS(ELEMENTS)) u_use (.clk(clk), .pass_active(pass_active), .read(ram_read));
bind interp_lane lane_use_count u_use (.clk(clk), .in_range(range_pipe[DELAY-1]),
                                       .weight(apod[phase*8 +: 8]));
