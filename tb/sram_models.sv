// The testbench reaches the SRAM models only through this package, so its faults work on the RTL
// and on netlists alike. Memory m is sample bank m, or the accumulator of partition m - 16.
package sram_faults;

  localparam int MEMORIES = 20;

  // one stuck bit per memory; a word of -1 plants none
  int fault_word [MEMORIES] = '{default: -1};
  int fault_bit [MEMORIES] = '{default: 0};
  bit fault_value [MEMORIES] = '{default: 1'b0};

  // the A_BIST_EN rule holds while the testbench's rst_n is high, and A_BIST_EN is 0 while it is low
  bit rule_on = 1'b0;
  bit reset_on = 1'b0;
  int rule_errors = 0;

  // what the pins showed at the latest clock edge
  localparam int IDLE = 0;
  localparam int TEST_IDLE = 1;
  localparam int BIST_READ = 2;
  localparam int BIST_WRITE = 3;

  // BIST accesses seen at the pins, and when A_BIST_EN last fell the words that held the
  // checkerboard background's 0 word
  int bist_reads [MEMORIES] = '{default: 0};
  int bist_writes [MEMORIES] = '{default: 0};
  int enable_changes [MEMORIES] = '{default: 0};
  realtime first_access [MEMORIES] = '{default: 0.0};
  realtime last_access [MEMORIES] = '{default: 0.0};
  int latest_access [MEMORIES] = '{default: 0};
  int checker_words [MEMORIES] = '{default: -1};
  int found [MEMORIES] = '{default: 0};

  function automatic void plant(int memory, int word, int bit_index, bit value);
    fault_word[memory] = word;
    fault_bit[memory] = bit_index;
    fault_value[memory] = value;
  endfunction

  function automatic void clear_faults();
    for (int m = 0; m < MEMORIES; m++) begin
      fault_word[m] = -1;
    end
  endfunction

  function automatic void clear_counts();
    for (int m = 0; m < MEMORIES; m++) begin
      bist_reads[m] = 0;
      bist_writes[m] = 0;
      enable_changes[m] = 0;
      checker_words[m] = -1;
    end
  endfunction

  // the decimal number that follows key in path, or -1
  function automatic int number_after(string path, string key);
    int value;
    int at;
    at = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        at = i + key.len();
        break;
      end
    end
    if (at < 0 || at >= path.len() || path[at] < "0" || path[at] > "9") begin
      return -1;
    end
    value = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = value * 10 + int'(path[at] - "0");
      at++;
    end
    return value;
  endfunction

  // Sample bank b stands as g_bank[b] and partition p as u_partition_p, in the RTL and as part
  // of the escaped names of flattened netlists.
  function automatic int memory_of(string path, bit accumulator);
    int number;
    number = accumulator ? number_after(path, "u_partition_") : number_after(path, "g_bank[");
    if (accumulator) begin
      return number >= 0 && number < 4 ? 16 + number : -1;
    end
    return number >= 0 && number < 16 ? number : -1;
  endfunction

  function automatic bit faults_of_kind(bit accumulator);
    for (int m = accumulator ? 16 : 0; m < (accumulator ? MEMORIES : 16); m++) begin
      if (fault_word[m] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

module sram_bist_core #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter bit ACCUMULATOR = 1'b0
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_DLY,
  output logic [DATA_BITS-1:0] A_DOUT,
  input  logic [DATA_BITS-1:0] A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] A_BIST_DIN,
  input  logic [DATA_BITS-1:0] A_BIST_BM
);

  localparam int WORDS = 1 << ADDR_BITS;

  string name;
  int memory = -1;

  initial begin
    name = $sformatf("%m");
    memory = sram_faults::memory_of(name, ACCUMULATOR);
    if (memory >= 0) begin
      sram_faults::found[memory]++;
    end
  end

  // port selection
  logic                 clock;
  logic                 enable;
  logic                 write;
  logic                 read;
  logic [ADDR_BITS-1:0] address;
  logic [DATA_BITS-1:0] data;
  logic [DATA_BITS-1:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  logic [DATA_BITS-1:0] array [WORDS];
  logic [DATA_BITS-1:0] dout;

  assign A_DOUT = dout;

  // A stuck bit is forced again after every edge, before the read, so every read sees it.
  always @(posedge clock) begin
    if (memory < 0) begin
      if (sram_faults::faults_of_kind(ACCUMULATOR)) begin
        $fatal(1, "%s: a fault is planted, but the model finds no memory number in its name", name);
      end
    end
    if (enable === 1'b1 && write === 1'b1) begin
      array[address] = (array[address] & ~mask) | (data & mask);
    end
    if (memory >= 0 && sram_faults::fault_word[memory] >= 0 && sram_faults::fault_word[memory] < WORDS) begin
      array[sram_faults::fault_word[memory]][sram_faults::fault_bit[memory]] = sram_faults::fault_value[memory];
    end
    if (enable === 1'b1 && read === 1'b1) begin
      dout <= array[address];
    end
  end

  function automatic int checker_count();
    logic [DATA_BITS-1:0] word;
    int count;
    count = 0;
    for (int a = 0; a < WORDS; a++) begin
      for (int i = 0; i < DATA_BITS; i++) begin
        word[i] = (i + a) % 2 == 1;
      end
      count += array[a] === word;
    end
    return count;
  endfunction

  // A_BIST_EN may change only between two clock edges at which neither A_MEN nor A_BIST_MEN is
  // high, so one idle edge lies on each side of the change. A core reset may cut an access.
  logic enable_q = 1'b0;
  logic idle_q = 1'b1;
  logic men_q = 1'b0;
  logic bist_men_q = 1'b0;
  logic checked_q = 1'b0;

  task automatic test_edge();
    // a core reset ends a test at once, since every core register resets asynchronously
    if (sram_faults::reset_on && A_BIST_EN !== 1'b0) begin
      sram_faults::rule_errors++;
      $error("%s: A_BIST_EN rule: A_BIST_EN is %b in core reset", name, A_BIST_EN);
    end
    if (sram_faults::rule_on && checked_q) begin
      if (A_BIST_EN !== 1'b0 && A_BIST_EN !== 1'b1) begin
        sram_faults::rule_errors++;
        $error("%s: A_BIST_EN rule: A_BIST_EN is %b with rst_n high", name, A_BIST_EN);
      end else if (A_BIST_EN !== enable_q && !(idle_q && A_MEN === 1'b0 && A_BIST_MEN === 1'b0)) begin
        sram_faults::rule_errors++;
        $error("%s: A_BIST_EN rule: A_BIST_EN went %b with A_MEN %b A_BIST_MEN %b at the edge before and %b %b at the change",
               name, A_BIST_EN, men_q, bist_men_q, A_MEN, A_BIST_MEN);
      end
    end
    if (memory < 0) begin
      return;
    end
    if (A_BIST_EN !== enable_q) begin
      sram_faults::enable_changes[memory]++;
    end
    if (A_BIST_EN !== 1'b1) begin
      sram_faults::latest_access[memory] = sram_faults::IDLE;
      sram_faults::checker_words[memory] = checker_count();
    end else if (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1)) begin
      if (sram_faults::bist_reads[memory] + sram_faults::bist_writes[memory] == 0) begin
        sram_faults::first_access[memory] = $realtime;
      end
      sram_faults::last_access[memory] = $realtime;
      if (A_BIST_WEN === 1'b1) begin
        sram_faults::bist_writes[memory]++;
        sram_faults::latest_access[memory] = sram_faults::BIST_WRITE;
      end else begin
        sram_faults::bist_reads[memory]++;
        sram_faults::latest_access[memory] = sram_faults::BIST_READ;
      end
    end else begin
      sram_faults::latest_access[memory] = sram_faults::TEST_IDLE;
    end
  endtask

  // the pins are judged only at edges in or around a test
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0 || enable_q !== 1'b0) begin
      test_edge();
    end
    enable_q <= A_BIST_EN;
    idle_q <= A_MEN === 1'b0 && A_BIST_MEN === 1'b0;
    men_q <= A_MEN;
    bist_men_q <= A_BIST_MEN;
    checked_q <= sram_faults::rule_on;
  end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_bist_core #(.ADDR_BITS(8), .DATA_BITS(32), .ACCUMULATOR(1'b0)) u_core (.*);

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_bist_core #(.ADDR_BITS(9), .DATA_BITS(64), .ACCUMULATOR(1'b1)) u_core (.*);

endmodule
