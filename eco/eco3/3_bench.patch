--- a/tb/vsc_tb_ahb_master.sv
+++ b/tb/vsc_tb_ahb_master.sv
@@ -224,9 +224,10 @@
 
   // back-to-back transfers, one address phase in every cycle, each with the read data and ahb_irq
   // of its data phase: seq_clear and seq_add make the list, seq_run makes the transfers. With
-  // poll_limit > 0, STATUS reads follow the list in every cycle until one reads COMMIT_BUSY 0 and
-  // `after` more have been made, or poll_limit of them in all. The first address phase is taken at
-  // the next rising edge, or at this one's if the last transfer ended on this falling edge
+  // poll_limit > 0, STATUS reads follow the list in every cycle until one reads bit poll_bit
+  // (COMMIT_BUSY unless given) 0 and `after` more have been made, or poll_limit of them in all. The
+  // first address phase is taken at the next rising edge, or at this one's if the last transfer
+  // ended on this falling edge
   transfer_t seq [$];
   int seq_first_poll = 0;
 
@@ -256,7 +257,7 @@
     return seq[n].irq;
   endfunction
 
-  task automatic seq_run(input int poll_limit, input int more);
+  task automatic seq_run(input int poll_limit, input int more, input int poll_bit = 0);
     int issued;
     int in_address;
     int in_data;
@@ -307,7 +308,7 @@
             fail($sformatf("pipelined read of %h returned unknown bits", seq[in_data].address));
           end
           read_seen(seq[in_data].address, rdata_seen, irq_seen);
-          if (in_data >= seq_first_poll && !rdata_seen[0] && left < 0) begin
+          if (in_data >= seq_first_poll && !rdata_seen[poll_bit] && left < 0) begin
             left = more;
           end
         end
--- a/tb/vsc_tb_store.sv
+++ b/tb/vsc_tb_store.sv
@@ -78,6 +78,7 @@
   int outstanding_max = 0;
   int held_returns = 0;
   int taken = 0;
+  int written_times [logic [23:0]];
   longint voxels = 0;
   longint measure_start = -1;
   longint measure_end = -1;
@@ -137,6 +138,7 @@
   function automatic void clear_counts();
     load_order();
     read_order.delete();
+    written_times.delete();
     writes = 0;
     taken = 0;
     voxels = 0;
@@ -170,6 +172,7 @@
   function automatic void count_write(input logic [23:0] address, input logic [7:0] mask);
     int gap;
     writes++;
+    written_times[address] = written_times.exists(address) ? written_times[address] + 1 : 1;
     if (!expected.exists(address)) begin
       fail($sformatf("write of %h, an address the model never writes", address));
     end else if (gaps_of[address].size() == 0) begin
--- a/tb/vsc_tb.sv
+++ b/tb/vsc_tb.sv
@@ -24,6 +24,8 @@
   localparam int FALL_TRIES = 6;
   localparam int BOTH_RESET_CYCLES = 6;
   localparam int LATE_CYCLES = 96;
