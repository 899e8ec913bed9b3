--- a/rtl/top/vsc_regfile.sv
+++ b/rtl/top/vsc_regfile.sv
@@ -107,9 +107,11 @@
   tilt_access_t tilt_request;
   tilt_access_t tilt_held;
   logic [31:0]  tilt_read_data;
-  logic [1:0]   irq_status;
-  logic [1:0]   irq_enable;
-  logic [1:0]   irq_set;
+  // bit 2, COMMIT_DONE, from ECO 2 (release 1.3)
+  logic [2:0]   irq_status;
+  logic [2:0]   irq_enable;
+  logic [2:0]   irq_set;
+  logic         commit_done;
   logic         snapshot_seen;
   logic         snapshot_taken;
   logic         snapshot_first;
@@ -227,10 +229,8 @@
     .start     (commit_start),
     .data_in   (commit_set),
     .busy      (commit_busy),
-    /* verilator lint_off PINCONNECTEMPTY */
-    // COMMIT_BUSY alone tells that the set was taken
-    .done      (),
-    /* verilator lint_on PINCONNECTEMPTY */
+    // high in the hclk cycle before the edge at which COMMIT_BUSY falls
+    .done      (commit_done),
     .clk       (clk),
     .rst_n     (rst_n),
     .take      (commit_take),
@@ -362,23 +362,25 @@
   assign snapshot_changes = snapshot_taken & snapshot_seen & ~snapshot_first;
   assign irq_set[0] = snapshot_changes & (snapshot_held.sweep_count != snapshot.sweep_count);
   assign irq_set[1] = snapshot_changes & (snapshot_held.fan_errors != snapshot.fan_errors);
+  // a commit's acknowledge, seen while its request stands, sets COMMIT_DONE as COMMIT_BUSY falls
+  assign irq_set[2] = commit_done;
 
   always_ff @(posedge hclk or negedge ahb_hresetn) begin
     if (!ahb_hresetn) begin
       snapshot_seen <= 1'b0;
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
     end else begin
       if (snapshot_taken) begin
         snapshot_seen <= 1'b1;
       end
       if (write_strobe && access_index == R_IRQ_STATUS) begin
-        irq_status <= (irq_status & ~ahb_hwdata[1:0]) | irq_set;
+        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
       if (write_strobe && access_index == R_IRQ_ENABLE) begin
-        irq_enable <= ahb_hwdata[1:0];
+        irq_enable <= ahb_hwdata[2:0];
       end
     end
   end
@@ -393,8 +395,8 @@
         R_CTRL: ahb_hrdata = {29'd0, staging.fresh, 1'b0, staging.enable};
         R_STATUS: ahb_hrdata = {16'd0, snapshot.fan_errors, 4'd0, (snapshot.fan_errors != 8'd0),
                                 ~core_ready, tilt_busy, commit_busy};
-        R_IRQ_STATUS: ahb_hrdata = {30'd0, irq_status};
-        R_IRQ_ENABLE: ahb_hrdata = {30'd0, irq_enable};
+        R_IRQ_STATUS: ahb_hrdata = {29'd0, irq_status};
+        R_IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable};
         R_VOL_NX: ahb_hrdata = {23'd0, staging.nx};
         R_VOL_NY: ahb_hrdata = {23'd0, staging.ny};
         R_VOL_NZ: ahb_hrdata = {23'd0, staging.nz};
