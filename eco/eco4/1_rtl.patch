--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/common/vsc_sram_256x32.sv",
     "rtl/common/vsc_sram_256x64.sv",
     "rtl/common/vsc_sync.sv",
+    "rtl/common/vsc_sync_single.sv",
     "rtl/tile/vsc_beam_store.sv",
     "rtl/tile/vsc_lane.sv",
     "rtl/tile/vsc_lane_control.sv",
--- /dev/null
+++ b/rtl/common/vsc_sync_single.sv
@@ -0,0 +1,19 @@
+// single-flop synchronizer: the one flop that decides an event which can change at any time
+// for every flop that acts on it, where the event must take effect at the next edge. Its
+// output settles within the clock period less the paths that it starts
+module vsc_sync_single (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic d,
+  output logic q
+);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      q <= 1'b0;
+    end else begin
+      q <= d;
+    end
+  end
+
+endmodule
--- a/rtl/top/vsc_commit_crossing.sv
+++ b/rtl/top/vsc_commit_crossing.sv
@@ -22,8 +22,12 @@
   logic engaged_seen;
   logic ack;
   logic ack_seen;
-  logic core_live_stage;
   logic core_live;
+  logic finished;
+  logic ending;
+  logic busy_next;
+  logic busy_last;
+  logic live_seen;
 
   // request side
   vsc_sync u_engaged_sync (
@@ -41,37 +45,55 @@
   );
 
   // the clk side's reset seen by hclk: low at once with rst_n, high two hclk edges after its
-  // release, by which time both synchronizers hold values from after the reset
-  always_ff @(posedge hclk or negedge rst_n) begin
-    if (!rst_n) begin
-      core_live_stage <= 1'b0;
-      core_live <= 1'b0;
-    end else begin
-      core_live_stage <= 1'b1;
-      core_live <= core_live_stage;
-    end
-  end
+  // release, by which time both synchronizers hold values from after the reset. It gates data
+  // and clears no flop, so scan mode needs no bypass
+  vsc_reset_sync u_live_sync (
+    .clk        (hclk),
+    .rst_n      (rst_n),
+    .scan_mode  (1'b0),
+    .rst_sync_n (core_live)
+  );
 
   // engaged and ack fall on the same clk edge, so a stale ack is only believed together with
-  // engaged, and neither while the clk side is in reset or just out of it, when it has dropped
-  // the request that they answer
-  assign done = req & ack_seen & engaged_seen & core_live;
+  // engaged. The request falls on that at once. The access ends only with the clk side out of
+  // reset and not just out of it, when it has dropped the request that they answer; otherwise
+  // it waits, and its request rises again once engaged has fallen and the clk side has been
+  // out of reset for two more hclk edges, so that engaged_seen is no longer the reset's
+  vsc_sync u_live_seen_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (core_live),
+    .q     (live_seen)
+  );
+
+  assign finished = req & ack_seen & engaged_seen;
+  assign ending = finished & core_live;
+
+  // busy decides the end. Of all the flops it alone takes ending, which falls at any time with
+  // rst_n, so it stands in a single-flop synchronizer; every other flop that acts on the end
+  // takes busy
+  assign busy_next = ~ending & (start | busy);
+
+  vsc_sync_single u_busy_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (busy_next),
+    .q     (busy)
+  );
+
+  // done is high in the hclk cycle after the edge at which busy fell
+  assign done = busy_last & ~busy;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      busy <= 1'b0;
+      busy_last <= 1'b0;
       req <= 1'b0;
     end else begin
-      if (done) begin
-        busy <= 1'b0;
+      busy_last <= busy;
+      if (finished) begin
         req <= 1'b0;
-      end else begin
-        if (start) begin
-          busy <= 1'b1;
-        end
-        if (busy & ~engaged_seen & settled) begin
-          req <= 1'b1;
-        end
+      end else if (busy & ~engaged_seen & settled & live_seen) begin
+        req <= 1'b1;
       end
     end
   end