+  localparam int RESET_POLLS = 200;
+  localparam int UNWRITTEN_SHOWN = 8;
 
   typedef struct {
     int          fan;
@@ -132,6 +134,15 @@
   int          watch_cycles = 0;
   int          watch_id = 0;
 
+  // writes within a bound, and core resets between sweeps
+  bit          writes_missing = 1'b0;
+  int          bounded_waits = 0;
+  int          between_resets = 0;
+  int          commits_across = 0;
+  int          tilts_across = 0;
+  realtime     reset_fall_at = 0.0;
+  realtime     reset_release_at = 0.0;
+
   assign ahb_hready = ahb_hreadyout;
 
   vsc_top dut (
@@ -601,8 +612,9 @@
     u_beam.bubble_permille = bubbles;
   endtask
 
+  // a bounded wait that failed has already reported the missing writes, so nothing waits for them
   task automatic wait_writes(input int count);
-    while (u_store.writes < count && !abort) begin
+    while (u_store.writes < count && !abort && !writes_missing) begin
       @(posedge clk);
     end
   endtask
@@ -635,6 +647,10 @@
           end
         end
         "s": wait_writes(int'(steps[n].a));
+        "z": written_within(int'(steps[n].a), int'(steps[n].b), position);
+        "m": core_reset_between(int'(steps[n].a));
+        "K": access_across_core_reset(1'b0, steps[n].a, int'(steps[n].b), int'(steps[n].c));
+        "T": access_across_core_reset(1'b1, steps[n].a, int'(steps[n].b), int'(steps[n].c));
         "h": ahb_reset_pulse(position, steps[n].a == 0 ? 4 : int'(steps[n].a), steps[n].b[0]);
         "k": commit_done_check(steps[n].a);
         "j": ignored_commit_check(steps[n].a, steps[n].b[15:0], steps[n].c);
@@ -1378,6 +1394,244 @@
              done_fall_tries, done_set_w1c, done_core_reset, done_both_resets, done_writes, done_quiet, full);
   endfunction
 
+  // writes that the model makes within a bound, so that a column held back fails at once with the
+  // words that are missing, those among the first `count` of order.txt that the store has not seen
+  task automatic written_within(input int count, input int cycles, input int position);
+    longint deadline;
+    deadline = cycle + longint'(cycles);
+    while (u_store.writes < count && cycle < deadline && !abort) begin
+      @(posedge clk);
+    end
+    bounded_waits++;
+    if (u_store.writes < count && !abort) begin
+      writes_missing = 1'b1;
+      fail($sformatf("%0d of %0d store writes within %0d cycles %s, never written:%s", u_store.writes, count, cycles,
+                     position < fan_angle.size() ? $sformatf("before fan %0d", position) : "after the last fan",
+                     unwritten(count)));
+    end
+  endtask
+
+  function automatic string unwritten(input int count);
+    int wanted [logic [23:0]];
+    string list;
+    int missing;
+    logic [23:0] address;
+    for (int n = 0; n < count && n < u_store.order_address.size(); n++) begin
+      address = u_store.order_address[n];
+      wanted[address] = wanted.exists(address) ? wanted[address] + 1 : 1;
+    end
+    list = "";
+    missing = 0;
+    foreach (wanted[a]) begin
+      if (!u_store.written_times.exists(a) || u_store.written_times[a] < wanted[a]) begin
+        missing++;
+        if (missing <= UNWRITTEN_SHOWN) begin
+          list = {list, $sformatf(" %h", a)};
+        end
+      end
+    end
+    if (missing > UNWRITTEN_SHOWN) begin
+      list = {list, $sformatf(" and %0d more", missing - UNWRITTEN_SHOWN)};
+    end
+    return list;
+  endfunction
+
+  // rst_n with every write accepted, so that the next sweep is the first after a core reset
+  task automatic core_reset_between(input int edges);
+    @(posedge clk);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    $display("%t bench: rst_n asserted between sweeps", $realtime);
+    repeat (edges) begin
+      @(posedge clk);
+    end
+    #(period_ns * 0.03);
+    rst_n = 1'b1;
+    repeat (4) begin
+      @(posedge clk);
+    end
+    between_resets++;
+  endtask
+
+  // a commit (busy bit 0) or tilt write (bit 1) with rst_n falling after the clk side has taken it
+  // and before the busy bit falls. A probe makes the access alone and gives the edge at which its
+  // busy bit falls, two hclk edges after the synchronizer's first stage takes the acknowledge. The
+  // access is then made again an even number of hclk cycles later, where clk has nearly the same
+  // phase, and rst_n falls 0.5 ns after the point `quarters` quarter hclk cycles before that edge.
+  // It is held over `cycles` hclk cycles, or for 1 ns when `cycles` is 0, so that the core is out
+  // of reset again before the next hclk edge while the synchronizers still hold the acknowledge
+  // taken before the fall. The bit must read 1 until the release and fall only after it, and no
+  // sooner than two hclk cycles after it, since the clk side must take the access again and its
+  // acknowledge pass the two-flop synchronizer. With COMMIT_DONE alone enabled ahb_irq must stay
+  // low until then and rise with a commit's fall, never with a tilt's. The phase drifts by about
+  // 1 ps an hclk cycle, so the access can complete one edge earlier than the probe's and before
+  // rst_n falls; such a try is made again.
+  task automatic access_across_core_reset(input bit tilt, input logic [31:0] control, input int quarters,
+                                          input int cycles);
+    string what;
+    int busy_bit;
+    int fall;
+    realtime probe_start;
+    realtime start;
+    realtime at;
+    what = $sformatf("%s across rst_n %s, asserted %0d quarter cycles before the probe's fall",
+                     tilt ? "tilt write" : "commit", cycles == 0 ? "for 1 ns" : $sformatf("for %0d cycles", cycles),
+                     quarters);
+    busy_bit = tilt ? 1 : 0;
+    if (!enable_for(what, 1'b1)) begin
+      return;
+    end
+    if (quarters < 1 || quarters > 8) begin
+      fail($sformatf("%s: rst_n must fall within the two hclk cycles before the probe's fall", what));
+      return;
+    end
+    for (int attempt = 1; attempt <= FALL_TRIES; attempt++) begin
+
+      // probe
+      @(negedge hclk);
+      u_ahb.free_at = $realtime;
+      probe_start = $realtime;
+      access_sequence(tilt, control);
+      u_ahb.seq_run(FALL_POLLS, FALL_AFTER, busy_bit);
+      fall = seq_fall_of(busy_bit);
+      if (!tilt) begin
+        check_fall($sformatf("probe of the %s", what), 1);
+      end
+      if (fall <= u_ahb.seq_first_poll) begin
+        fail($sformatf("%s: the probe's busy bit reads %s, so the reset cannot be placed", what,
+                       fall < 0 ? "1 in every read" : "0 at once"));
+        return;
+      end
+
+      // the access again with rst_n
+      @(negedge hclk);
+      if ($rtoi(($realtime - probe_start) / HCLK_PERIOD + 0.5) % 2 != 0) begin
+        @(negedge hclk);
+      end
+      u_ahb.free_at = $realtime;
+      start = $realtime;
+      at = start + HCLK_PERIOD / 2.0 + real'(fall) * HCLK_PERIOD - real'(quarters) * HCLK_PERIOD / 4.0 + 0.5;
+      access_sequence(tilt, control);
+      fork
+        u_ahb.seq_run(RESET_POLLS, FALL_AFTER, busy_bit);
+        reset_within_access(at, cycles, what);
+      join
+      fall = seq_fall_of(busy_bit);
+      if (fall >= 0 && start + HCLK_PERIOD / 2.0 + real'(fall) * HCLK_PERIOD < reset_fall_at) begin
+        $display("%t core reset: %s: try %0d completed before rst_n fell, made again", $realtime, what, attempt);
+        continue;
+      end
+      across_reset_checks(tilt, what, start);
+      return;
+    end
+    fail($sformatf("%s: the access completed before rst_n fell in all %0d tries", what, FALL_TRIES));
+  endtask
+
+  // transfer n of the sequence started at `start` shows the registers after its rising edge n
+  task automatic across_reset_checks(input bit tilt, input string what, input realtime start);
+    string name;
+    int busy_bit;
+    int first;
+    int fall;
+    int in_reset;
+    int core_reset_reads;
+    realtime edge_at;
+    logic [31:0] value;
+    logic level;
+    name = tilt ? "TILT_BUSY" : "COMMIT_BUSY";
+    busy_bit = tilt ? 1 : 0;
+    first = u_ahb.seq_first_poll;
+    fall = seq_fall_of(busy_bit);
+    in_reset = 0;
+    core_reset_reads = 0;
+    for (int n = first; n < u_ahb.seq_count(); n++) begin
+      value = u_ahb.seq_rdata(n);
+      edge_at = start + HCLK_PERIOD / 2.0 + real'(n) * HCLK_PERIOD;
+      if (edge_at > reset_fall_at && edge_at < reset_release_at) begin
+        in_reset++;
+        core_reset_reads += int'(value[2] === 1'b1);
+      end
+    end
+
+    // the busy bit
+    if (fall < 0) begin
+      fail($sformatf("%s: %s still reads 1 %0d reads after the access was written", what, name,
+                     u_ahb.seq_count() - first));
+    end else begin
+      edge_at = start + HCLK_PERIOD / 2.0 + real'(fall) * HCLK_PERIOD;
+      if (edge_at < reset_release_at) begin
+        fail($sformatf("%s: %s reads 0 from %.1f hclk cycles after rst_n fell, before its release: the access completed in the core reset",
+                       what, name, (edge_at - reset_fall_at) / HCLK_PERIOD));
+      end else if (edge_at < reset_release_at + 2.0 * HCLK_PERIOD) begin
+        fail($sformatf("%s: %s reads 0 from %.1f hclk cycles after the release of rst_n, sooner than an acknowledge given after the release can cross the synchronizer: the access was not taken again",
+                       what, name, (edge_at - reset_release_at) / HCLK_PERIOD));
+      end else begin
+        $display("%t core reset: %s: busy in %0d reads with rst_n low (CORE_RESET in %0d), fell %.1f hclk cycles after the release",
+                 $realtime, what, in_reset, core_reset_reads, (edge_at - reset_release_at) / HCLK_PERIOD);
+      end
+    end
+
+    // COMMIT_DONE alone enabled, cleared by the first transfer: set at a commit's fall, never by a tilt
+    for (int n = 1; n < u_ahb.seq_count(); n++) begin
+      level = !tilt && fall >= 0 && n >= fall;
+      if (u_ahb.seq_irq(n) !== level) begin
+        edge_at = start + HCLK_PERIOD / 2.0 + real'(n) * HCLK_PERIOD;
+        fail($sformatf("%s: ahb_irq %b in the data phase of transfer %0d, %s, expected %b", what, u_ahb.seq_irq(n),
+                       n + 1, edge_at < reset_fall_at ? "before rst_n fell"
+                              : edge_at < reset_release_at ? "with rst_n low" : "after the release", level));
+        break;
+      end
+    end
+    if (in_reset >= 3 && core_reset_reads == 0) begin
+      fail($sformatf("%s: CORE_RESET reads 0 in all %0d reads with rst_n low", what, in_reset));
+    end
+    u_ahb.read(IRQ_STATUS, value);
+    if (value[2] !== !tilt) begin
+      fail($sformatf("%s: IRQ_STATUS reads %h after the access completed, expected bit 2 %b", what, value, !tilt));
+    end
+    if (tilt) begin
+      tilts_across++;
+    end else begin
+      commits_across++;
+    end
+  endtask
+
+  // COMMIT_DONE cleared, then the commit, or the tilt write of the TILT_DATA held
+  task automatic access_sequence(input bit tilt, input logic [31:0] control);
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    u_ahb.seq_add(1'b1, tilt ? TILT_CTRL : CTRL, control);
+  endtask
+
+  task automatic reset_within_access(input realtime at, input int cycles, input string what);
+    #(at - $realtime);
+    rst_n = 1'b0;
+    reset_fall_at = $realtime;
+    $display("%t bench: rst_n asserted, %s", $realtime, what);
+    if (cycles == 0) begin
+      #(1.0);
+    end else begin
+      repeat (cycles) begin
+        @(negedge hclk);
+      end
+      release_beside_hclk();
+    end
+    rst_n = 1'b1;
+    reset_release_at = $realtime;
+  endtask
+
+  // the first poll of the last sequence that reads the bit 0, or -1
+  function automatic int seq_fall_of(input int bit_index);
+    logic [31:0] value;
+    for (int n = u_ahb.seq_first_poll; n < u_ahb.seq_count(); n++) begin
+      value = u_ahb.seq_rdata(n);
+      if (value[bit_index] === 1'b0) begin
+        return n;
+      end
+    end
+    return -1;
+  endfunction
+
   // results
 
   task automatic check_writes(input string when);
@@ -1550,6 +1804,10 @@
       both_resets_check(32'h3);
     end
     commit_done_report();
+    if (bounded_waits + between_resets + commits_across + tilts_across > 0) begin
+      $display("core reset: %0d commits and %0d tilt writes across rst_n, %0d resets between sweeps, %0d bounded waits for writes",
+               commits_across, tilts_across, between_resets, bounded_waits);
+    end
     if (measure) begin
       report_figures();
     end
