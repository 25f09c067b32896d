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

endmodule