--- a/rtl/top/vsc_regfile.sv
+++ b/rtl/top/vsc_regfile.sv
@@ -109,6 +109,7 @@
   logic [31:0]  tilt_read_data;
   // bit 2, COMMIT_DONE, from ECO 2 (release 1.3)
   logic [2:0]   irq_status;
+  logic [2:0]   irq_now;
   logic [2:0]   irq_enable;
   logic [2:0]   irq_set;
   logic         commit_done;
@@ -229,7 +230,7 @@
     .start     (commit_start),
     .data_in   (commit_set),
     .busy      (commit_busy),
-    // high in the hclk cycle before the edge at which COMMIT_BUSY falls
+    // high in the hclk cycle after the edge at which COMMIT_BUSY falls
     .done      (commit_done),
     .clk       (clk),
     .rst_n     (rst_n),
@@ -273,6 +274,7 @@
       if (write_strobe && access_index == R_TILT_DATA) begin
         tilt_data_write <= ahb_hwdata;
       end
+      // a read's data loads at the edge after the one at which TILT_BUSY falls
       if (tilt_ack && !tilt_ctrl_write) begin
         tilt_data_read <= tilt_read_data;
       end
@@ -293,6 +295,7 @@
     .start     (tilt_start),
     .data_in   (tilt_request),
     .busy      (tilt_busy),
+    // high in the hclk cycle after the edge at which TILT_BUSY falls
     .done      (tilt_ack),
     .clk       (clk),
     .rst_n     (rst_n),
@@ -362,8 +365,10 @@
   assign snapshot_changes = snapshot_taken & snapshot_seen & ~snapshot_first;
   assign irq_set[0] = snapshot_changes & (snapshot_held.sweep_count != snapshot.sweep_count);
   assign irq_set[1] = snapshot_changes & (snapshot_held.fan_errors != snapshot.fan_errors);
-  // a commit's acknowledge, seen while its request stands, sets COMMIT_DONE as COMMIT_BUSY falls
-  assign irq_set[2] = commit_done;
+  // a commit's end sets COMMIT_DONE as COMMIT_BUSY falls: it reads 1 from that edge through
+  // irq_now, and the register holds it from the next
+  assign irq_set[2] = 1'b0;
+  assign irq_now = irq_status | {commit_done, 2'b00};
 
   always_ff @(posedge hclk or negedge ahb_hresetn) begin
     if (!ahb_hresetn) begin
@@ -375,9 +380,9 @@
         snapshot_seen <= 1'b1;
       end
       if (write_strobe && access_index == R_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | irq_set;
+        irq_status <= (irq_now & ~ahb_hwdata[2:0]) | irq_set;
       end else begin
-        irq_status <= irq_status | irq_set;
+        irq_status <= irq_now | irq_set;
       end
       if (write_strobe && access_index == R_IRQ_ENABLE) begin
         irq_enable <= ahb_hwdata[2:0];
@@ -385,7 +390,7 @@
     end
   end
 
-  assign ahb_irq = |(irq_status & irq_enable);
+  assign ahb_irq = |(irq_now & irq_enable);
 
   // read data
   always_comb begin
@@ -395,7 +400,7 @@
         R_CTRL: ahb_hrdata = {29'd0, staging.fresh, 1'b0, staging.enable};
         R_STATUS: ahb_hrdata = {16'd0, snapshot.fan_errors, 4'd0, (snapshot.fan_errors != 8'd0),
                                 ~core_ready, tilt_busy, commit_busy};
-        R_IRQ_STATUS: ahb_hrdata = {29'd0, irq_status};
+        R_IRQ_STATUS: ahb_hrdata = {29'd0, irq_now};
         R_IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable};
         R_VOL_NX: ahb_hrdata = {23'd0, staging.nx};
         R_VOL_NY: ahb_hrdata = {23'd0, staging.ny};
