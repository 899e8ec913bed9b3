--- a/model/vsc_model.py
+++ b/model/vsc_model.py
@@ -116,7 +116,7 @@
     Register("RANGE_RO", 0x034, 0x3FFFF, 25600, True),
     Register("BLEND_W", 0x038, 0x1FF, 128, True),
     Register("BLEND_T", 0x03C, 0xFF, 255, True),
-    Register("IRQ_ENABLE", 0x00C, 0x3, 0, False),
+    Register("IRQ_ENABLE", 0x00C, 0x7, 0, False),
     Register("TILT_CTRL", 0x040, 0x3FF, 0, False),
     Register("TILT_DATA", 0x044, 0xFFFFFFFF, 0, False),
 ]
@@ -132,6 +132,11 @@
 }
 COMMIT_BIT = 1 << 1
 TILT_WRITE = 1 << 9
+STATUS_OFFSET = 0x004
+IRQ_STATUS_OFFSET = 0x008
+IRQ_ENABLE_OFFSET = 0x00C
+# ECO 2 (release 1.3): IRQ_STATUS.COMMIT_DONE and IRQ_ENABLE.COMMIT_DONE
+COMMIT_DONE = 1 << 2
 
 
 @dataclass(frozen=True)
@@ -436,6 +441,10 @@
         self.gaps = []
         self.sweep_settings = {}
         self.byte_counts = {}
+        # ECO 2: IRQ_STATUS.COMMIT_DONE (None where the case cannot know it) and a commit written
+        # without waiting for COMMIT_BUSY, both in the hclk domain, which rst_n leaves alone
+        self.commit_done = False
+        self.commit_busy = False
         self.core_reset()
 
     def core_reset(self):
@@ -460,15 +469,31 @@
 
     def ahb_reset(self):
         self.staging = {r.name: r.reset for r in REGISTERS}
-
-    def ahb_write(self, offset, data):
+        # a commit in flight may still complete in the clk domain, but its late acknowledge sets nothing
+        self.commit_done = False
+        self.commit_busy = False
+
+    def ahb_write(self, offset, data, wait=True):
+        if offset == IRQ_STATUS_OFFSET:
+            # W1C; bits 0 and 1 come from snapshots, which the model does not time
+            if data & COMMIT_DONE:
+                self.commit_done = False
+            return
         register = BY_OFFSET.get(offset)
         if register is None:
             return
         low, high = CLAMPS.get(register.name, (0, register.mask))
         self.staging[register.name] = min(max(data & register.mask, low), high)
         if register.name == "CTRL" and data & COMMIT_BIT:
+            # a commit written while one is busy is ignored, and the case cannot tell when an
+            # unwaited one ends, except where the step says so
+            assert not self.commit_busy, "commit written while one may still be busy"
             self.committed = Settings.from_staging(self.staging)
+            if wait:
+                self.commit_done = True
+            else:
+                self.commit_busy = True
+
         if register.name == "TILT_CTRL":
             index = data & 255
             direction = (data >> 8) & 1
@@ -477,6 +502,66 @@
             else:
                 self.tilt_read = self.tilt[direction][index]
 
