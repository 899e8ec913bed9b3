--- a/tb/vsc_tb_ahb_master.sv
+++ b/tb/vsc_tb_ahb_master.sv
@@ -8,7 +8,8 @@
   output logic [31:0] hwdata,
   input  logic        hreadyout,
   input  logic [31:0] hrdata,
-  input  logic        hresp
+  input  logic        hresp,
+  input  logic        irq
 );
 
   timeunit 1ns;
@@ -16,20 +17,41 @@
 
   localparam logic [1:0] IDLE = 2'b00;
   localparam logic [1:0] NONSEQ = 2'b10;
+  localparam logic [15:0] STATUS = 16'h004;
+  localparam logic [15:0] IRQ_STATUS = 16'h008;
+  localparam logic [15:0] IRQ_ENABLE = 16'h00C;
+
+  // one transfer of a pipelined sequence, with the read data and ahb_irq of its data phase
+  typedef struct {
+    logic        write;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] rdata;
+    logic        irq;
+  } transfer_t;
 
   int errors = 0;
   int transfers = 0;
+  bit active = 1'b0;
+
+  // IRQ_ENABLE as written (ECO 2: bits 2:0), which the testbench clears with ahb_hresetn. Every
+  // OKAY read of IRQ_STATUS compares ahb_irq in its data phase with the OR of status and enable
+  logic [2:0]  irq_enable = 3'b000;
+  int          irq_checks = 0;
+  int          irq_seen_with [8][8];
 
   // the bus is driven on falling edges and the slave outputs are taken at rising edges
   logic        ready_seen = 1'b1;
   logic        resp_seen = 1'b0;
   logic [31:0] rdata_seen = '0;
+  logic        irq_seen = 1'b0;
   realtime     free_at = -1.0;
 
   always @(posedge hclk) begin
     ready_seen <= hreadyout;
     resp_seen <= hresp;
     rdata_seen <= hrdata;
+    irq_seen <= irq;
   end
 
   initial begin
@@ -48,6 +70,28 @@
     end
   endfunction
 
+  // a write of IRQ_ENABLE is known once its data phase has ended
+  function automatic void written(input logic [15:0] address, input logic [31:0] data);
+    if (address == IRQ_ENABLE) begin
+      irq_enable = data[2:0];
+    end
+  endfunction
+
+  // the read data and ahb_irq of one data phase
+  function automatic void read_seen(input logic [15:0] address, input logic [31:0] data, input logic level);
+    logic expected;
+    if (address != IRQ_STATUS || $isunknown(data)) begin
+      return;
+    end
+    expected = |(data[2:0] & irq_enable);
+    irq_checks++;
+    irq_seen_with[data[2:0]][irq_enable]++;
+    if (level !== expected) begin
+      fail($sformatf("ahb_irq is %b in the data phase of an IRQ_STATUS read of %h with IRQ_ENABLE %h, expected %b",
+                     level, data, irq_enable, expected));
+    end
+  endfunction
+
   // start on a falling edge, unless the last transfer ended on this one
   task automatic align();
     if ($realtime != free_at) begin
@@ -102,6 +146,7 @@
 
   task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] wdata,
                         input logic [2:0] size, output logic [31:0] rdata, output logic error);
+    active = 1'b1;
     align();
     address_phase(is_write, address, size);
     address_taken();
@@ -113,6 +158,14 @@
     if (!is_write && !error && $isunknown(rdata)) begin
       fail($sformatf("read of %h returned unknown bits", address));
     end
