`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CYCLES = 1100;

  // The block's ports and instance, and the tasks hold_static and set_clocks, are written from
  // the netlist by scripts/scan_shift.py.
  `include "scan_ports.svh"

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr;
  string line;

  initial begin
    lfsr = 32'hace1_2f35;
    hold_static();
    set_clocks(1'b0);
    scan_in = '0;
    #(PERIOD / 2);

    // shift: new bits and a look at the chain ends while the clocks are low
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[cycle][chain] = lfsr[0];
      end
      scan_in = sent[cycle];
      seen[cycle] = scan_out;
      #(PERIOD / 2);
      set_clocks(1'b1);
      #(PERIOD / 2);
      set_clocks(1'b0);
    end

    // one line a chain and direction, oldest bit first
    for (int chain = 0; chain < CHAINS; chain++) begin
      line = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        line = {line, $sformatf("%b", sent[cycle][chain])};
      end
      $display("SCAN in %0d %s", chain, line);
      line = "";
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        line = {line, $sformatf("%b", seen[cycle][chain])};
      end
      $display("SCAN out %0d %s", chain, line);
    end
    $finish;
  end

endmodule