+    # ECO 2: what the case expects of IRQ_STATUS bit 2 and of ahb_irq
+
+    def commit_waited(self):
+        if self.commit_busy:
+            self.commit_busy = False
+            self.commit_done = True
+
+    def check_irq_status(self, expected, mask):
+        if mask & COMMIT_DONE:
+            assert not self.commit_busy and self.commit_done is not None, \
+                "IRQ_STATUS bit 2 read while the model cannot know it"
+            assert bool(expected & COMMIT_DONE) == self.commit_done, \
+                f"step reads IRQ_STATUS bit 2 as {expected >> 2 & 1}, model has {int(self.commit_done)}"
+
+    def check_irq_level(self, level):
+        raised = (not self.commit_busy and bool(self.commit_done)
+                  and bool(self.staging["IRQ_ENABLE"] & COMMIT_DONE))
+        assert level or not raised, "step expects ahb_irq low, model has COMMIT_DONE set and enabled"
+
+    def enable_for(self, kind, alone):
+        enable = self.staging["IRQ_ENABLE"]
+        assert enable == COMMIT_DONE if alone else enable & 3 == 0, \
+            f"step {kind} needs IRQ_ENABLE {'4' if alone else '0 or 4'}, model has {enable}"
+        assert not self.commit_busy, f"step {kind} with a commit in flight"
+
+    def commit_done_step(self, kind, args):
+        if kind == "k":
+            # commit with COMMIT_DONE cleared just before, then set at COMMIT_BUSY's fall
+            self.enable_for(kind, False)
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+            self.ahb_write(0x000, args[0])
+        elif kind == "j":
+            # a second commit written while the first is busy is ignored; the bit is cleared after
+            self.enable_for(kind, True)
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+            self.ahb_write(0x000, args[0])
+            self.ahb_write(args[1], args[2])
+            register = BY_NAME["CTRL"]
+            self.staging["CTRL"] = args[0] & register.mask
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+        elif kind == "v":
+            # W1C writes of bit 2 in every cycle over the set: it ends cleared
+            self.enable_for(kind, True)
+            self.ahb_write(0x000, args[0])
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+        elif kind == "y":
+            # a write of IRQ_STATUS between reads, expecting bit 2 as given
+            self.enable_for(kind, True)
+            assert bool(args[1] & 1) == self.commit_done, \
+                f"step y expects IRQ_STATUS bit 2 {args[1] & 1}, model has {int(self.commit_done)}"
+            self.ahb_write(IRQ_STATUS_OFFSET, args[0])
+        elif kind == "q":
+            # every enable written and read back, then the one given
+            self.ahb_write(IRQ_ENABLE_OFFSET, args[0])
+        elif kind == "o":
+            # a quiet window with the bit cleared, and a tilt read within it
+            self.enable_for(kind, True)
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+            assert not args[1] & TILT_WRITE, "step o makes a tilt read"
+            self.ahb_write(BY_NAME["TILT_CTRL"].offset, args[1])
     def register_value(self, offset):
         register = BY_OFFSET[offset]
         if register.name == "TILT_DATA":
@@ -569,8 +654,14 @@
         for step in self.case.steps:
             if step.fan != position:
                 continue
-            if step.kind in ("w", "x", "b"):
+            if step.kind in ("w", "b"):
                 self.ahb_write(int(step.args[0], 16), int(step.args[1], 16))
+            elif step.kind == "x":
+                self.ahb_write(int(step.args[0], 16), int(step.args[1], 16), wait=False)
+            elif step.kind in ("k", "j", "v", "y", "q", "o"):
+                self.commit_done_step(step.kind, [int(a, 16) for a in step.args])
+            elif step.kind == "i":
+                self.check_irq_level(int(step.args[0], 16) & 1)
             elif step.kind == "c":
                 # a run of n first words restarts the fan n - 1 times
                 self.ahb_write(int(step.args[0], 16), int(step.args[1], 16))
@@ -597,6 +688,10 @@
                 if step.args[1] in counts:
                     step.args[1] = f"{counts[step.args[1]]:x}"
                 offset = int(step.args[0], 16)
+                if offset == STATUS_OFFSET and int(step.args[2], 16) & 1 and not int(step.args[1], 16) & 1:
+                    self.commit_waited()
+                if offset == IRQ_STATUS_OFFSET:
+                    self.check_irq_status(int(step.args[1], 16), int(step.args[2], 16))
                 if offset in BY_OFFSET:
                     expected = int(step.args[1], 16)
                     mask = int(step.args[2], 16)
@@ -618,8 +713,15 @@
             return
         rehearsal = Block(replace(self.case, reset_after=None, regs_after=[]))
         rehearsal.run()