+    if (!error && size == 3'd2) begin
+      if (is_write) begin
+        written(address, wdata);
+      end else begin
+        read_seen(address, rdata, irq_seen);
+      end
+    end
+    active = 1'b0;
   endtask
 
   task automatic write(input logic [15:0] address, input logic [31:0] data);
@@ -147,6 +200,7 @@
   task automatic write_read(input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata);
     logic error;
+    active = 1'b1;
     align();
     address_phase(1'b1, address, 3'd2);
     address_taken();
@@ -157,11 +211,110 @@
       fail($sformatf("pipelined write of %h not completed at once", address));
     end
     transfers++;
+    written(address, data);
     idle_phase();
     data_phase(rdata, error);
     if (error) begin
       fail($sformatf("pipelined read of %h got ERROR", address));
+    end else begin
+      read_seen(address, rdata, irq_seen);
+    end
+    active = 1'b0;
+  endtask
+
+  // back-to-back transfers, one address phase in every cycle, each with the read data and ahb_irq
+  // of its data phase: seq_clear and seq_add make the list, seq_run makes the transfers. With
+  // poll_limit > 0, STATUS reads follow the list in every cycle until one reads COMMIT_BUSY 0 and
+  // `after` more have been made, or poll_limit of them in all. The first address phase is taken at
+  // the next rising edge, or at this one's if the last transfer ended on this falling edge
+  transfer_t seq [$];
+  int seq_first_poll = 0;
+
+  function automatic void seq_clear();
+    seq.delete();
+  endfunction
+
+  function automatic void seq_add(input logic is_write, input logic [15:0] address, input logic [31:0] data);
+    transfer_t entry;
+    entry.write = is_write;
+    entry.address = address;
+    entry.data = data;
+    entry.rdata = '0;
+    entry.irq = 1'b0;
+    seq.push_back(entry);
+  endfunction
+
+  function automatic int seq_count();
+    return seq.size();
+  endfunction
+
+  function automatic logic [31:0] seq_rdata(input int n);
+    return seq[n].rdata;
+  endfunction
+
+  function automatic logic seq_irq(input int n);
+    return seq[n].irq;
+  endfunction
+
+  task automatic seq_run(input int poll_limit, input int more);
+    int issued;
+    int in_address;
+    int in_data;
+    int polls;
+    int left;
+    active = 1'b1;
+    align();
+    issued = 0;
+    in_address = -1;
+    polls = 0;
+    seq_first_poll = seq.size();
+    left = -1;
+    forever begin
+      in_data = in_address;
+      in_address = -1;
+      if (issued == seq.size() && polls < poll_limit && left != 0) begin
+        seq_add(1'b0, STATUS, '0);
+        polls++;
+        if (left > 0) begin
+          left--;
+        end
+      end
+      if (issued < seq.size()) begin
+        in_address = issued;
+        issued++;
+        address_phase(seq[in_address].write, seq[in_address].address, 3'd2);
+      end else begin
+        idle_phase();
+      end
+      if (in_data >= 0 && seq[in_data].write) begin
+        hwdata = seq[in_data].data;
+      end
+      if (in_address < 0 && in_data < 0) begin
+        break;
+      end
+      @(negedge hclk);
+      if (!ready_seen || resp_seen) begin
+        fail($sformatf("pipelined transfer %0d of %0d not completed at once", in_data + 1, seq.size()));
+      end
+      if (in_data >= 0) begin
+        transfers++;
+        seq[in_data].rdata = rdata_seen;
+        seq[in_data].irq = irq_seen;
+        if (seq[in_data].write) begin
+          written(seq[in_data].address, seq[in_data].data);
+        end else begin
+          if ($isunknown(rdata_seen)) begin
+            fail($sformatf("pipelined read of %h returned unknown bits", seq[in_data].address));
+          end
+          read_seen(seq[in_data].address, rdata_seen, irq_seen);
+          if (in_data >= seq_first_poll && !rdata_seen[0] && left < 0) begin
+            left = more;
+          end
+        end
+      end
     end
+    free_at = $realtime;
+    active = 1'b0;
   endtask
 
 endmodule
--- a/tb/vsc_tb.sv
+++ b/tb/vsc_tb.sv
@@ -15,6 +15,15 @@
   localparam int POLL_LIMIT = 4000;
   localparam int READ_HOLD = 8;
   localparam int WRITE_HOLD = 4;
+  localparam logic [15:0] IRQ_STATUS = 16'h008;
+  localparam logic [15:0] IRQ_ENABLE = 16'h00C;
+  localparam logic [31:0] COMMIT_DONE = 32'h0000_0004;
+  localparam int FALL_POLLS = 64;
+  localparam int FALL_AFTER = 8;
+  localparam int SET_WRITES = 48;
+  localparam int FALL_TRIES = 6;
+  localparam int BOTH_RESET_CYCLES = 6;
+  localparam int LATE_CYCLES = 96;
 
   typedef struct {
     int          fan;
@@ -102,6 +111,27 @@
   int watchdog_cycles = 0;
   int reset_outstanding = 0;
 
+  // ECO 2: the commit-done interrupt's checks and what they saw
+  logic [31:0] reset_commit = '0;
+  bit          reset_checks_done = 1'b0;
+  logic [1:0]  held_low_bits = '0;
+  int          done_checks = 0;
+  int          done_edges = 0;
+  int          done_ignored = 0;
+  int          done_set_w1c = 0;
+  int          done_writes = 0;
+  int          done_quiet = 0;
+  int          done_first_cycle = 0;
+  int          done_core_reset = 0;
+  int          done_fall_in = 0;
+  int          done_fall_after = 0;
+  int          done_fall_tries = 0;
+  int          done_both_resets = 0;
+  bit          watching = 1'b0;
+  int          watch_highs = 0;
+  int          watch_cycles = 0;
+  int          watch_id = 0;
+
   assign ahb_hready = ahb_hreadyout;
 
   vsc_top dut (
@@ -155,7 +185,8 @@
     .hwdata    (ahb_hwdata),
     .hreadyout (ahb_hreadyout),
     .hrdata    (ahb_hrdata),
-    .hresp     (ahb_hresp)
+    .hresp     (ahb_hresp),
+    .irq       (ahb_irq)
   );
 
   vsc_tb_beam_driver u_beam (
@@ -400,7 +431,7 @@
 
     fd = open_case("reset.txt", 1'b0);
     if (fd != 0) begin
-      void'($fscanf(fd, "%h %d %d", reset_after, reset_cycles, idle_reset_cycles));
+      void'($fscanf(fd, "%h %d %d %h", reset_after, reset_cycles, idle_reset_cycles, reset_commit));
       $fclose(fd);
       read_regs("regs_after.txt", regs_after);
     end
@@ -468,13 +499,14 @@
 
   // the next transfer's address phase starts with the release, so the slave sees both at one edge.
   // Alongside a fan, the clk side is also checked at the first clk edge after the release.
-  task automatic ahb_reset_pulse(input int position);
+  task automatic ahb_reset_pulse(input int position, input int cycles, input bit clk_unplanned);
     longint release_ps;
     longint first_edge;
     int bubbles;
     @(negedge hclk);
     ahb_hresetn = 1'b0;
-    if (alongside) begin
+    u_ahb.irq_enable = 3'b000;
+    if (alongside && !clk_unplanned) begin
       bubbles = u_beam.bubble_permille;
       u_beam.bubble_permille = 0;
       release_ps = longint'($realtime * 1000.0) + 8 * longint'(HCLK_PERIOD * 500.0);
@@ -488,7 +520,7 @@
         first_clk_cycle(first_edge, position, bubbles);
       join_none
     end
-    repeat (4) begin
+    repeat (cycles) begin
       @(negedge hclk);
     end
     ahb_hresetn = 1'b1;
@@ -510,6 +542,7 @@
     if (ahb_irq !== 1'b0) begin
       fail($sformatf("ahb_irq is %b at the first hclk edge after the AHB-Lite reset, expected 0", ahb_irq));
     end
+    done_checks++;
   endtask
 
   // the store holds reads over the last eight cycles before the first clk edge after the release
@@ -602,7 +635,13 @@
           end
         end
         "s": wait_writes(int'(steps[n].a));
-        "h": ahb_reset_pulse(position);
+        "h": ahb_reset_pulse(position, steps[n].a == 0 ? 4 : int'(steps[n].a), steps[n].b[0]);
+        "k": commit_done_check(steps[n].a);
+        "j": ignored_commit_check(steps[n].a, steps[n].b[15:0], steps[n].c);
+        "v": set_w1c_check(steps[n].a);
+        "y": irq_write_check(steps[n].a, steps[n].b[0]);
+        "q": enable_combinations(steps[n].a[2:0]);
+        "o": quiet_check(int'(steps[n].a), steps[n].b);
         "i": poll_irq(steps[n].a[0]);
         "l": next_last_word = int'(steps[n].a);
         "g": next_restart_word = int'(steps[n].a);
@@ -707,12 +746,19 @@
     while (!(u_store.writes >= reset_after && u_store.outstanding >= 12)) begin
       @(posedge clk);
     end
+    if (reset_commit != 0) begin
+      commit_before_core_reset();
+      @(posedge clk);
+    end
     #(period_ns * (reset_cycles == 0 ? 0.25 : 0.37));
     reset_outstanding = u_store.outstanding;
     rst_n = 1'b0;
     abort = 1'b1;
     $display("%t bench: rst_n asserted after %0d writes with %0d reads outstanding", $realtime,
              u_store.writes, reset_outstanding);
+    if (reset_commit != 0) begin
+      commit_in_core_reset();
+    end
   endtask
 
   // core reset with the block idle
@@ -735,12 +781,18 @@
     repeat (cycles) begin
       @(posedge clk);
     end
-    if (cycles > 0) begin
+    if (reset_commit != 0) begin
+      wait (reset_checks_done);
+      release_beside_hclk();
+    end else if (cycles > 0) begin
       #(period_ns * 0.03);
     end
     abort = 1'b0;
     u_store.clear_counts();
     rst_n = 1'b1;
+    if (reset_commit != 0) begin
+      u_ahb.free_at = $realtime;
+    end
     fork
       begin
         if (lead) begin
@@ -751,10 +803,15 @@
       begin
         // nothing was busy and no fan was bad before the reset. CORE_RESET is left out because
         // its fall after the release has no stated latency, so this read may see either value.
-        u_ahb.read(STATUS, value);
-        if ((value & STATUS_FIELDS & ~CORE_RESET) != 32'd0) begin
-          fail($sformatf("STATUS reads %h in the first hclk cycle after the core reset, expected 0 under mask %h",
-                         value, STATUS_FIELDS & ~CORE_RESET));
+        // With a commit written before the reset, the interrupt registers are read instead.
+        if (reset_commit != 0) begin
+          commit_after_core_reset();
+        end else begin
+          u_ahb.read(STATUS, value);
+          if ((value & STATUS_FIELDS & ~CORE_RESET) != 32'd0) begin
+            fail($sformatf("STATUS reads %h in the first hclk cycle after the core reset, expected 0 under mask %h",
+                           value, STATUS_FIELDS & ~CORE_RESET));
+          end
         end
         run_regs(regs_after);
         run_steps(0, 0, steps.size());
@@ -763,6 +820,564 @@
     run_fans(1, 1'b1, aborted);
   endtask
 
+  // ECO 2: the commit-done interrupt (IRQ_STATUS and IRQ_ENABLE bit 2). The bench sees only the
+  // ports, so COMMIT_BUSY comes from STATUS reads made back to back, one in every hclk cycle, and
+  // COMMIT_DONE from ahb_irq in the same data phases, with bit 2 alone enabled. The read data of a
+  // data phase and ahb_irq in it both show the registers after the edge that starts it.
+
+  function automatic void check(input bit ok, input string message);
+    done_checks++;
+    if (!ok) begin
+      fail({"commit_done: ", message});
+    end
+  endfunction
+
+  function automatic bit enable_for(input string what, input bit bit2_alone);
+    bit ok;
+    ok = bit2_alone ? u_ahb.irq_enable == 3'b100 : u_ahb.irq_enable[1:0] == 2'b00;
+    check(ok, $sformatf("%s needs IRQ_ENABLE %s, it is %h, so the check cannot be made", what,
+                        bit2_alone ? "4" : "0 or 4", u_ahb.irq_enable));
+    return ok;
+  endfunction
+
+  // ahb_irq counted on falling hclk edges, each showing the registers after the rising edge before
+  task automatic watch_start();
+    watch_highs = 0;
+    watch_cycles = 0;
+    watching = 1'b1;
+    watch_id++;
+    fork
+      watch_run(watch_id);
+    join_none
+  endtask
+
+  task automatic watch_run(input int id);
+    while (watching && watch_id == id) begin
+      @(negedge hclk);
+      if (watching && watch_id == id) begin
+        watch_cycles++;
+        watch_highs += int'(ahb_irq === 1'b1);
+      end
+    end
+  endtask
+
+  task automatic watch_stop();
+    watching = 1'b0;
+  endtask
+
+  // from the sequence's transfer `from` on, ahb_irq is low until the first STATUS read of the
+  // polls; the polls read COMMIT_BUSY 1 first, then 0 from some read on, and ahb_irq is 1 exactly
+  // from that read on when bit 2 is enabled, so the bit is set at the edge at which COMMIT_BUSY fell
+  function automatic void check_fall(input string what, input int from);
+    int first;
+    int fall;
+    logic [31:0] value;
+    logic level;
+    logic enabled;
+    first = u_ahb.seq_first_poll;
+    fall = -1;
+    enabled = u_ahb.irq_enable[2];
+    for (int n = first; n < u_ahb.seq_count() && fall < 0; n++) begin
+      value = u_ahb.seq_rdata(n);
+      if (value[0] === 1'b0) begin
+        fall = n;
+      end
+    end
+    check(fall >= 0, $sformatf("%s: COMMIT_BUSY still reads 1 after %0d back-to-back reads", what,
+                               u_ahb.seq_count() - first));
+    check(fall != first, $sformatf("%s: COMMIT_BUSY reads 0 in the first cycle after the commit was written", what));
+    if (fall < 0) begin
+      return;
+    end
+    for (int n = from; n < first; n++) begin
+      level = u_ahb.seq_irq(n);
+      check(level === 1'b0, $sformatf("%s: ahb_irq %b in the data phase of transfer %0d, before COMMIT_BUSY is read",
+                                      what, level, n + 1));
+    end
+    for (int n = first; n < u_ahb.seq_count(); n++) begin
+      value = u_ahb.seq_rdata(n);
+      level = u_ahb.seq_irq(n);
+      if (n > fall) begin
+        check(value[0] === 1'b0, $sformatf("%s: COMMIT_BUSY reads 1 again %0d cycles after it fell", what, n - fall));
+      end
+      if (n < fall) begin
+        check(level === 1'b0, $sformatf("%s: ahb_irq %b with IRQ_ENABLE %h %0d cycles before COMMIT_BUSY fell",
+                                        what, level, u_ahb.irq_enable, fall - n));
+      end else begin
+        check(level === enabled, $sformatf("%s: ahb_irq %b with IRQ_ENABLE %h %0d cycles after the edge at which COMMIT_BUSY fell, expected %b",
+                                           what, level, u_ahb.irq_enable, n - fall, enabled));
+      end
+    end
+    done_edges++;
+    $display("%t bench: commit_done: %s, COMMIT_BUSY read 0 from STATUS read %0d after the commit on", $realtime,
+             what, fall - first + 1);
+  endfunction
+
+  // a commit, with bit 2 cleared in the cycle before: set at the edge at which COMMIT_BUSY falls,
+  // and ahb_irq with it when enabled; the bit reads 1 afterwards
+  task automatic commit_done_check(input logic [31:0] control);
+    logic [31:0] value;
+    if (!enable_for("a commit's set", 1'b0)) begin
+      return;
+    end
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    u_ahb.seq_add(1'b1, CTRL, control);
+    u_ahb.seq_run(FALL_POLLS, FALL_AFTER);
+    check_fall($sformatf("commit with IRQ_ENABLE %h", u_ahb.irq_enable), 1);
+    u_ahb.read(IRQ_STATUS, value);
+    check(value[2] === 1'b1, $sformatf("IRQ_STATUS reads %h after a commit completed, expected bit 2 set", value));
+  endtask
+
+  // a commit with a setting changed and a second commit written while it is busy: the hold register
+  // keeps the first set (the store contents show it), COMMIT_DONE is set once at the first commit's
+  // fall, and the second neither sets COMMIT_BUSY again nor sets the bit later
+  task automatic ignored_commit_check(input logic [31:0] control, input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] value;
+    if (!enable_for("a commit written while busy", 1'b1)) begin
+      return;
+    end
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    u_ahb.seq_add(1'b1, CTRL, control);
+    u_ahb.seq_add(1'b1, address, data);
+    u_ahb.seq_add(1'b1, CTRL, control);
+    u_ahb.seq_run(FALL_POLLS, FALL_AFTER);
+    check_fall("commit with a second written while busy", 1);
+    u_ahb.write(IRQ_STATUS, COMMIT_DONE);
+    watch_start();
+    repeat (96) begin
+      @(negedge hclk);
+    end
+    u_ahb.read(STATUS, value);
+    check(value[0] === 1'b0, "COMMIT_BUSY set again by the commit written while busy");
+    u_ahb.read(IRQ_STATUS, value);
+    watch_stop();
+    check(watch_highs == 0 && value[2] === 1'b0,
+          $sformatf("COMMIT_DONE set again after the W1C (ahb_irq high %0d of %0d cycles, IRQ_STATUS %h): the commit written while busy set it",
+                    watch_highs, watch_cycles, value));
+    done_ignored++;
+  endtask
+
+  // W1C writes of bit 2 in every cycle while a commit completes: the set wins in its own cycle, so
+  // ahb_irq is high in exactly one cycle, and the next write clears the bit
+  task automatic set_w1c_check(input logic [31:0] control);
+    logic [31:0] value;
+    int highs;
+    if (!enable_for("a W1C write in the cycle of a set", 1'b1)) begin
+      return;
+    end
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    u_ahb.seq_add(1'b1, CTRL, control);
+    repeat (SET_WRITES) begin
+      u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    end
+    u_ahb.seq_run(0, 0);
+    highs = 0;
+    for (int n = 1; n < u_ahb.seq_count(); n++) begin
+      highs += int'(u_ahb.seq_irq(n) === 1'b1);
+    end
+    u_ahb.read(STATUS, value);
+    check(value[0] === 1'b0, $sformatf("COMMIT_BUSY still set after %0d cycles of W1C writes, so the set was not met",
+                                       SET_WRITES));
+    check(highs == 1, $sformatf("ahb_irq high in %0d of the %0d cycles of W1C writes of bit 2 in which the commit completed, expected exactly 1 (set wins over the W1C in its cycle, the next W1C clears)",
+                                highs, SET_WRITES + 1));
+    u_ahb.read(IRQ_STATUS, value);
+    check(value[2] === 1'b0, $sformatf("IRQ_STATUS reads %h after the W1C writes that followed the set, expected bit 2 clear",
+                                       value));
+    done_set_w1c++;
+  endtask
+
+  // a write of IRQ_STATUS between two reads, with bit 2 alone enabled: bit 2 changes only if written
+  // 1, at the write's edge, with ahb_irq; bits 0 and 1 written 0 stay set
+  task automatic irq_write_check(input logic [31:0] data, input logic expected);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    if (!enable_for("a write of IRQ_STATUS", 1'b1)) begin
+      return;
+    end
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b1, IRQ_STATUS, data);
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_run(0, 0);
+    old_value = u_ahb.seq_rdata(0);
+    new_value = u_ahb.seq_rdata(2);
+    check(old_value[2] === expected, $sformatf("IRQ_STATUS reads %h before a write of %h, the model has bit 2 %b",
+                                               old_value, data, expected));
+    check(u_ahb.seq_irq(1) === old_value[2], $sformatf("ahb_irq %b in the data phase of the write of %h to IRQ_STATUS %h",
+                                                       u_ahb.seq_irq(1), data, old_value));
+    check(new_value[2] === (old_value[2] & ~data[2]), $sformatf("IRQ_STATUS reads %h after the write of %h to %h",
+                                                            new_value, data, old_value));
+    check(u_ahb.seq_rdata(3) === new_value, $sformatf("IRQ_STATUS reads %h, then %h", new_value, u_ahb.seq_rdata(3)));
+    for (int b = 0; b < 2; b++) begin
+      if (!data[b]) begin
+        check(!old_value[b] || new_value[b], $sformatf("IRQ_STATUS bit %0d cleared by a write of %h", b, data));
+      end
+    end
+    done_writes++;
+  endtask
+
+  // every IRQ_ENABLE value written and read back, each followed by an IRQ_STATUS read, whose data
+  // phase compares ahb_irq with the OR of status and enable (u_ahb.read_seen)
+  task automatic enable_combinations(input logic [2:0] last);
+    logic [31:0] value;
+    for (int e = 0; e < 8; e++) begin
+      u_ahb.seq_clear();
+      u_ahb.seq_add(1'b1, IRQ_ENABLE, 32'(e) | 32'hffff_fff8);
+      u_ahb.seq_add(1'b0, IRQ_ENABLE, '0);
+      u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+      u_ahb.seq_run(0, 0);
+      value = u_ahb.seq_rdata(1);
+      check(value === 32'(e), $sformatf("IRQ_ENABLE reads %h after a write of %h", value, 32'(e) | 32'hffff_fff8));
+    end
+    u_ahb.write(IRQ_ENABLE, 32'(last));
+  endtask
+
+  // nothing but a commit sets bit 2: none in flight, a tilt read completes and snapshots arrive
+  task automatic quiet_check(input int cycles, input logic [31:0] tilt);
+    logic [31:0] value;
+    if (!enable_for("the quiet window", 1'b1)) begin
+      return;
+    end
+    u_ahb.write(IRQ_STATUS, COMMIT_DONE);
+    watch_start();
+    write_register(TILT_CTRL, tilt, 1'b1);
+    repeat (cycles) begin
+      @(negedge hclk);
+    end
+    u_ahb.read(IRQ_STATUS, value);
+    watch_stop();
+    check(watch_highs == 0 && value[2] === 1'b0,
+          $sformatf("COMMIT_DONE set with no commit (ahb_irq high %0d of %0d cycles, IRQ_STATUS %h)", watch_highs,
+                    watch_cycles, value));
+    done_quiet += watch_cycles;
+  endtask
+
+  // the commit written just before rst_n falls, with bit 2 set and enabled, so that ahb_irq is high
+  task automatic commit_before_core_reset();
+    logic [31:0] value;
+    wait (!u_ahb.active);
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_ENABLE, COMMIT_DONE);
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b1, CTRL, reset_commit);
+    u_ahb.seq_run(0, 0);
+    value = u_ahb.seq_rdata(1);
+    check(value[2] === 1'b1, $sformatf("IRQ_STATUS reads %h before the core reset, where the case has bit 2 set", value));
+  endtask
+
+  // while rst_n is low the commit waits, and the bit and its enable keep their values; a W1C of
+  // bit 2 clears it, so that the completion after the release sets it again
+  task automatic commit_in_core_reset();
+    logic [31:0] value;
+    watch_start();
+    repeat (12) begin
+      @(negedge hclk);
+    end
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b0, STATUS, '0);
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b0, IRQ_ENABLE, '0);
+    u_ahb.seq_run(0, 0);
+    value = u_ahb.seq_rdata(0);
+    check(value[0] === 1'b1 && value[2] === 1'b1,
+          $sformatf("STATUS reads %h with rst_n low and a commit written before, expected COMMIT_BUSY and CORE_RESET",
+                    value));
+    value = u_ahb.seq_rdata(1);
+    check(value[2] === 1'b1, $sformatf("IRQ_STATUS reads %h with rst_n low, expected bit 2 kept", value));
+    value = u_ahb.seq_rdata(2);
+    check(value === COMMIT_DONE, $sformatf("IRQ_ENABLE reads %h with rst_n low, expected 4 kept", value));
+    repeat (24) begin
+      @(negedge hclk);
+    end
+    watch_stop();
+    check(watch_highs == watch_cycles && watch_cycles >= 30,
+          $sformatf("ahb_irq low in %0d of the %0d cycles with rst_n low, expected bit 2 and its enable kept",
+                    watch_cycles - watch_highs, watch_cycles));
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b0, STATUS, '0);
+    u_ahb.seq_run(0, 0);
+    value = u_ahb.seq_rdata(1);
+    check(value[2] === 1'b0 && u_ahb.seq_irq(1) === 1'b0,
+          $sformatf("IRQ_STATUS reads %h (ahb_irq %b) after a W1C of bit 2 with rst_n low", value, u_ahb.seq_irq(1)));
+    held_low_bits = value[1:0];
+    value = u_ahb.seq_rdata(2);
+    check(value[0] === 1'b1, "COMMIT_BUSY reads 0 with rst_n low: the commit did not wait");
+    done_core_reset++;
+    reset_checks_done = 1'b1;
+  endtask
+
+  // rst_n rises a nanosecond or more after a falling hclk edge, at the offset that is furthest from
+  // any clk edge, so that the first transfer's address phase can start with it
+  task automatic release_beside_hclk();
+    longint now_ps;
+    longint best;
+    longint distance;
+    longint far;
+    longint half;
+    @(negedge hclk);
+    now_ps = longint'($realtime * 1000.0);
+    half = clock_half_ps();
+    best = 1000;
+    far = -1;
+    for (longint offset = 1000; offset <= 4000; offset += 250) begin
+      distance = (now_ps + offset) % half;
+      if (half - distance < distance) begin
+        distance = half - distance;
+      end
+      if (distance > far) begin
+        far = distance;
+        best = offset;
+      end
+    end
+    #(real'(best) / 1000.0);
+  endtask
+
+  // in the first hclk cycle after the release, IRQ_STATUS and IRQ_ENABLE read what they held, bit 2
+  // still 0, and the waiting commit then completes and sets it at COMMIT_BUSY's fall
+  task automatic commit_after_core_reset();
+    logic [31:0] value;
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b0, IRQ_ENABLE, '0);
+    u_ahb.seq_run(400, FALL_AFTER);
+    value = u_ahb.seq_rdata(0);
+    check(value[2:0] === {1'b0, held_low_bits} && value[31:3] == '0,
+          $sformatf("IRQ_STATUS reads %h in the first hclk cycle after rst_n, expected %h held with the commit waiting",
+                    value, {1'b0, held_low_bits}));
+    value = u_ahb.seq_rdata(1);
+    check(value === COMMIT_DONE, $sformatf("IRQ_ENABLE reads %h in the second hclk cycle after rst_n, expected 4", value));
+    check_fall("commit that waited through rst_n", 0);
+    done_first_cycle++;
+  endtask
+
+  // RV-11: a commit written in the cycle in which COMMIT_BUSY falls, and both resets low together,
+  // after the run's own checks (test commit_done alone). A commit's latency depends on the phase
+  // of hclk against clk, which repeats every two hclk cycles (five clk cycles), so each try first
+  // measures it with a commit of its own (a probe) and then repeats that sequence with a second
+  // commit in place of a STATUS read. The probe's sequence takes one cycle more than its
+  // transfers, and one leading read is added where that is odd, so that the repeat starts an even
+  // number of cycles after the probe. The second commit's data phase then ends at the edge at which
+  // the probe's COMMIT_BUSY fell ("in"), or at the one after it ("after"). Whether it did is read
+  // off ahb_irq with bit 2 alone enabled: COMMIT_DONE is set at the edge at which COMMIT_BUSY falls,
+  // so ahb_irq is 0 in the second commit's data phase and 1 in the next exactly when that edge
+  // ends it. A try that lands elsewhere is counted, and the next try takes the other phase.
+
+  // the first poll of the last sequence that reads COMMIT_BUSY 0, or -1
+  function automatic int seq_fall();
+    logic [31:0] value;
+    for (int n = u_ahb.seq_first_poll; n < u_ahb.seq_count(); n++) begin
+      value = u_ahb.seq_rdata(n);
+      if (value[0] === 1'b0) begin
+        return n;
+      end
+    end
+    return -1;
+  endfunction
+
+  // a commit whose data phase ends at the edge at which COMMIT_BUSY falls is ignored like any other
+  // written while busy: COMMIT_BUSY reads 0 from the next cycle on, COMMIT_DONE is set once, for
+  // the first commit, and after a W1C nothing sets it again. One written in the cycle after is
+  // taken: COMMIT_BUSY reads 1 in the next cycle and falls again later
+  task automatic fall_commit_check(input logic [31:0] control, input bit after);
+    string where;
+    int probe;
+    int pad;
+    int second;
+    int fall;
+    bit hit;
+    logic [31:0] value;
+    logic before_level;
+    logic level;
+    logic next_level;
+    where = after ? "in the cycle after the one in which COMMIT_BUSY fell" : "in the cycle in which COMMIT_BUSY fell";
+    u_ahb.write(IRQ_ENABLE, COMMIT_DONE);
+    hit = 1'b0;
+    for (int attempt = 0; attempt < FALL_TRIES && !hit; attempt++) begin
+      done_fall_tries++;
+      u_ahb.seq_clear();
+      u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+      u_ahb.seq_add(1'b1, CTRL, control);
+      u_ahb.seq_run(FALL_POLLS, FALL_AFTER);
+      check_fall("probe for a commit written as COMMIT_BUSY falls", 1);
+      probe = seq_fall();
+      if (probe < 3) begin
+        return;
+      end
+      pad = (u_ahb.seq_count() + 1 + attempt) % 2;
+      second = pad + probe - 1 + int'(after);
+      u_ahb.seq_clear();
+      repeat (pad) begin
+        u_ahb.seq_add(1'b0, IRQ_ENABLE, '0);
+      end
+      u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+      u_ahb.seq_add(1'b1, CTRL, control);
+      while (u_ahb.seq_count() < second) begin
+        u_ahb.seq_add(1'b0, STATUS, '0);
+      end
+      u_ahb.seq_add(1'b1, CTRL, control);
+      u_ahb.seq_run(FALL_POLLS, FALL_AFTER);
+      before_level = u_ahb.seq_irq(second - 1);
+      level = u_ahb.seq_irq(second);
+      next_level = u_ahb.seq_irq(second + 1);
+      fall = seq_fall();
+      hit = after ? (before_level === 1'b0 && level === 1'b1) : (level === 1'b0 && next_level === 1'b1);
+      $display("%t commit_done: try %0d of a commit written %s: ahb_irq %b%b%b around it, leading reads %0d, %s",
+               $realtime, attempt + 1, where, before_level, level, next_level, pad, hit ? "placed" : "missed");
+      if (!hit) begin
+        check(fall >= 0, $sformatf("COMMIT_BUSY still reads 1 after %0d reads, after a try of a commit written %s",
+                                   FALL_POLLS, where));
+        continue;
+      end
+      for (int n = pad + 2; n < second; n++) begin
+        value = u_ahb.seq_rdata(n);
+        check(value[0] === 1'b1, $sformatf("COMMIT_BUSY reads 0 %0d cycles before the commit written %s", second - n,
+                                           where));
+      end
+      value = u_ahb.seq_rdata(second + 1);
+      if (after) begin
+        check(value[0] === 1'b1, $sformatf("COMMIT_BUSY reads 0 in the cycle after a commit written %s: it was not taken",
+                                           where));
+        check(fall > second + 1, $sformatf("COMMIT_BUSY never fell for the commit written %s", where));
+        done_fall_after++;
+        continue;
+      end
+      check(value[0] === 1'b0, $sformatf("COMMIT_BUSY reads 1 in the cycle after a commit written %s: it was taken, not ignored",
+                                         where));
+      for (int n = second + 1; n < u_ahb.seq_count(); n++) begin
+        value = u_ahb.seq_rdata(n);
+        check(value[0] === 1'b0 && u_ahb.seq_irq(n) === 1'b1,
+              $sformatf("STATUS reads %h with ahb_irq %b %0d cycles after a commit written %s, expected COMMIT_BUSY 0 and ahb_irq 1",
+                        value, u_ahb.seq_irq(n), n - second, where));
+      end
+      u_ahb.write(IRQ_STATUS, COMMIT_DONE);
+      watch_start();
+      repeat (LATE_CYCLES) begin
+        @(negedge hclk);
+      end
+      u_ahb.read(STATUS, value);
+      check(value[0] === 1'b0, $sformatf("COMMIT_BUSY set again after a commit written %s", where));
+      u_ahb.read(IRQ_STATUS, value);
+      watch_stop();
+      check(watch_highs == 0 && value[2] === 1'b0,
+            $sformatf("COMMIT_DONE set again after the W1C (ahb_irq high %0d of %0d cycles, IRQ_STATUS %h): the commit written %s set it",
+                      watch_highs, watch_cycles, value, where));
+      done_fall_in++;
+    end
+    check(hit, $sformatf("no commit written %s in %0d tries", where, FALL_TRIES));
+  endtask
+
+  // both resets fall together at a falling hclk edge while a commit is busy, with COMMIT_DONE set
+  // and all three enables set so that ahb_irq is high, are held over BOTH_RESET_CYCLES hclk cycles
+  // and rise together beside a falling hclk edge. ahb_irq is low from the fall on, IRQ_STATUS and
+  // IRQ_ENABLE read 0 in the first hclk cycle after the release and COMMIT_BUSY 0, the commit that
+  // was busy sets nothing with all three enabled, and a commit written afterwards sets the bit at
+  // COMMIT_BUSY's fall. The monitor checks the clk side's quiet window as for every core reset
+  task automatic both_resets_check(input logic [31:0] control);
+    logic [31:0] value;
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_ENABLE, 32'h7);
+    u_ahb.seq_add(1'b1, IRQ_STATUS, 32'h7);
+    u_ahb.seq_add(1'b1, CTRL, control);
+    u_ahb.seq_run(FALL_POLLS, FALL_AFTER);
+    check_fall("commit before both resets", 2);
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, CTRL, control);
+    u_ahb.seq_add(1'b0, STATUS, '0);
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_run(0, 0);
+    value = u_ahb.seq_rdata(1);
+    check(value[0] === 1'b1, $sformatf("STATUS reads %h after a commit, expected COMMIT_BUSY before both resets", value));
+    value = u_ahb.seq_rdata(2);
+    check(value[2] === 1'b1 && u_ahb.seq_irq(2) === 1'b1,
+          $sformatf("IRQ_STATUS reads %h with ahb_irq %b before both resets, expected bit 2 set and ahb_irq 1", value,
+                    u_ahb.seq_irq(2)));
+    @(negedge hclk);
+    rst_n = 1'b0;
+    ahb_hresetn = 1'b0;
+    u_ahb.irq_enable = 3'b000;
+    $display("%t commit_done: rst_n and ahb_hresetn asserted together with a commit busy", $realtime);
+    #(0.1);
+    check(ahb_irq === 1'b0, $sformatf("ahb_irq is %b as both resets fall, expected 0", ahb_irq));
+    repeat (BOTH_RESET_CYCLES) begin
+      @(negedge hclk);
+      check(ahb_irq === 1'b0, $sformatf("ahb_irq is %b with both resets low, expected 0", ahb_irq));
+    end
+    release_beside_hclk();
+    rst_n = 1'b1;
+    ahb_hresetn = 1'b1;
+    ahb_release_time = $realtime;
+    u_ahb.free_at = $realtime;
+    fork
+      first_hclk_cycle();
+    join_none
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b0, IRQ_STATUS, '0);
+    u_ahb.seq_add(1'b0, IRQ_ENABLE, '0);
+    u_ahb.seq_add(1'b0, STATUS, '0);
+    u_ahb.seq_run(0, 0);
+    value = u_ahb.seq_rdata(0);
+    check(value === 32'd0 && u_ahb.seq_irq(0) === 1'b0,
+          $sformatf("IRQ_STATUS reads %h with ahb_irq %b in the first hclk cycle after both resets, expected 0 and 0",
+                    value, u_ahb.seq_irq(0)));
+    value = u_ahb.seq_rdata(1);
+    check(value === 32'd0, $sformatf("IRQ_ENABLE reads %h in the second hclk cycle after both resets, expected 0", value));
+    value = u_ahb.seq_rdata(2);
+    check(value[0] === 1'b0, $sformatf("STATUS reads %h after both resets, expected COMMIT_BUSY 0", value));
+    u_ahb.write(IRQ_ENABLE, 32'h7);
+    watch_start();
+    repeat (LATE_CYCLES) begin
+      @(negedge hclk);
+    end
+    u_ahb.read(IRQ_STATUS, value);
+    watch_stop();
+    check(watch_highs == 0 && value === 32'd0,
+          $sformatf("IRQ_STATUS %h and ahb_irq high in %0d of %0d cycles after both resets with all three enabled, expected 0 and none: the commit busy at the resets set a bit",
+                    value, watch_highs, watch_cycles));
+    u_ahb.read(STATUS, value);
+    check(value[0] === 1'b0, $sformatf("STATUS reads %h %0d cycles after both resets, expected COMMIT_BUSY 0", value,
+                                       LATE_CYCLES));
+    u_ahb.write(IRQ_ENABLE, COMMIT_DONE);
+    u_ahb.seq_clear();
+    u_ahb.seq_add(1'b1, IRQ_STATUS, COMMIT_DONE);
+    u_ahb.seq_add(1'b1, CTRL, control);
+    u_ahb.seq_run(FALL_POLLS, FALL_AFTER);
+    check_fall("commit after both resets", 1);
+    done_both_resets++;
+  endtask
+
+  function automatic void commit_done_report();
+    string full;
+    int reads;
+    full = "";
+    for (int s = 0; s < 8; s++) begin
+      reads = 0;
+      for (int e = 0; e < 8; e++) begin
+        reads += int'(u_ahb.irq_seen_with[s][e] > 0);
+      end
+      if (reads == 8) begin
+        full = {full, $sformatf(" %0d", s)};
+      end
+    end
+    if (test == "commit_done") begin
+      for (int s = 1; s <= 4; s *= 2) begin
+        reads = 0;
+        for (int e = 0; e < 8; e++) begin
+          reads += int'(u_ahb.irq_seen_with[s][e] > 0);
+        end
+        check(reads == 8, $sformatf("IRQ_STATUS %0d read with %0d of the 8 IRQ_ENABLE values only", s, reads));
+      end
+    end
+    $display("commit_done: %0d checks and %0d IRQ_STATUS reads against ahb_irq, %0d failed in all; commits checked: %0d at COMMIT_BUSY's fall, %0d written while busy, %0d written in the cycle of the fall and %0d in the cycle after it (%0d tries), %0d under W1C writes, %0d waiting through rst_n, %0d busy at both resets; %0d IRQ_STATUS writes, %0d quiet cycles; IRQ_STATUS values read with all 8 enables:%s",
+             done_checks, u_ahb.irq_checks, total_errors(), done_edges, done_ignored, done_fall_in, done_fall_after,
+             done_fall_tries, done_set_w1c, done_core_reset, done_both_resets, done_writes, done_quiet, full);
+  endfunction
+
   // results
 
   task automatic check_writes(input string when);
@@ -929,6 +1544,12 @@
     end
     check_contents();
     u_write_check.report();
+    if (test == "commit_done") begin
+      fall_commit_check(32'h3, 1'b0);
+      fall_commit_check(32'h3, 1'b1);
+      both_resets_check(32'h3);
+    end
+    commit_done_report();
     if (measure) begin
       report_figures();
     end
