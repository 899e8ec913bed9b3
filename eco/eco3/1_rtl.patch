--- a/rtl/top/vsc_column_scheduler.sv
+++ b/rtl/top/vsc_column_scheduler.sv
@@ -135,9 +135,8 @@
 
   always_ff @(posedge clk) begin
     if (state == GAP_CHECK) begin
-      if (beyond) begin
-        front <= angle_b;
-      end
+      // a sweep's first gap sets the front to its first fan even when the gap is skipped
+      front <= beyond ? angle_b : front_now;
       rising <= (angle_b > angle_a);
       gap_size <= (angle_b > angle_a) ? 16'(angle_b - angle_a) : 16'(angle_a - angle_b);
       th_lo <= sweep_dir ? angle_b : front_now;
--- a/rtl/top/vsc_column_unit.sv
+++ b/rtl/top/vsc_column_unit.sv
@@ -293,7 +293,8 @@
     end
   end
 
-  assign idle = !feed_active && !cordic_busy && !angle_full && (product_state == PRODUCT_IDLE)
+  // the cycle of the CORDIC's done, between its busy and angle_full, still holds a column
+  assign idle = !feed_active && !cordic_busy && !cordic_done && !angle_full && (product_state == PRODUCT_IDLE)
              && !col_valid && (setup_state == SETUP_NONE);
 
   // rho stays below 2^18 for every register setting, and the 25 division steps end
--- a/rtl/top/vsc_commit_crossing.sv
+++ b/rtl/top/vsc_commit_crossing.sv
@@ -22,6 +22,8 @@
   logic engaged_seen;
   logic ack;
   logic ack_seen;
+  logic core_live_stage;
+  logic core_live;
 
   // request side
   vsc_sync u_engaged_sync (
@@ -38,8 +40,22 @@
     .q     (ack_seen)
   );
 
-  // engaged and ack fall on the same clk edge, so a stale ack is only believed together with engaged
-  assign done = req & ack_seen & engaged_seen;
+  // the clk side's reset seen by hclk: low at once with rst_n, high two hclk edges after its
+  // release, by which time both synchronizers hold values from after the reset
+  always_ff @(posedge hclk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_live_stage <= 1'b0;
+      core_live <= 1'b0;
+    end else begin
+      core_live_stage <= 1'b1;
+      core_live <= core_live_stage;
+    end
+  end
+
+  // engaged and ack fall on the same clk edge, so a stale ack is only believed together with
+  // engaged, and neither while the clk side is in reset or just out of it, when it has dropped
+  // the request that they answer
+  assign done = req & ack_seen & engaged_seen & core_live;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
