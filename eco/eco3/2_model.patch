--- a/model/vsc_model.py
+++ b/model/vsc_model.py
@@ -445,6 +445,9 @@
         # without waiting for COMMIT_BUSY, both in the hclk domain, which rst_n leaves alone
         self.commit_done = False
         self.commit_busy = False
+        # whether a reset between sweeps has cleared the counters, which the model does not
+        # follow across it
+        self.counters_cleared = False
         self.core_reset()
 
     def core_reset(self):
@@ -458,6 +461,8 @@
         self.sweep_written = set()
         self.writes = 0
         self.written = []
+        # writes that the last s or z step waited for
+        self.waited = 0
         self.sweep_start_writes = 0
         self.sweeps_ended = 0
         self.front = 0
@@ -467,6 +472,24 @@
         self.fan_number = 0
         self.fan_errors = 0
 
+    # rst_n between sweeps with every write accepted (steps m, K and T): the clk side starts
+    # again, while the store, the written words, the fan numbers of the pattern and the hclk
+    # side run on
+    def reset_between_sweeps(self, kind):
+        assert self.waited == self.writes, f"step {kind} resets the core before every write is waited for"
+        assert not self.commit_busy, f"step {kind} resets the core with a commit in flight"
+        self.committed = Settings()
+        self.active = None
+        self.previous_dir = None
+        self.index = 0
+        self.previous_frame = None
+        self.sweep_has_gap = False
+        self.front = 0
+        self.direction = 0
+        self.tilt = [[None] * 256, [None] * 256]
+        self.fan_errors = 0
+        self.counters_cleared = True
+
     def ahb_reset(self):
         self.staging = {r.name: r.reset for r in REGISTERS}
         # a commit in flight may still complete in the clk domain, but its late acknowledge sets nothing
@@ -562,6 +585,23 @@
             self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
             assert not args[1] & TILT_WRITE, "step o makes a tilt read"
             self.ahb_write(BY_NAME["TILT_CTRL"].offset, args[1])
+        elif kind == "K":
+            # a probe commit, then the same commit with rst_n falling once the clk side has taken
+            # it: the commit waits, completes after the release and sets the bit then, so the
+            # clk side comes back with this set alone
+            self.enable_for(kind, True)
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+            self.reset_between_sweeps(kind)
+            self.ahb_write(0x000, args[0])
+        elif kind == "T":
+            # the same for a tilt write, which completes after the release into the emptied
+            # tables, and sets nothing
+            self.enable_for(kind, True)
+            assert args[0] & TILT_WRITE, "step T makes a tilt write"
+            self.ahb_write(IRQ_STATUS_OFFSET, COMMIT_DONE)
+            self.reset_between_sweeps(kind)
+            self.ahb_write(BY_NAME["TILT_CTRL"].offset, args[0])
+
     def register_value(self, offset):
         register = BY_OFFSET[offset]
         if register.name == "TILT_DATA":
@@ -658,7 +698,7 @@
                 self.ahb_write(int(step.args[0], 16), int(step.args[1], 16))
             elif step.kind == "x":
                 self.ahb_write(int(step.args[0], 16), int(step.args[1], 16), wait=False)
-            elif step.kind in ("k", "j", "v", "y", "q", "o"):
+            elif step.kind in ("k", "j", "v", "y", "q", "o", "K", "T"):
                 self.commit_done_step(step.kind, [int(a, 16) for a in step.args])
             elif step.kind == "i":
                 self.check_irq_level(int(step.args[0], 16) & 1)
@@ -673,19 +713,23 @@
                     self.fan_errors += 1
             elif step.kind == "h":
                 self.ahb_reset()
-            elif step.kind == "s":
+            elif step.kind in ("s", "z"):
                 if step.args[0] == "all":
                     step.args[0] = f"{self.writes:x}"
                 elif step.args[0] == "sweep":
                     step.args[0] = f"{self.sweep_start_writes + 1:x}"
                 assert self.writes >= int(step.args[0], 16), \
                     f"step waits for {step.args[0]} writes, model has {self.writes:x}"