+        # the replay starts from the staging of the reset's time, which the rehearsal's end stands
+        # for: steps may change settings only if they write them back
+        assert Settings.from_staging(rehearsal.staging) == Settings.from_staging(self.staging), \
+            "settings staged at the end differ from those staged before the reset"
         self.core_reset()
         self.staging = dict(rehearsal.staging)
+        # the bench's own commit at the reset leaves COMMIT_DONE as regs_after sets it
+        self.commit_done = None
+        self.commit_busy = False
         for offset, data in self.case.regs_after:
             self.ahb_write(offset, data)
         self.run_fans()
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,7 @@
 
 STATUS = 0x004
 IRQ_STATUS = 0x008
+IRQ_ENABLE = 0x00C
 LAT_MIN = 0x050
 LAT_MAX = 0x054
 FAN_COUNT = 0x058
@@ -22,6 +23,8 @@
 ENABLE = 1
 FRESH = 4
 HSIZE_WORD = 2
+# ECO 2: IRQ_STATUS.COMMIT_DONE and its enable
+DONE = 4
 
 
 class Builder:
@@ -40,6 +43,7 @@
         self.staging = False
         self.every_write = False
         self.expect = None
+        self.reset_commit = 0
 
     # register writes, into regs.txt until the first step
 
@@ -112,6 +116,37 @@
     def wait_writes(self, which):
         self.step("s", which)
 
+    # ECO 2: the commit-done interrupt's checks, each a step that the bench makes with its
+    # transfers back to back (see tb/vsc_tb.sv)
+
+    def commit_done(self, control=ENABLE):
+        """a commit whose COMMIT_DONE must rise at the edge at which COMMIT_BUSY falls"""
+        self.step("k", f"{control | COMMIT_BIT:x}")
+
+    def commit_while_busy(self, control, name, value):
+        """a commit, a setting changed and a second commit written while the first is busy"""
+        self.step("j", f"{control | COMMIT_BIT:x}", f"{BY_NAME[name].offset:x}", f"{value & FULL:x}")
+
+    def commit_under_w1c(self, control=ENABLE):
+        """a commit with a W1C write of bit 2 in every cycle over its set"""
+        self.step("v", f"{control | COMMIT_BIT:x}")
+
+    def irq_write(self, value, done):
+        """a write of IRQ_STATUS between reads, bit 2 read as done before it"""
+        self.step("y", f"{value:x}", f"{int(done):x}")
+
+    def enable_combinations(self, last):
+        """every IRQ_ENABLE value, each with an IRQ_STATUS read checked against ahb_irq"""
+        self.step("q", f"{last:x}")
+
+    def quiet(self, cycles, tilt_control):
+        """bit 2 cleared, and no set in a window with a tilt read"""
+        self.step("o", f"{cycles:x}", f"{tilt_control:x}")
+
+    def ahb_reset(self, cycles=4, clk_unplanned=True):
+        """ahb_hresetn low for a number of hclk cycles, alongside a fan without the clk side's plan"""
+        self.step("h", f"{cycles:x}", f"{int(clk_unplanned):x}")
+
     # output
 
     def case(self):
@@ -141,7 +176,8 @@
             handle.write(" ".join(str(v) for v in self.store) + "\n")
         if self.reset_after is not None:
             with open(os.path.join(directory, "reset.txt"), "w") as handle:
-                handle.write(f"{self.reset_after:x} {self.reset_cycles} {self.idle_reset_cycles}\n")
+                commit = f" {self.reset_commit:x}" if self.reset_commit else ""
+                handle.write(f"{self.reset_after:x} {self.reset_cycles} {self.idle_reset_cycles}{commit}\n")
             write_pairs(os.path.join(directory, "regs_after.txt"), self.regs_after, 4, 8)
 
         checked = Block(read_case(directory))
