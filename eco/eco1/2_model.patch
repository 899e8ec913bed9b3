--- a/model/vsc_model.py
+++ b/model/vsc_model.py
@@ -65,6 +65,12 @@
     return (weight * new + (256 - weight) * old + 128) >> 8
 
 
+def blend_byte(new, old, weight, threshold):
+    if abs(new - old) > threshold:
+        return new
+    return average(new, old, weight)
+
+
 def inverse_gap(gap):
     return (1 << 24) // gap
 
@@ -109,6 +115,7 @@
     Register("RANGE_SC", 0x030, 0xFFFF, 1729, True),
     Register("RANGE_RO", 0x034, 0x3FFFF, 25600, True),
     Register("BLEND_W", 0x038, 0x1FF, 128, True),
+    Register("BLEND_T", 0x03C, 0xFF, 255, True),
     Register("IRQ_ENABLE", 0x00C, 0x3, 0, False),
     Register("TILT_CTRL", 0x040, 0x3FF, 0, False),
     Register("TILT_DATA", 0x044, 0xFFFFFFFF, 0, False),
@@ -142,6 +149,7 @@
     sc: int = 1729
     ro: int = 25600
     blend_w: int = 128
+    blend_t: int = field(default=255, repr=False)
 
     @staticmethod
     def from_staging(staging):
@@ -160,6 +168,7 @@
             sc=staging["RANGE_SC"],
             ro=wrap(staging["RANGE_RO"], 18),
             blend_w=staging["BLEND_W"],
+            blend_t=staging["BLEND_T"],
         )
 
     def check(self):
@@ -169,6 +178,7 @@
         assert 1 <= self.db <= 256, "BEAM_DB out of range"
         assert self.zoff >= 1, "COL_ZOFF must be at least 1"
         assert 0 <= self.blend_w <= 256, "BLEND_W out of range"
+        assert 0 <= self.blend_t <= 255, "BLEND_T out of range"
 
     @property
     def words(self):
@@ -425,6 +435,7 @@
         self.writes = 0
         self.gaps = []
         self.sweep_settings = {}
+        self.byte_counts = {}
         self.core_reset()
 
     def core_reset(self):
@@ -437,6 +448,7 @@
         self.sweep_has_gap = False
         self.sweep_written = set()
         self.writes = 0
+        self.written = []
         self.sweep_start_writes = 0
         self.sweeps_ended = 0
         self.front = 0
@@ -521,27 +533,43 @@
         self.front = theta_b
         result = scan_gap(self.active, self.case.pattern, frame_a, frame_b, theta_lo, theta_hi)
         self.gaps.append(result)
-        weight = 256 if self.active.fresh else self.active.blend_w
+        fresh = self.active.fresh
+        weight = 256 if fresh else self.active.blend_w
+        threshold = self.active.blend_t
+        counts = self.byte_counts.setdefault(frame_a.sweep, {"fresh": 0, "new": 0, "blended": 0, "equal": 0,
+                                                             "rising": 0, "falling": 0})
         for word in result.words:
             assert word.address not in self.sweep_written, \
                 f"address {word.address:06x} written twice in one sweep"
             self.sweep_written.add(word.address)
             old = self.store.get(word.address, store_initial(word.address))
             out = old
+            written = 0
             for b in range(8):
                 if word.mask >> b & 1:
                     new_byte = word.data >> (8 * b) & 255
                     old_byte = old >> (8 * b) & 255
-                    byte = average(new_byte, old_byte, weight)
+                    if fresh:
+                        byte = new_byte
+                        counts["fresh"] += 1
+                    else:
+                        byte = blend_byte(new_byte, old_byte, weight, threshold)
+                        difference = abs(new_byte - old_byte)
+                        counts["new" if difference > threshold else "blended"] += 1
+                        counts["equal"] += difference == threshold
+                        if difference == 255:
+                            counts["rising" if new_byte > old_byte else "falling"] += 1
                     out = out & ~(255 << (8 * b)) | byte << (8 * b)