+                self.waited = int(step.args[0], 16)
+            elif step.kind == "m":
+                self.reset_between_sweeps(step.kind)
             elif step.kind in ("r", "p"):
                 errors = min(self.fan_errors, 255)
                 counts = {"writes": self.writes, "fans": self.fan_number,
                           "sweeps": self.sweeps_ended,
                           "fan_errors": errors << 8 | (8 if errors else 0)}
                 if step.args[1] in counts:
+                    assert not self.counters_cleared, "counters read after a reset between sweeps"
                     step.args[1] = f"{counts[step.args[1]]:x}"
                 offset = int(step.args[0], 16)
                 if offset == STATUS_OFFSET and int(step.args[2], 16) & 1 and not int(step.args[1], 16) & 1:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,9 +3,9 @@
 from dataclasses import replace
 
 from model.vsc_model import (
-    BY_NAME, CLAMPS, COMMIT_BIT, TILT_WRITE, Block, Case, Frame, Pattern, Settings, Step,
-    beam_position, read_case, report, sector_of, store_initial, voxel, write_expected,
-    write_written,
+    BY_NAME, CLAMPS, COMMIT_BIT, RANGE_LIMIT, TILT_WRITE, Block, Case, Frame, Pattern, Settings,
+    Step, beam_position, column_range, gap_members, read_case, report, sector_of, sector_table,
+    store_initial, voxel, write_expected, write_written,
 )
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -147,6 +147,30 @@
         """ahb_hresetn low for a number of hclk cycles, alongside a fan without the clk side's plan"""
         self.step("h", f"{cycles:x}", f"{int(clk_unplanned):x}")
 
+    # writes within a bound, and rst_n between sweeps
+
+    def written_within(self, which, cycles):
+        """wait until the store has accepted `which` writes, failing after `cycles` clk cycles"""
+        self.step("z", which, f"{cycles:x}")
+
+    def core_reset(self, edges):
+        """rst_n low over `edges` clk edges, with every write accepted"""
+        self.step("m", f"{edges:x}")
+
+    def commit_across_reset(self, quarters, cycles, control=ENABLE):
+        """a commit with rst_n falling 0.5 ns after the point `quarters` quarter hclk cycles
+        before the edge at which a probe's COMMIT_BUSY fell, held over `cycles` hclk cycles or,
+        with 0, for 1 ns"""
+        self.step("K", f"{control | COMMIT_BIT:x}", f"{quarters:x}", f"{cycles:x}")
+
+    def tilt_across_reset(self, direction, index, value, quarters, cycles):
+        """the same for a tilt write, read back afterwards"""
+        control = TILT_WRITE | direction << 8 | index
+        self.write("TILT_DATA", value)
+        self.step("T", f"{control:x}", f"{quarters:x}", f"{cycles:x}")
+        self.write("TILT_CTRL", direction << 8 | index)
+        self.read(BY_NAME["TILT_DATA"].offset, value)
+
     # output
 
     def case(self):
@@ -751,8 +775,204 @@
     return case
 
 
