--- a/rtl/common/vsc_pkg.sv
+++ b/rtl/common/vsc_pkg.sv
@@ -14,6 +14,7 @@
 
   // committed settings, one set per sweep
   typedef struct packed {
+    logic [7:0]  blend_t;
     logic        enable;
     logic        fresh;
     logic [8:0]  nx;
--- a/rtl/top/vsc_ahb_slave.sv
+++ b/rtl/top/vsc_ahb_slave.sv
@@ -28,7 +28,6 @@
 
   always_comb begin
     case (haddr[6:2])
-      5'd15: listed = 1'b0;
       5'd18: listed = 1'b0;
       5'd19: listed = 1'b0;
       default: listed = (haddr[6:2] <= 5'd24);
--- a/rtl/top/vsc_blend.sv
+++ b/rtl/top/vsc_blend.sv
@@ -2,17 +2,43 @@
   input  logic [71:0] difference,
   input  logic [63:0] old_data,
   input  logic [8:0]  weight,
+  input  logic [7:0]  threshold,
   output logic [63:0] blended
 );
 
   logic signed [19:0] sum [8];
+  // the blend of release 1.0 and the result stay nets of their own, so that the change can
+  // be made on the released gates between the two
+  (* keep *) logic [7:0] product [8];
+  (* keep *) logic [7:0] result [8];
+  logic [7:0]         magnitude [8];
+  logic [7:0]         replaced [8];
+  logic [7:0]         moved;
 
   // W * new + (256 - W) * old + 128 = W * (new - old) + 256 * old + 128, one product a byte
   always_comb begin
     for (int lane = 0; lane < 8; lane++) begin
       sum[lane] = $signed({1'b0, weight}) * $signed(difference[9*lane +: 9]) +
                   $signed({4'd0, old_data[8*lane +: 8], 8'd128});
-      blended[8*lane +: 8] = sum[lane][15:8];
+      product[lane] = sum[lane][15:8];
+    end
+  end
+
+  // |new - old| > T without a negation: a negative difference d has |d| = ~d[7:0] + 1,
+  // so {~d[7:0], 1} > {T, 0} holds exactly when |d| > T, and a positive one compares {d[7:0], 0}
+  always_comb begin
+    for (int lane = 0; lane < 8; lane++) begin
+      magnitude[lane] = difference[9*lane +: 8] ^ {8{difference[9*lane + 8]}};
+      moved[lane] = {magnitude[lane], difference[9*lane + 8]} > {threshold, 1'b0};
+      replaced[lane] = old_data[8*lane +: 8] + difference[9*lane +: 8];
+    end
+  end
+
+  // a byte that moved by more than the threshold is written as the new sample
+  always_comb begin
+    for (int lane = 0; lane < 8; lane++) begin
+      result[lane] = moved[lane] ? replaced[lane] : product[lane];
+      blended[8*lane +: 8] = result[lane];
     end
   end
 
--- a/rtl/top/vsc_regfile.sv
+++ b/rtl/top/vsc_regfile.sv
@@ -68,6 +68,7 @@
   localparam logic [4:0] R_RANGE_SC = 5'd12;
   localparam logic [4:0] R_RANGE_RO = 5'd13;
   localparam logic [4:0] R_BLEND_W = 5'd14;
+  localparam logic [4:0] R_BLEND_T = 5'd15;
   localparam logic [4:0] R_TILT_CTRL = 5'd16;
   localparam logic [4:0] R_TILT_DATA = 5'd17;
   localparam logic [4:0] R_LAT_MIN = 5'd20;
@@ -184,6 +185,7 @@
       staging.sc <= 16'd1729;
       staging.ro <= 18'd25600;
       staging.blend_w <= 9'd128;
+      staging.blend_t <= 8'd255;
     end else if (write_strobe) begin
       case (access_index)
         R_CTRL: begin
@@ -201,6 +203,7 @@
         R_RANGE_SC: staging.sc <= ahb_hwdata[15:0];
         R_RANGE_RO: staging.ro <= ahb_hwdata[17:0];
         R_BLEND_W: staging.blend_w <= clamped_blend_w;
+        R_BLEND_T: staging.blend_t <= ahb_hwdata[7:0];
         default: ;
       endcase
     end
@@ -403,6 +406,7 @@
         R_RANGE_SC: ahb_hrdata = {16'd0, staging.sc};
         R_RANGE_RO: ahb_hrdata = {14'd0, staging.ro};
         R_BLEND_W: ahb_hrdata = {23'd0, staging.blend_w};
+        R_BLEND_T: ahb_hrdata = {24'd0, staging.blend_t};
         R_TILT_CTRL: ahb_hrdata = {22'd0, tilt_ctrl_write, tilt_ctrl_dir, tilt_ctrl_index};
         R_TILT_DATA: ahb_hrdata = tilt_data_read;
         R_LAT_MIN: ahb_hrdata = snapshot.lat_min;
--- a/rtl/top/vsc_sweep_averager.sv
+++ b/rtl/top/vsc_sweep_averager.sv
@@ -12,7 +12,7 @@
   input  logic [23:0] tkt_addr,
   input  logic [1:0]  tkt_tile,
   input  logic        tkt_split,
-  // only the weight and the fresh flag concern the averager
+  // only the weight, the threshold and the fresh flag concern the averager
   /* verilator lint_off UNUSEDSIGNAL */
   input  settings_t   set_active,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -96,6 +96,7 @@
 
   // blend and write-back
   logic [8:0]  weight;
+  logic [7:0]  threshold;
   logic        blend_valid;
   logic        blend_load;
   logic        blend_push;
@@ -290,9 +291,11 @@
     if (!rst_n) begin
       blend_valid <= 1'b0;
       weight <= 9'd0;
+      threshold <= 8'd255;
     end else begin
       blend_valid <= blend_load | (blend_valid & ~blend_push);
       weight <= fresh ? 9'd256 : set_active.blend_w;
+      threshold <= set_active.blend_t;
     end
   end
 
@@ -309,6 +312,7 @@
     .difference (blend_difference),
     .old_data   (blend_old),
     .weight     (weight),
+    .threshold  (threshold),
     .blended    (blended)
   );
 