+                    written |= byte << (8 * b)
             self.store[word.address] = out
+            self.written.append(Write(word.address, written, word.mask))
             self.writes += 1
 
     def run_steps(self, position):
         for step in self.case.steps:
             if step.fan != position:
                 continue
-            if step.kind in ("w", "x"):
+            if step.kind in ("w", "x", "b"):
                 self.ahb_write(int(step.args[0], 16), int(step.args[1], 16))
             elif step.kind == "c":
                 # a run of n first words restarts the fan n - 1 times
@@ -620,11 +648,27 @@
         handle.write(f"{block.writes}\n")
 
 
+def write_written(block, directory):
+    with open(os.path.join(directory, "written.txt"), "w") as handle:
+        for word in block.written:
+            handle.write(f"{word.address:06x} {word.mask:02x} {word.data:016x}\n")
+
+
 # report
 
 def report(block, out=sys.stdout):
+    thresholds = any(s.blend_t != 255 for s in block.sweep_settings.values())
     for sweep, settings in sorted(block.sweep_settings.items()):
         out.write(f"sweep {sweep}: {settings}\n")
+
+        # the threshold and what it did, only for cases that lower it
+        counts = block.byte_counts.get(sweep)
+        if thresholds:
+            out.write(f"  blend_t {settings.blend_t}\n")
+        if thresholds and counts:
+            out.write(f"  bytes {counts['fresh']} fresh, {counts['new']} new above the threshold,"
+                      f" {counts['blended']} blended, {counts['equal']} of them at |new - old| = blend_t\n")
+            out.write(f"  bytes at |new - old| = 255: {counts['rising']} with new 255, {counts['falling']} with new 0\n")
         table = sector_table(settings)
         out.write(f"  sectors {table}\n")
         segments = column_segments(settings)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,8 +3,9 @@
 from dataclasses import replace
 
 from model.vsc_model import (
-    BY_NAME, CLAMPS, COMMIT_BIT, TILT_WRITE, Block, Case, Pattern, Step, read_case,
-    report, write_expected,
+    BY_NAME, CLAMPS, COMMIT_BIT, TILT_WRITE, Block, Case, Frame, Pattern, Settings, Step,
+    beam_position, read_case, report, sector_of, store_initial, voxel, write_expected,
+    write_written,
 )
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
@@ -37,6 +38,8 @@
         self.idle_reset_cycles = 0
         self.regs_after = []
         self.staging = False
+        self.every_write = False
+        self.expect = None
 
     # register writes, into regs.txt until the first step
 
@@ -51,7 +54,7 @@
         names = {
             "nx": "VOL_NX", "ny": "VOL_NY", "nz": "VOL_NZ", "vol_base": "VOL_BASE",
             "b0": "BEAM_B0", "db": "BEAM_DB", "yc": "COL_YC", "zoff": "COL_ZOFF",
-            "sc": "RANGE_SC", "ro": "RANGE_RO", "blend_w": "BLEND_W",
+            "sc": "RANGE_SC", "ro": "RANGE_RO", "blend_w": "BLEND_W", "blend_t": "BLEND_T",
         }
         for key, value in fields.items():
             self.write(names[key], value & BY_NAME[names[key]].mask)
@@ -144,6 +147,11 @@
         checked = Block(read_case(directory))
         checked.run()
         write_expected(checked, directory)
+        if self.expect:
+            self.expect(checked)
+        if self.every_write:
+            assert self.reset_after is None, "every write is checked only without a core reset"
+            write_written(checked, directory)
         with open(os.path.join(directory, "order.txt"), "w") as handle:
             for number, gap in enumerate(checked.gaps):
                 for word in gap.words:
@@ -343,7 +351,7 @@
     case.read(SWEEP_COUNT, 0, poll=True)
 
     # errors leave the registers alone
