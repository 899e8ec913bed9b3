--- a/tb/vsc_tb.sv
+++ b/tb/vsc_tb.sv
@@ -187,6 +187,16 @@
     .vs_wr_ready      (vs_wr_ready)
   );
 
+  vsc_tb_write_check u_write_check (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .vs_wr_addr  (vs_wr_addr),
+    .vs_wr_data  (vs_wr_data),
+    .vs_wr_mask  (vs_wr_mask),
+    .vs_wr_valid (vs_wr_valid),
+    .vs_wr_ready (vs_wr_ready)
+  );
+
   vsc_tb_monitor u_monitor (
     .clk              (clk),
     .rst_n            (rst_n),
@@ -243,6 +253,24 @@
 
   // case files
 
+  // the cases sit beside the testbench's own folder, so that a patched copy of the sources,
+  // simulated from the project root, reads its own cases
+  function automatic string case_root();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int n = path.len() - 1; n >= 0; n--) begin
+      if (path[n] == "/") begin
+        slashes++;
+        if (slashes == 2) begin
+          return {path.substr(0, n), "tests/cases/"};
+        end
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   function automatic int open_case(input string name, input bit required);
     int fd;
     fd = $fopen({folder, "/", name}, "r");
@@ -368,6 +396,7 @@
       $fclose(fd);
       u_store.load_order();
     end
+    u_write_check.load(folder);
 
     fd = open_case("reset.txt", 1'b0);
     if (fd != 0) begin
@@ -827,7 +856,7 @@
   end
 
   function automatic int total_errors();
-    return errors + u_ahb.errors + u_store.errors + u_monitor.errors;
+    return errors + u_ahb.errors + u_store.errors + u_monitor.errors + u_write_check.errors;
   endfunction
 
   task automatic finish();
@@ -849,7 +878,7 @@
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
     end
-    folder = {"tests/cases/", test};
+    folder = {case_root(), test};
     load_case();
     watchdog_cycles = 200000 + 6000 * fan_angle.size() + 120 * expected_writes;
     u_beam.bubble_permille = measure ? 0 : 20;
@@ -899,6 +928,7 @@
       fail($sformatf("%0d reads never taken", u_store.outstanding));
     end
     check_contents();
+    u_write_check.report();
     if (measure) begin
       report_figures();
     end
--- /dev/null
+++ b/tb/vsc_tb_write_check.sv
@@ -0,0 +1,108 @@
+module vsc_tb_write_check (
+  input logic        clk,
+  input logic        rst_n,
+  input logic [23:0] vs_wr_addr,
+  input logic [63:0] vs_wr_data,
+  input logic [7:0]  vs_wr_mask,
+  input logic        vs_wr_valid,
+  input logic        vs_wr_ready
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  typedef struct {
+    logic [7:0]  mask;
+    logic [63:0] data;
+  } word_t;
+
+  word_t expected [logic [23:0]][$];
+  int made [logic [23:0]];
+  int failed_at [int];
+  bit active = 1'b0;
+  int errors = 0;
+  int words = 0;
+  int bytes = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("%t writes: %s", $realtime, message);
+    end
+  endfunction
+
+  // a case without written.txt is checked on its final store contents alone
+  function automatic void load(input string folder);
+    int fd;
+    string line;
+    logic [23:0] address;
+    word_t entry;
+    fd = $fopen({folder, "/written.txt"}, "r");
+    if (fd == 0) begin
+      return;
+    end
+    while ($fgets(line, fd) > 0) begin
+      if ($sscanf(line, "%h %h %h", address, entry.mask, entry.data) == 3) begin
+        expected[address].push_back(entry);
+      end
+    end
+    $fclose(fd);
+    active = 1'b1;
+  endfunction
+
+  function automatic void check(input logic [23:0] address, input logic [63:0] data, input logic [7:0] mask);
+    word_t entry;
+    int wrong;
+    int turn;
+    if (!expected.exists(address) || expected[address].size() == 0) begin
+      fail($sformatf("write of %h beyond the writes that the model makes of it", address));
+      return;
+    end
+    entry = expected[address].pop_front();
+    turn = made.exists(address) ? made[address] + 1 : 1;
+    made[address] = turn;
+    words++;
+    wrong = 0;
+    for (int b = 0; b < 8; b++) begin
+      if (entry.mask[b]) begin
+        bytes++;
+        wrong += int'(data[8 * b +: 8] != entry.data[8 * b +: 8]);
+      end
+    end
+    if (mask != entry.mask) begin
+      fail($sformatf("write %0d of %h has mask %h, expected %h", turn, address, mask, entry.mask));
+    end else if (wrong > 0) begin
+      fail($sformatf("write %0d of %h is %h, expected %h under mask %h (%0d bytes differ)", turn, address, data,
+                     entry.data, entry.mask, wrong));
+    end
+    if (mask != entry.mask || wrong > 0) begin
+      failed_at[turn] = failed_at.exists(turn) ? failed_at[turn] + 1 : 1;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (active && rst_n && vs_wr_valid && vs_wr_ready) begin
+      check(vs_wr_addr, vs_wr_data, vs_wr_mask);
+    end
+  end
+
+  function automatic void report();
+    int left;
+    if (!active) begin
+      return;
+    end
+    left = 0;
+    foreach (expected[address]) begin
+      left += expected[address].size();
+    end
+    if (left > 0) begin
+      fail($sformatf("%0d writes of the model never made", left));
+    end
+    foreach (failed_at[turn]) begin
+      $display("writes: write %0d of an address failed at %0d addresses", turn, failed_at[turn]);
+    end
+    $display("writes: %0d store writes and %0d bytes checked against the model, %0d checks failed", words, bytes,
+             errors);
+  endfunction
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -68,6 +68,7 @@
   "bench": {
     "top": "vsc_tb",
     "files": [
+      "tb/vsc_tb_write_check.sv",
       "tb/vsc_tb_ahb_master.sv",
       "tb/vsc_tb_beam_driver.sv",
       "tb/vsc_tb_store.sv",