+# Every member column is written once, from its own gap's fans and under its own sweep's
+# settings, and the writes of a gap are waited for within a bound before the next fan, so that a
+# column held back fails at once. Tilt entries are 0, so frame angles equal motor angles.
+SCAN_CYCLES = 6000
+RESET_CYCLES = 39
+
+
+def word_addresses(block, gap):
+    return [word.address for word in block.gaps[gap].words]
+
+
+# a gap of one column, twice: j = 1 between -95 and 81, j = 2 between 81 and 2000
+def one_column_gap():
+    case = Builder("one_column_gap", Pattern(0x3D, 0x15, 0x0B, 0x07))
+    case.settings(nx=24, ny=3, nz=1, vol_base=0x001000, b0=1000, db=100, yc=64, zoff=2180,
+                  sc=51228, ro=131071, blend_w=128, blend_t=255)
+    case.tilt_table(0, 3, 0, 0)
+    case.tilt_table(1, 1, 0, 0)
+    case.commit(ENABLE)
+    case.every_write = True
+    case.sweep([-95, 81], 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.fan(2000, 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.fan(1900, 1)
+    case.written_within("all", SCAN_CYCLES)
+
+    def expect(block):
+        assert word_addresses(block, 0) == [0x001003, 0x001004, 0x001005]
+        assert word_addresses(block, 1) == [0x001006, 0x001007, 0x001008]
+    case.expect = expect
+    return case
+
+
+# set A's only member column has no voxel in the fan, so it writes nothing, and set B (fresh,
+# another base) follows; every column of both sets lies in range
+def column_outside_volume():
+    case = Builder("column_outside_volume", Pattern(0x43, 0x1B, 0x09, 0x05))
+    case.settings(nx=8, ny=3, nz=1, vol_base=0x300000, b0=-131072, db=94, yc=64, zoff=2180,
+                  sc=45000, ro=131071, blend_w=256)
+    case.tilt_table(0, 2, 0, 0)
+    case.tilt_table(1, 3, 0, 0)
+    case.commit(ENABLE)
+    case.every_write = True
+    case.sweep([-95, 81], 0)
+    case.step("d", f"{200:x}")
+    case.settings(vol_base=0x500000, b0=1000, db=100, ny=40, yc=1280)
+    case.commit(ENABLE | FRESH)
+    case.sweep([2000, 0, -2000], 1)
+    case.written_within("all", SCAN_CYCLES)
+
+    def expect(block):
+        first, second = block.sweep_settings[0], block.sweep_settings[1]
+        assert block.gaps[0].members == block.gaps[0].columns == 1 and not block.gaps[0].words
+        assert not any(s for s in sector_table(first))
+        for settings in (first, second):
+            for k in range(settings.nz):
+                for j in range(settings.ny):
+                    assert 0 <= column_range(settings, j, k)[1] < RANGE_LIMIT
+        assert all(w.address >= 0x500000 for g in block.gaps[1:] for w in g.words)
+    case.expect = expect
+    return case
+
+
+# the gap's members lie in row 82 and in row 199 (j = 3, word 0x00231F), after 116 rows
+# without members
+def last_column_late():
+    case = Builder("last_column_late", Pattern(0x29, 0x0F, 0x11, 0x03))
+    case.settings(nx=8, ny=4, nz=200, vol_base=0x002000, b0=1000, db=100, yc=81, zoff=256,
+                  sc=2867, ro=-1816, blend_w=128)
+    case.tilt_table(0, 2, 0, 0)
+    case.tilt_table(1, 1, 0, 0)
+    case.commit(ENABLE)
+    case.every_write = True
+    case.sweep([88, 90], 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.fan(85, 1)
+    case.written_within("all", SCAN_CYCLES)
+
+    def expect(block):
+        assert word_addresses(block, 0) == [0x00214A, 0x00231F]
+    case.expect = expect
+    return case
+
+
+# A sweep's scan front starts at its first fan even when its first gap is skipped: in the
+# direction-1 sweep at 4000, 4500 and 1000 the gap (4000, 4500) is skipped and (4500, 1000) must
+# cover [1000, 4000), ten columns at 0x001017 to 0x001020
+FRONT_VOLUME = dict(nx=8, ny=40, nz=1, vol_base=0x001000, b0=1000, db=100, yc=1280, zoff=1920,
+                    sc=48441, ro=131071, blend_w=128)
+FRONT_SKIPPED = [4000, 4500, 1000]
+
+
+def front_checks(block, gaps):
+    for gap in gaps:
+        assert not block.gaps[gap - 1].words and not block.gaps[gap - 1].members
+        assert word_addresses(block, gap) == list(range(0x001017, 0x001021))
+
+
+# after a sweep whose front ended at 2000. Two more gaps of that sweep step back and are skipped,
+# so the front stays at 1000 and the last gap covers [0, 1000) only. The direction-0 sweep after
+# it skips its first gap in the same way and must cover [-4000, -1000)
+def front_skipped():
+    case = Builder("front_skipped", Pattern(0x57, 0x13, 0x0D, 0x06))
+    case.settings(**FRONT_VOLUME)
+    case.tilt_table(0, 3, 0, 0)
+    case.tilt_table(1, 6, 0, 0)
+    case.commit(ENABLE)
+    case.every_write = True
+    case.sweep([-2000, 0, 2000], 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.sweep(FRONT_SKIPPED, 1)
+    case.written_within("all", SCAN_CYCLES)
+    case.sweep([1500, 1200, 0], 1)
+    case.written_within("all", SCAN_CYCLES)
+    case.sweep([-4000, -4500, -1000], 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.fan(0, 1)
+    case.written_within("all", SCAN_CYCLES)
+
+    def expect(block):
+        front_checks(block, [3])
+        assert [g.members for g in block.gaps[4:6]] == [0, 0]
+        assert block.gaps[6].words
+        assert not set(word_addresses(block, 6)) & set(word_addresses(block, 3))
+        assert not block.gaps[7].members
+        cover = gap_members(block.sweep_settings[2], -4000, -1000)
+        assert len(block.gaps[8].words) == len(cover) > 0
+    case.expect = expect
+    return case
+
+
+# as the first sweep after the power-up reset, and after rst_n with the front of the sweep
+# before at 1000, where the gap cut by a stale front would be empty
+def front_first_sweep():
+    case = Builder("front_first_sweep", Pattern(0x61, 0x0D, 0x15, 0x02))
+    case.settings(**FRONT_VOLUME)
+    case.tilt_table(0, 3, 0, 0)
+    case.tilt_table(1, 3, 0, 0)
+    case.commit(ENABLE)
+    case.every_write = True
+    case.sweep(FRONT_SKIPPED, 1)
+    case.written_within("all", SCAN_CYCLES)
+    case.sweep([-2000, 0, 1000], 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.core_reset(3)
+    case.tilt_table(0, 3, 0, 0)
+    case.tilt_table(1, 3, 0, 0)
+    case.commit(ENABLE)
+    case.sweep(FRONT_SKIPPED, 1)
+    case.written_within("all", SCAN_CYCLES)
+    case.fan(0, 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.expect = lambda block: front_checks(block, [1, 5])
+    return case
+
+
+# A commit, or a tilt write, with rst_n falling after the clk side has taken it and before its
+# busy bit falls, from 2 to 0.25 hclk cycles ahead of the probe's fall. The first resets last
+# about 650 ns. The later ones last 1 ns, so that the core leaves reset before the next hclk edge
+# while the acknowledge synchronizer still holds what it took before the fall. Each commit moves
+# the volume, and the sweep after the last commit of each kind must show that commit's set alone.
+def commit_core_reset():
+    case = Builder("commit_core_reset", Pattern(0x35, 0x23, 0x07, 0x0B))
+    case.settings(**FRONT_VOLUME)
+    case.tilt_table(0, 3, 0, 0)
+    case.tilt_table(1, 3, 0, 0)
+    case.commit(ENABLE)
+    case.write("IRQ_ENABLE", DONE)
+    case.every_write = True
+    case.sweep([-2000, 0, 2000], 0)
+    case.written_within("all", SCAN_CYCLES)
+    case.tilt_across_reset(0, 5, 0x5A3C0123, 6, RESET_CYCLES)
+    case.tilt_across_reset(1, 7, 0x3C5AFEDC, 2, RESET_CYCLES)
+    long_resets = [(7, 0x011000), (5, 0x012000), (3, 0x013000), (1, 0x014000)]
+    short_resets = [(6, 0x015000), (4, 0x016000), (8, 0x017000)]
+    for cycles, placements, direction in ((RESET_CYCLES, long_resets, 1), (0, short_resets, 0)):
+        for quarters, base in placements:
+            case.settings(vol_base=base)
+            case.commit_across_reset(quarters, cycles)
+        case.tilt_table(0, 3, 0, 0)
+        case.tilt_table(1, 3, 0, 0)
+        case.sweep([2000, 0, -2000] if direction else [-2000, 0, 2000], direction)
+        case.written_within("all", SCAN_CYCLES)
+    case.read(IRQ_STATUS, DONE, DONE)
+
+    def expect(block):
+        assert block.sweep_settings[1].vol_base == 0x014000
+        assert block.sweep_settings[2].vol_base == 0x017000
+        assert all(block.gaps[gap].words for gap in range(6))
+    case.expect = expect
+    return case
+
+
 CASES = [workload, two_sweeps, beam_boundary, frame_change, footprint, split_stall,
-         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race, blend_threshold, commit_done]
+         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race, blend_threshold, commit_done,
+         one_column_gap, column_outside_volume, last_column_late, front_skipped,
+         front_first_sweep, commit_core_reset]
 
 
 def main(argv):
