--- a/tb/greenstone_tfm_tb.sv
+++ b/tb/greenstone_tfm_tb.sv
@@ -444,9 +444,20 @@
   bit apb_aborted;
   int apb_waits;
 
+  // A trace read waits as long as captures and passes run, which markers can keep up without
+  // end, so its limit counts from the last marker.
+  bit marker_since = 1'b0;
+
+  always @(posedge clk) begin
+    if (fire_valid) begin
+      marker_since <= 1'b1;
+    end
+  end
+
   task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             bit now = 1'b0);
     int waits;
+    int quiet;
     apb_aborted = 1'b0;
     if (!now) begin
       @(negedge pclk);
@@ -461,6 +472,8 @@
     @(negedge pclk);
     apb_penable = 1'b1;
     waits = 0;
+    quiet = 0;
+    marker_since = 1'b0;
     forever begin
       @(posedge pclk);
       if (!presetn) begin
@@ -483,7 +496,12 @@
         fail($sformatf("apb_pready is %b on access to %h", apb_pready, address));
       end
       waits++;
-      if (waits > APB_TIMEOUT) begin
+      quiet++;
+      if (!write && address == TRACE_DATA && marker_since) begin
+        quiet = 0;
+        marker_since = 1'b0;
+      end
+      if (quiet > APB_TIMEOUT) begin
         fatal($sformatf("apb access to %h got no apb_pready in %0d pclk cycles", address, waits));
       end
     end
@@ -1437,6 +1455,378 @@
     end
   endtask
 