@@ -410,10 +446,10 @@
     case.sweep([-320, -160], 0)
     case.wait_writes("sweep")
     case.read(STATUS, 0x0108, 0xFF08, poll=True)
-    case.read(IRQ_STATUS, 2, FULL, poll=True)
+    case.read(IRQ_STATUS, 2 | DONE, FULL, poll=True)
     case.step("i", "1")
     case.step("w", f"{IRQ_STATUS:04x}", "00000002")
-    case.read(IRQ_STATUS, 0)
+    case.read(IRQ_STATUS, DONE)
     case.step("i", "0")
 
     # tilt rewrite and two commits during the sweep; the later commit wins
@@ -445,9 +481,16 @@
     case.read(FAN_COUNT, "fans", 0xFFFF, poll=True)
     case.read(SWEEP_COUNT, "sweeps", 0xFFFF, poll=True)
     case.read(WORD_COUNT, "writes", FULL, poll=True)
-    case.read(IRQ_STATUS, 3, FULL, poll=True)
+    case.read(IRQ_STATUS, 3 | DONE, FULL, poll=True)
     case.step("i", "1")
     case.step("w", f"{IRQ_STATUS:04x}", "00000003")
+    case.read(IRQ_STATUS, DONE)
+    case.step("i", "0")
+
+    # ECO 2: the commits set COMMIT_DONE, which raises ahb_irq once enabled and clears by W1C
+    case.write("IRQ_ENABLE", DONE)
+    case.step("i", "1")
+    case.step("w", f"{IRQ_STATUS:04x}", f"{DONE:08x}")
     case.read(IRQ_STATUS, 0)
     case.step("i", "0")
     case.write("IRQ_ENABLE", 0)
@@ -600,8 +643,116 @@
     return case
 
 
