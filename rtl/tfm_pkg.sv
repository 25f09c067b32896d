package tfm_pkg;

  // partition lanes, 2 or 4 (the 16 elements must divide evenly)
  localparam int LANES = 4;
  localparam int GROUP = 16 / LANES;

  localparam int ELEMENTS = 16;
  localparam int SAMPLES = 256;
  localparam int PARTITIONS = 4;
  localparam int ALIGN_LANES = 6;

  localparam int SAMPLE_BITS = 12;
  localparam int BANK_ADDR_BITS = 8;
  localparam int BANK_DATA_BITS = 32;
  localparam int ACC_ADDR_BITS = 9;
  localparam int ACC_DATA_BITS = 64;

  // scan chains
  localparam int PART_CHAINS = 6;
  localparam int TOP_CLK_CHAINS = 9;
  localparam int TOP_PCLK_CHAINS = 2;
  localparam int TOP_CHAINS = PARTITIONS * PART_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // crossbar read latency, partition address register to data register
  localparam int XBAR_LATENCY = 6;

  // cycles from pass_start at the partition pin to the first bank_addr
  localparam int ISSUE_DELAY = 20;

  // lag in 1/16 sample, clamped to this magnitude
  localparam int LAG_LIMIT = 64;
  localparam int LAG_BITS = 8;

  // alignment: flush slots of a second capture, cycles from the last slot to the lag update
  localparam int FLUSH_SLOTS = 5;
  localparam int ALIGN_DRAIN = 8;

  // per-element chain state {sum, word, windowed stored sample}, and LATE - EARLY (248 terms of up to 2048 x 4095)
  localparam int CHAIN_BITS = 29;
  localparam int CORR_BITS = 33;

endpackage