+  // STATUS clears against events of the bits that they clear
+
+  localparam int CLEAR_ACCESS_LIMIT = 40;
+  localparam int CLEAR_LEAD_PCLK = 10;
+  localparam int CLEAR_LEAD_CLK = 24;
+  localparam int SWEEP_FIRST = -8;
+  localparam int SWEEP_LAST = 48;
+  localparam int DENSE_LAST = 15;
+  localparam int DENSE_REPEAT = 4;
+  localparam int TRIALS_KEPT = 4096;
+
+  string sticky_names [5] = '{"UNPAIRED", "DISCARDED", "OVERRUN", "INCOMPLETE", "CADENCE"};
+  logic [11:0] count_addresses [3] = '{UNPAIRED, DISCARDED, OVERRUN};
+
+  int trials = 0;
+  int trials_run = 0;
+  int trials_failed = 0;
+  int early_reads = 0;
+  int stale_reads = 0;
+  int clear_longest = 0;
+  logic [4:0] sticky_known = '0;
+  int events_before = 0;
+  int events_after = 0;
+  bit [16:0] phases_seen = '0;
+  realtime clk_rise = 0.0;
+  int trial_bit [TRIALS_KEPT];
+  int trial_offset [TRIALS_KEPT];
+  bit trial_kept [TRIALS_KEPT];
+  bit trial_shown [TRIALS_KEPT];
+
+  always @(posedge clk) clk_rise = $realtime;
+
+  // the first cycle from the given one on in which no regular beat arrives
+  function automatic longint off_beat(longint cycle);
+    while ((cycle - next_beat) % 3 == 0) begin
+      cycle++;
+    end
+    return cycle;
+  endfunction
+
+  task automatic marker_now(bit polarity);
+    fire(polarity, 4'(random32()), NO_BLOCK, 3);
+    wait_clk(3);
+  endtask
+
+  // events of UNPAIRED, DISCARDED and CADENCE; the block is left idle or in an open first capture
+  task automatic sticky_events(bit open_capture);
+    longint early;
+    marker_now(1'b0);
+    early = off_beat(fire_cycle + 5);
+    early_at = early;
+    while (clk_cycle <= early + 2) begin
+      @(negedge clk);
+    end
+    marker_now(1'b1);
+    marker_now(1'b1);
+    if (open_capture) begin
+      marker_now(1'b0);
+    end
+  endtask
+
+  // one clear of STATUS, with one event of the swept bit planned at an offset in clk cycles
+  // from the write's setup edge, or none
+  task automatic clear_trial(int swept, int plan, bit with_event, logic [4:0] set_before);
+    logic [4:0] mask;
+    logic [4:0] fresh;
+    logic [11:0] addresses [4];
+    logic [31:0] values [4];
+    logic [31:0] status;
+    logic [31:0] counts [3];
+    logic [11:0] address;
+    longint target;
+    longint reference;
+    longint done;
+    int offset;
+    int read_count;
+    int read_delay;
+    int access_cycles;
+    int failures;
+    bit kept;
+    bit shown;
+    bit stale;
+
+    mask = random_range(0, 3) == 0 ? 5'(random32()) : 5'h1F;
+    mask[swept] = 1'b1;
+    fresh = '0;
+    fresh[swept] = with_event;
+    failures = 0;
+
+    // the write starts at a pclk edge a whole number of clk cycles into the pattern of both clocks
+    wait_pclk(random_range(16, 40));
+    wait_clk(random_range(0, 11));
+    @(negedge pclk);
+    target = clk_cycle + CLEAR_LEAD_CLK + plan;
+    if (with_event) begin
+      if (swept == 4) begin
+        early_at = off_beat(target);
+      end else begin
+        fire_request_at = target;
+        fork
+          fire(swept == 2 ? 1'(random32()) : 1'b1, 4'(random32()), NO_BLOCK, 6);
+        join_none
+      end
+    end
+    wait_pclk(CLEAR_LEAD_PCLK);
+    reference = clk_cycle;
+    phases_seen[int'(($realtime - clk_rise) * 2.0) % 17] = 1'b1;
+    apb_access(1'b1, STATUS, 32'(mask), 4'hF, 1'b1);
+    done = clk_cycle;
+    access_cycles = apb_waits + 1;
+    if (apb_error) begin
+      failures++;
+      fail($sformatf("status_clear: STATUS write of %h ended with apb_pslverr", mask));
+    end
+    if (access_cycles > clear_longest) begin
+      clear_longest = access_cycles;
+    end
+    if (access_cycles > CLEAR_ACCESS_LIMIT) begin
+      failures++;
+      fail($sformatf("status_clear: STATUS write access phase of %0d pclk cycles", access_cycles));
+    end
+
+    // STATUS and the cleared counts, from 0 to 6 pclk cycles after the write, in random order
+    read_count = 1;
+    addresses[0] = STATUS;
+    for (int j = 0; j < 3; j++) begin
+      if (mask[j]) begin
+        addresses[read_count] = count_addresses[j];
+        read_count++;
+      end
+    end
+    for (int i = read_count - 1; i > 0; i--) begin
+      int k;
+      k = random_range(0, i);
+      address = addresses[i];
+      addresses[i] = addresses[k];
+      addresses[k] = address;
+    end
+    read_delay = random_range(0, 6);
+    wait_pclk(read_delay);
+    for (int i = 0; i < read_count; i++) begin
+      apb_access(1'b0, addresses[i], 32'h0, 4'h0, 1'b1);
+      values[i] = apb_data;
+    end
+
+    // the outcome once the status copies have settled
+    if (with_event) begin
+      while (swept == 4 ? clk_cycle <= early_at + 2 : fire_request) begin
+        @(negedge clk);
+      end
+      offset = int'((swept == 4 ? early_at : fire_cycle) - reference);
+    end else begin
+      offset = 0;
+    end
+    settle();
+    apb_read(STATUS, status);
+    for (int j = 0; j < 3; j++) begin
+      apb_read(count_addresses[j], counts[j]);
+    end
+    kept = with_event && status[swept] === 1'b1;
+
+    for (int j = 0; j < 5; j++) begin
+      if (mask[j] && !fresh[j] && status[j] !== 1'b0) begin
+        failures++;
+        fail($sformatf("status_clear: %s reads 1 after its clear with no new event", sticky_names[j]));
+      end
+      if (!mask[j] && set_before[j] && status[j] !== 1'b1) begin
+        failures++;
+        fail($sformatf("status_clear: %s was not written but reads 0 after a clear of %h", sticky_names[j], mask));
+      end
+    end
+    for (int j = 0; j < 3; j++) begin
+      if (mask[j] && counts[j][15:0] !== 16'(fresh[j] && kept)) begin
+        failures++;
+        fail($sformatf("status_clear: %s count %0d with its bit %b after a clear", sticky_names[j], counts[j][15:0],
+                       status[j]));
+      end
+    end
+    if (with_event && offset < 0 && kept) begin
+      failures++;
+      fail($sformatf("status_clear: %s event %0d cycles before the write survived its clear", sticky_names[swept],
+                     -offset));
+    end
+    if (with_event && offset >= done - reference && !kept) begin
+      failures++;
+      fail($sformatf("status_clear: %s event %0d cycles after the write completed was cleared", sticky_names[swept],
+                     offset - (done - reference)));
+    end
+
+    // early reads return a cleared bit only for an event that the clear kept
+    shown = 1'b1;
+    for (int i = 0; i < read_count; i++) begin
+      stale = 1'b0;
+      if (addresses[i] == STATUS) begin
+        for (int j = 0; j < 5; j++) begin
+          stale |= mask[j] && !(fresh[j] && kept) && values[i][j] !== 1'b0;
+          if (!mask[j] && set_before[j] && values[i][j] !== 1'b1) begin
+            failures++;
+            fail($sformatf("status_clear: %s was not written but reads 0 %0d pclk cycles after a clear of %h",
+                           sticky_names[j], read_delay, mask));
+          end
+        end
+        shown &= values[i][swept] === 1'b1;
+      end else begin
+        for (int j = 0; j < 3; j++) begin
+          if (addresses[i] == count_addresses[j]) begin
+            stale |= values[i][15:0] > 16'(fresh[j] && kept);
+            if (j == swept) begin
+              shown &= values[i][15:0] === 16'h1;
+            end
+          end
+        end
+      end
+      early_reads++;
+      if (stale) begin
+        stale_reads++;
+        failures++;
+        fail($sformatf("status_clear: read of %h %0d pclk cycles after a clear of %h returned %h, event of %s %s",
+                       addresses[i], read_delay, mask, values[i], sticky_names[swept],
+                       with_event ? $sformatf("at offset %0d", offset) : "none"));
+      end
+    end
+
+    events_before += with_event && offset < 0;
+    events_after += with_event && offset >= done - reference;
+    if (with_event && trials < TRIALS_KEPT) begin
+      trial_bit[trials] = swept;
+      trial_offset[trials] = offset;
+      trial_kept[trials] = kept;
+      trial_shown[trials] = shown;
+      trials++;
+    end
+    trials_run++;
+    trials_failed += failures > 0;
+    sticky_known = status[4:0];
+  endtask
+
+  // UNPAIRED, DISCARDED and CADENCE in the idle block or a first capture, OVERRUN in a held readout
+  task automatic events_before_clear(int swept, bit open_capture);
+    if (swept == 2) begin
+      marker_now(1'b0);
+    end else begin
+      sticky_events(open_capture);
+    end
+  endtask
+
+  function automatic logic [4:0] events_set(int swept);
+    return swept == 2 ? 5'b00100 : 5'b10011;
+  endfunction
+
+  // offsets in clk cycles from the write's setup edge, swept upwards with trials of no new event between
+  task automatic clear_sweep(int swept, int sweep);
+    int trials_before;
+    int failed_before;
+    trials_before = trials;
+    failed_before = trials_failed;
+    // the clear lands in the first cycles of the write, where each offset is tried more often
+    for (int plan = SWEEP_FIRST; plan <= SWEEP_LAST; plan++) begin
+      for (int repeat_count = 0; repeat_count < (plan >= 0 && plan <= DENSE_LAST ? DENSE_REPEAT : 1); repeat_count++) begin
+        if (random_range(0, 7) == 0) begin
+          events_before_clear(swept, random32() % 2 == 1);
+          clear_trial(swept, 0, 1'b0, sticky_known | events_set(swept));
+        end
+        events_before_clear(swept, swept != 0);
+        clear_trial(swept, plan, 1'b1, sticky_known | events_set(swept));
+      end
+    end
+    $display("status_clear: sweep %0d of %s, %0d trials with an event, %0d failed", sweep, sticky_names[swept],
+             trials - trials_before, trials_failed - failed_before);
+  endtask
+
+  task automatic status_clear();
+    logic [31:0] value;
+    longint limit;
+    int sweeps;
+    sweeps = 3;
+    apb_write(CTRL, 32'h1);
+    wait_idle();
+    apb_read(STATUS, value);
+    sticky_known = value[4:0];
+
+    for (int sweep = 0; sweep < sweeps; sweep++) begin
+      clear_sweep(0, sweep);
+      clear_sweep(1, sweep);
+      clear_sweep(4, sweep);
+    end
+
+    // a frame of index 15 alone, read out up to its last beat, which the sink holds; every
+    // marker then counts OVERRUN
+    marker_now(1'b1);
+    image_free = 1'b1;
+    ready_mode = 4;
+    fire(1'b0, 4'd15, NO_BLOCK, 3);
+    wait_clk(900);
+    fire(1'b1, 4'd15, NO_BLOCK, 3);
+    limit = clk_cycle + 20000;
+    while (!(img_valid === 1'b1 && img_last === 1'b1)) begin
+      if (clk_cycle > limit) begin
+        fatal("status_clear: the held readout did not reach its last beat");
+      end
+      @(negedge clk);
+    end
+    settle();
+    apb_read(STATUS, value);
+    if (value[11] !== 1'b1 || value[3] !== 1'b1) begin
+      fail($sformatf("status_clear: STATUS reads %h in the held readout", value));
+    end
+    sticky_known = value[4:0];
+    for (int sweep = 0; sweep < sweeps; sweep++) begin
+      clear_sweep(2, sweep);
+    end
+    ready_mode = 0;
+    wait_idle();
+    image_free = 1'b0;
+
+    // outcomes by offset: every cleared event lies no later than every kept one, and at the one
+    // offset where both occur the kept event fell in the clear's own cycle, so the first reads show it
+    foreach (sticky_names[j]) begin
+      int cleared_last;
+      int kept_first;
+      int cleared;
+      int kept;
+      int same_cycle;
+      int unshown;
+      cleared_last = -1000;
+      kept_first = 1000;
+      cleared = 0;
+      kept = 0;
+      same_cycle = 0;
+      unshown = 0;
+      for (int i = 0; i < trials; i++) begin
+        if (trial_bit[i] == j) begin
+          if (trial_kept[i]) begin
+            kept++;
+            kept_first = trial_offset[i] < kept_first ? trial_offset[i] : kept_first;
+          end else begin
+            cleared++;
+            cleared_last = trial_offset[i] > cleared_last ? trial_offset[i] : cleared_last;
+          end
+        end
+      end
+      if (cleared + kept == 0) begin
+        continue;
+      end
+      for (int i = 0; i < trials; i++) begin
+        if (trial_bit[i] == j && trial_kept[i] && trial_offset[i] == cleared_last) begin
+          same_cycle++;
+          if (!trial_shown[i]) begin
+            unshown++;
+            fail($sformatf("status_clear: %s event in the clear's own cycle (offset %0d) not shown after the write",
+                           sticky_names[j], trial_offset[i]));
+          end
+        end
+      end
+      $display("status_clear: %s %0d events cleared up to offset %0d, %0d kept from offset %0d, %0d kept at the offset of both (%0d not shown at once)",
+               sticky_names[j], cleared, cleared_last, kept, kept_first, same_cycle, unshown);
+      if (cleared_last > kept_first) begin
+        fail($sformatf("status_clear: %s outcomes not monotone, cleared at offset %0d and kept at %0d", sticky_names[j],
+                       cleared_last, kept_first));
+      end
+      if (cleared == 0 || kept == 0) begin
+        fail($sformatf("status_clear: %s events fell on one side of the clear only", sticky_names[j]));
+      end
+    end
+
+    $display("status_clear: %0d events before the write, %0d after it completed, write phases in %0d of 17 half-ns steps of clk",
+             events_before, events_after, $countones(phases_seen));
+    $display("status_clear: longest STATUS write access phase %0d pclk cycles", clear_longest);
+    $display("status_clear: %0d of %0d reads returned a cleared bit, %0d of %0d trials failed", stale_reads,
+             early_reads, trials_failed, trials_run);
+  endtask
+
   task automatic run_test(string name);
     string part;
     if (!$value$plusargs("part=%s", part)) begin
@@ -1448,7 +1838,15 @@
         load_case(name);
         run_script(0);
       end
-      "registers": registers();
+      "registers": begin
+        registers();
+        // release 1.2 runs its STATUS clears after the register checks, from both resets
+        if ($test$plusargs("status_clear")) begin
+          power_on();
+          status_clear();
+        end
+      end
+      "status_clear": status_clear();
       "resets": resets(part);
       default: fatal($sformatf("no run named %s", name));
     endcase