+# ECO 2: the commit-done interrupt in mid-traffic. Every check is a step alongside a fan, so that
+# beams flow and sweeps are scanned while it runs. rst_n falls within the first sweep just after
+# a commit is written, which waits through the core reset (reset.txt's fourth field); the replay
+# carries the rest. Every commit commits the same set, except the second of step j, which the
+# block must ignore: it moves the volume, and it is the last commit before sweep 2 starts.
+def commit_done():
+    case = Builder("commit_done", Pattern(0x1F, 0x27, 0x0B, 0x06))
+    settings = dict(nx=240, ny=64, nz=8, vol_base=0x0E0000, b0=300, db=256, yc=2048, zoff=14000,
+                    sc=1729, ro=25600, blend_w=90)
+    case.settings(**settings)
+    case.tilt_table(0, 4, 3, 0)
+    case.tilt_table(1, 4, -3, 0)
+    case.commit(ENABLE)
+    case.sweep([-300, -150, 0, 150], 0)
+    case.reset_after = 0x100
+    case.reset_cycles = 60
+    case.reset_commit = ENABLE | COMMIT_BIT
+    tables = Builder("tables", case.pattern)
+    tables.tilt_table(0, 4, 3, 0)
+    tables.tilt_table(1, 4, -3, 0)
+    case.regs_after = tables.regs + [(IRQ_ENABLE, DONE), (BY_NAME["CTRL"].offset, ENABLE | FRESH | COMMIT_BIT)]
+    alongside = f"{200:x}"
+
+    # sweep 1: the set at COMMIT_BUSY's fall, writes of 0, of bits 0 and 1 and of bit 2
+    case.step("a", alongside)
+    case.write("IRQ_ENABLE", DONE)
+    case.commit_done()
+    case.irq_write(0, True)
+    case.irq_write(3, True)
+    case.irq_write(DONE, True)
+    case.fan(140, 1)
+    # W1C writes over a set, then a window in which nothing sets the bit
+    case.step("a", alongside)
+    case.commit_under_w1c()
+    case.quiet(96, 1 << 8 | 1)
+    case.fan(-10, 1)
+    # a fan without beam_last (FAN_ERR later); a set with the bit not enabled
+    case.step("l", "ffff")
+    case.step("a", alongside)
+    case.write("IRQ_ENABLE", 0)
+    case.commit_done()
+    case.read(IRQ_STATUS, DONE, DONE)
+    case.write("IRQ_ENABLE", DONE)
+    case.step("i", "1")
+    case.irq_write(DONE, True)
+    case.fan(-160, 1)
+    # the last fan of sweep 1: a commit, VOL_BASE changed and a commit while busy, then VOL_BASE back
+    case.step("a", alongside)
+    case.commit_while_busy(ENABLE, "VOL_BASE", 0x0E8000)
+    case.write("VOL_BASE", settings["vol_base"])
+    case.fan(-310, 1)
+
+    # sweep 2: ahb_irq against IRQ_STATUS 3, 2 and 0 with every enable, once the snapshots show the
+    # end of sweep 1 and the bad fan, after which bits 0 and 1 are set no more in this sweep
+    case.step("a", alongside)
+    case.read(SWEEP_COUNT, 2, 0xFFFF, poll=True)
+    case.read(STATUS, 0x0108, 0xFF08, poll=True)
+    case.read(IRQ_STATUS, 3, 7, poll=True)
+    case.enable_combinations(DONE)
+    case.step("w", f"{IRQ_STATUS:04x}", "00000001")
+    case.read(IRQ_STATUS, 2, 7, poll=True)
+    case.enable_combinations(DONE)
+    case.step("w", f"{IRQ_STATUS:04x}", "00000002")
+    case.read(IRQ_STATUS, 0, 7, poll=True)
+    case.enable_combinations(DONE)
+    case.fan(-300, 0)
+    case.fan(-150, 0)
+    # IRQ_STATUS 4; then ahb_hresetn low for one cycle with a commit busy, whose request the clk
+    # domain has seen, and with the bit set and enabled
+    case.step("a", alongside)
+    case.commit_done()
+    case.read(IRQ_STATUS, DONE, 7, poll=True)
+    case.enable_combinations(DONE)
+    case.step("i", "1")
+    case.commit(ENABLE, poll=False)
+    case.read(STATUS, 1, 1)
+    case.ahb_reset(1)
+    case.read(IRQ_STATUS, 0)
+    case.read(IRQ_ENABLE, 0)
+    case.write("IRQ_ENABLE", DONE)
+    case.quiet(128, 0 << 8 | 2)
+    case.settings(**settings)
+    case.commit_done()
+    case.fan(0, 0)
+    # ahb_hresetn low for four cycles, IRQ_ENABLE written in the first cycle after it
+    case.step("a", alongside)
+    case.ahb_reset(4)
+    case.step("b", f"{IRQ_ENABLE:04x}", "fffffffc", f"{DONE:08x}")
+    case.read(IRQ_STATUS, 0)
+    case.settings(**settings)
+    case.commit_done()
+    case.fan(150, 0)
+
+    # sweep 3: IRQ_STATUS 5 and 1 with every enable, once the end of sweep 2 has been seen
+    case.step("a", alongside)
+    case.read(SWEEP_COUNT, 3, 0xFFFF, poll=True)
+    case.read(IRQ_STATUS, 1 | DONE, 7, poll=True)
+    case.enable_combinations(DONE)
+    case.step("w", f"{IRQ_STATUS:04x}", f"{DONE:08x}")
+    case.read(IRQ_STATUS, 1, 7, poll=True)
+    case.enable_combinations(DONE)
+    case.sweep([140, -10, -160, -310], 1)
+    case.wait_writes("all")
+    case.quiet(64, 1 << 8 | 3)
+    case.read(IRQ_STATUS, 0, DONE)
+    return case
+
+
 CASES = [workload, two_sweeps, beam_boundary, frame_change, footprint, split_stall,
-         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race, blend_threshold]
+         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race, blend_threshold, commit_done]
 
 
 def main(argv):