-    for offset in (0x03C, 0x048, 0x04C, 0x064, 0x068, 0x0FC, 0x100, 0x800, 0xFFFC, 0x011, 0x012):
+    for offset in (0x048, 0x04C, 0x064, 0x068, 0x0FC, 0x100, 0x800, 0xFFFC, 0x011, 0x012):
         case.error_write(offset, 0x12345678)
         case.error_read(offset)
     for size in (0, 1, 3):
@@ -494,8 +502,106 @@
     return case
 
 
+# The threshold's edges need bytes of exactly 0 and 255. The edge volume is one column per row
+# straight ahead of the motor axis (yv = 0, theta_col = 0), which a gap of 14,000 units from a
+# fan 16 units away scans at frame fraction 0, so its voxels read the gap's first fan alone.
+# RANGE_SC 0 puts every column at range -RO / 256 with fraction 0, and BEAM_DB 1 puts the
+# eight voxels of a column on one beam (fraction 0 and 1) or on two (fractions 255 and 0).
+EDGE_VOLUME = {"nx": 8, "ny": 1, "nz": 16, "db": 1, "yc": 0, "zoff": 14000, "sc": 0}
+EDGE_FANS = {0: [-16, 14000], 1: [16, -14000]}
+
+
+def edge_settings(pattern, fan, value):
+    """BEAM_B0 and RANGE_RO with which every voxel of the edge volume is `value` in fan `fan`"""
+    frame = Frame(fan, 0, 0)
+    for gb in range(1, 58):
+        for b0 in (gb * 1024, gb * 1024 - 4):
+            positions = [beam_position(Settings(b0=b0, db=1), i) for i in range(8)]
+            if len({sector_of(g) for g, _ in positions}) > 1:
+                continue
+            for ri in range(255):
+                if all(voxel(pattern, frame, frame, g, bf, ri, 0, 0) == value for g, bf in positions):
+                    return {"b0": b0, "ro": -256 * ri}
+    raise AssertionError(f"no beam and range of fan {fan} give {value} at every voxel")
+
+
+def blend_threshold():
+    case = Builder("blend_threshold", Pattern(0x5B, 0x0B, 0x05, 0x09))
+    case.settings(nx=61, ny=96, nz=16, vol_base=0x0C0000, b0=5 * 1024 + 612, db=256,
+                  yc=3072, zoff=14000, sc=1729, ro=25600, blend_w=77)
+    case.tilt_table(0, 4, 0, 0)
+    case.tilt_table(1, 4, 0, 0)
+    case.every_write = True
+    threshold = BY_NAME["BLEND_T"].offset
+
+    # reset value, then a write read back in the next cycle
+    case.read(threshold, 0xFF)
+    case.step("b", f"{threshold:04x}", "a5a5a528", "00000028")
+    case.commit(ENABLE | FRESH)
+    case.read(threshold, 0x28)
+
+    # a fresh sweep, then sweeps blended at 40, 0, 87 and 255
+    case.sweep([-300, -150, 0, 150], 0)
+    case.sweep([150, 0], 1)
+
+    # each commit lands after its sweep's first write, and the sweep must keep its threshold to the end
+    case.wait_writes("sweep")
+    case.settings(blend_t=0)
+    case.commit(ENABLE)
+    case.sweep([-150, -300], 1)
+    case.sweep([-300, -150], 0)
+    case.wait_writes("sweep")
+    # and from here on a second weight, 178 setting the bits that 77 leaves clear
+    case.settings(blend_t=87, blend_w=178)
+    case.commit(ENABLE)
+    case.sweep([0, 150], 0)
+    case.sweep([150, 0], 1)
+    case.wait_writes("sweep")
+    case.settings(blend_t=255)
+    case.commit(ENABLE)
+
+    # written without a commit, so sweep 4 still blends at 255
+    case.settings(blend_t=40)
+    case.read(threshold, 0x28)
+    case.sweep([-150, -300], 1)
+    case.sweep([-300, -150], 0)
+
+    # sweeps 5 to 8 on the edge volume, 16 words whose initial bytes include 0 and 255. Sweep 5
+    # writes 0 at threshold 0 (equal bytes blend, those at 255 take the new 0), 6 writes 255
+    # over it at 254 (new), 7 writes 0 over that at 254 (new) and 8 writes 255 over it at 255
+    # (blended)
+    words = EDGE_VOLUME["nz"]
+    base = next(b for b in range(0x0D0000, 0x0E0000)
+                if {0, 255} <= {store_initial(b + k) >> 8 * v & 255 for k in range(words) for v in range(8)})
+    for number, (blend_t, value) in enumerate([(0, 0), (254, 255), (254, 0), (255, 255)]):
+        direction = 1 - number % 2
+        fan = len(case.fans) + (2 if number == 0 else 0)
+        case.wait_writes("sweep")
+        case.settings(**EDGE_VOLUME, vol_base=base, **edge_settings(case.pattern, fan, value), blend_t=blend_t)
+        case.commit(ENABLE)
+        if number == 0:
+            case.sweep([0, 150], 0)
+        case.sweep(EDGE_FANS[direction], direction)
+
+    def expect(block):
+        counts = [block.byte_counts[sweep] for sweep in range(5, 9)]
+        edge = 8 * words
+        assert counts[0]["blended"] > 0 and counts[0]["equal"] == counts[0]["blended"] \
+            and counts[0]["falling"] > 0, "sweep 5 lacks |d| = 0 or 255 at threshold 0"
+        assert counts[1]["rising"] == counts[1]["new"] == edge, "sweep 6 is not +255 at 254"
+        assert counts[2]["falling"] == counts[2]["new"] == edge, "sweep 7 is not -255 at 254"
+        assert counts[3]["rising"] == counts[3]["blended"] == edge, "sweep 8 is not +255 at 255"
+        assert block.sweep_settings[3].blend_w == 178 and block.sweep_settings[8].blend_w == 178
+    case.expect = expect
+
+    case.wait_writes("all")
+    case.step("h")
+    case.read(threshold, 0xFF)
+    return case
+
+
 CASES = [workload, two_sweeps, beam_boundary, frame_change, footprint, split_stall,
-         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race]
+         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race, blend_threshold]
 
 
 def main(argv):
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -2,7 +2,7 @@
 import sys
 
 from model.vsc_model import (
-    ATAN, Pattern, Settings, average, column_segments, cordic_rotate, cordic_vector,
+    ATAN, Pattern, Settings, average, blend_byte, column_segments, cordic_rotate, cordic_vector,
     frame_fraction, inverse_gap, lerp, sector_table, store_initial,
 )
 
@@ -55,6 +55,17 @@
 check(lerp(0, 255, 128) == 128, "lerp half")
 check(lerp(10, 20, 128) == 15, "lerp middle")
 
+# motion threshold
+
+check(blend_byte(140, 100, 77, 40) == average(140, 100, 77), "threshold equal, rising")
+check(blend_byte(60, 100, 77, 40) == average(60, 100, 77), "threshold equal, falling")
+check(blend_byte(141, 100, 77, 40) == 141, "threshold exceeded, rising")
+check(blend_byte(59, 100, 77, 40) == 59, "threshold exceeded, falling")
+check(blend_byte(0, 255, 77, 255) == average(0, 255, 77), "threshold 255 always blends")
+check(blend_byte(0, 255, 77, 254) == 0, "threshold 254 at the widest difference")
+check(blend_byte(9, 9, 77, 0) == 9, "threshold 0 with equal samples")
+check(blend_byte(10, 9, 77, 0) == 10, "threshold 0 with samples one apart")
+
 # frame fraction
 
 invg = inverse_gap(400)
