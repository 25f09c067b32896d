// trace reads of the sample banks
module gather_xbar_rules
  import tfm_pkg::*;
(
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  scan_en,
  input logic                                  pass_active,
  input logic [ELEMENTS-1:0]                   align_rd,
  input logic [ELEMENTS-1:0]                   align_wr,
  input logic                                  trace_go,
  input logic [3:0]                            trace_elem,
  input logic [BANK_ADDR_BITS-1:0]             trace_word,
  input logic [ELEMENTS-1:0]                   ram_enable,
  input logic [ELEMENTS-1:0]                   ram_read,
  input logic [ELEMENTS*BANK_ADDR_BITS-1:0]    ram_addr
);

  // the read takes the bank in the cycle after trace_go
  logic                      reading;
  logic [3:0]                selected;
  logic [BANK_ADDR_BITS-1:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else begin
      reading <= trace_go;
    end
  end

  always_ff @(posedge clk) begin
    selected <= trace_elem;
    word <= trace_word;
  end

  trace_selected: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    reading |-> !pass_active && !align_rd[selected] && !align_wr[selected] && ram_read[selected]
                && ram_addr[selected*BANK_ADDR_BITS +: BANK_ADDR_BITS] == word)
    else $error("gather_xbar: trace read of bank %0d word %0d not served", $sampled(selected), $sampled(word));

  for (genvar b = 0; b < ELEMENTS; b++) begin : g_bank
    trace_only: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !pass_active && !align_rd[b] && !align_wr[b] |-> ram_enable[b] == (reading && selected == 4'(b)))
      else $error("gather_xbar: idle bank %0d enable %b, trace read %b of bank %0d", b, $sampled(ram_enable[b]),
                  $sampled(reading), $sampled(selected));
  end

endmodule

// configuration word of T0, with 29 to 31 falling on it
module partition_ctrl_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [1:0]  column_id,
  input logic        cfg_valid,
  input logic [4:0]  cfg_addr,
  input logic [15:0] cfg_data,
  input logic [15:0] t0
);

  logic t0_write;

  assign t0_write = cfg_valid && cfg_addr[4:2] == 3'b111;

  t0_loads: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    t0_write |=> t0 == $past(cfg_data))
    else $error("partition_ctrl %0d: T0 is %h after configuration word %0d of %h", column_id, $sampled(t0),
                $past(cfg_addr), $past(cfg_data));

  t0_holds: assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !t0_write |=> $stable(t0))
    else $error("partition_ctrl %0d: T0 changed from %h to %h, configuration word %0d valid %b", column_id,
                $past(t0), $sampled(t0), $past(cfg_addr), $past(cfg_valid));

endmodule

bind gather_xbar gather_xbar_rules u_rules (.*);
bind partition_ctrl partition_ctrl_rules u_rules (.*);
