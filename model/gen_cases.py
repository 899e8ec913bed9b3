import os
import sys
from dataclasses import replace

from model.vsc_model import (
    BY_NAME, CLAMPS, COMMIT_BIT, TILT_WRITE, Block, Case, Pattern, Step, read_case,
    report, write_expected,
)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HEADER = "made by python3 -m model.gen_cases; rerun it from the repository root to remake"

STATUS = 0x004
IRQ_STATUS = 0x008
LAT_MIN = 0x050
LAT_MAX = 0x054
FAN_COUNT = 0x058
SWEEP_COUNT = 0x05C
WORD_COUNT = 0x060
FULL = 0xFFFFFFFF
ENABLE = 1
FRESH = 4
HSIZE_WORD = 2


class Builder:
    def __init__(self, name, pattern):
        self.name = name
        self.pattern = pattern
        self.regs = []
        self.fans = []
        self.steps = []
        self.store = (16, 26, 60, 3, 60, 2, 0)
        self.measure = False
        self.reset_after = None
        self.reset_cycles = 1
        self.idle_reset_cycles = 0
        self.regs_after = []
        self.staging = False

    # register writes, into regs.txt until the first step

    def write(self, name, value):
        offset = BY_NAME[name].offset
        if self.staging:
            self.step("w", f"{offset:04x}", f"{value & FULL:08x}")
        else:
            self.regs.append((offset, value & FULL))

    def settings(self, **fields):
        names = {
            "nx": "VOL_NX", "ny": "VOL_NY", "nz": "VOL_NZ", "vol_base": "VOL_BASE",
            "b0": "BEAM_B0", "db": "BEAM_DB", "yc": "COL_YC", "zoff": "COL_ZOFF",
            "sc": "RANGE_SC", "ro": "RANGE_RO", "blend_w": "BLEND_W",
        }
        for key, value in fields.items():
            self.write(names[key], value & BY_NAME[names[key]].mask)

    def commit(self, control=ENABLE, poll=True):
        if poll or not self.staging:
            self.write("CTRL", control | COMMIT_BIT)
        else:
            self.step("x", f"{0:04x}", f"{control | COMMIT_BIT:08x}")

    def tilt(self, direction, index, value):
        self.write("TILT_DATA", value)
        self.write("TILT_CTRL", TILT_WRITE | direction << 8 | index)

    def tilt_table(self, direction, count, slope, offset, high=0xA5C3):
        for index in range(count):
            self.tilt(direction, index, high << 16 | (offset + slope * index) & 0xFFFF)

    # fans and steps

    def fan(self, angle, direction):
        self.fans.append((angle & 0xFFFF, direction))
        self.staging = True

    def sweep(self, angles, direction):
        for angle in angles:
            self.fan(angle, direction)

    def step(self, kind, *args):
        self.staging = True
        self.steps.append(Step(len(self.fans), kind, list(args)))

    def restart(self, word):
        self.step("g", f"{word:x}")

    def no_first(self):
        self.step("n")

    def tilt_during_restarts(self, direction, index, value, words):
        self.write("TILT_DATA", value)
        control = TILT_WRITE | direction << 8 | index
        self.step("c", f"{BY_NAME['TILT_CTRL'].offset:04x}", f"{control:08x}", f"{words:x}")

    def read(self, offset, value, mask=FULL, poll=False):
        if isinstance(value, int):
            value = f"{value & FULL:08x}"
        self.step("p" if poll else "r", f"{offset:04x}", value, f"{mask:08x}")

    def error_write(self, offset, value, size=HSIZE_WORD):
        self.step("e", f"{offset:04x}", f"{value & FULL:08x}", f"{size:x}")

    def error_read(self, offset, size=HSIZE_WORD):
        self.step("f", f"{offset:04x}", f"{size:x}")

    def wait_writes(self, which):
        self.step("s", which)

    # output

    def case(self):
        return Case(self.name, list(self.regs), list(self.fans), self.pattern,
                    [replace(s, args=list(s.args)) for s in self.steps],
                    self.reset_after, list(self.regs_after))

    def emit(self):
        block = Block(self.case())
        block.run()
        resolved = block.case.steps
        directory = os.path.join(ROOT, self.name)
        os.makedirs(directory, exist_ok=True)
        for stale in os.listdir(directory):
            os.remove(os.path.join(directory, stale))
        write_pairs(os.path.join(directory, "regs.txt"), self.regs, 4, 8)
        write_pairs(os.path.join(directory, "fans.txt"), self.fans, 4, 1)
        with open(os.path.join(directory, "pattern.txt"), "w") as handle:
            p = self.pattern
            handle.write(f"{p.c0:02x} {p.c1:02x} {p.c2:02x} {p.c3:02x}\n")
        if resolved:
            with open(os.path.join(directory, "steps.txt"), "w") as handle:
                for s in resolved:
                    args = [f"{int(v, 16):08x}" for v in s.args] + ["00000000"] * (3 - len(s.args))
                    handle.write(" ".join([f"{s.fan:04x}", s.kind] + args) + "\n")
        with open(os.path.join(directory, "store.txt"), "w") as handle:
            handle.write(" ".join(str(v) for v in self.store) + "\n")
        if self.reset_after is not None:
            with open(os.path.join(directory, "reset.txt"), "w") as handle:
                handle.write(f"{self.reset_after:x} {self.reset_cycles} {self.idle_reset_cycles}\n")
            write_pairs(os.path.join(directory, "regs_after.txt"), self.regs_after, 4, 8)

        checked = Block(read_case(directory))
        checked.run()
        write_expected(checked, directory)
        with open(os.path.join(directory, "order.txt"), "w") as handle:
            for number, gap in enumerate(checked.gaps):
                for word in gap.words:
                    handle.write(f"{word.address:06x} {number:04x}\n")
        if self.measure:
            first = 1
            last = checked.writes
            with open(os.path.join(directory, "measure.txt"), "w") as handle:
                handle.write(f"{first} {last}\n")
        with open(os.path.join(directory, "summary.txt"), "w") as handle:
            handle.write(HEADER + "\n")
            report(checked, handle)
        return checked


def clamp(name, value):
    value &= BY_NAME[name].mask
    low, high = CLAMPS.get(name, (0, value))
    return min(max(value, low), high)


def write_pairs(path, pairs, width_a, width_b):
    with open(path, "w") as handle:
        for a, b in pairs:
            handle.write(f"{a:0{width_a}x} {b:0{width_b}x}\n")


# cases

def workload():
    case = Builder("workload", Pattern(0x35, 0x1D, 0x07, 0x03))
    case.settings(nx=368, ny=368, nz=16, vol_base=0x000100, b0=0, db=164,
                  yc=11776, zoff=16000, sc=1729, ro=25600, blend_w=128)
    case.tilt_table(0, 8, 2, -3)
    case.commit(ENABLE)
    case.sweep([-500, -360, -220, -80, 60], 0)
    case.measure = True
    case.store = (16, 26, 60, 3, 5, 2, 0)
    return case


def two_sweeps():
    case = Builder("two_sweeps", Pattern(0x4F, 0x0B, 0x05, 0x09))
    case.settings(nx=250, ny=96, nz=8, vol_base=0x020000, b0=-3000, db=256,
                  yc=3072, zoff=12800, sc=2300, ro=20000, blend_w=77)
    case.tilt_table(0, 4, 5, -7)
    case.tilt_table(1, 5, -4, 6)
    case.tilt(1, 2, 0x000000A0)
    case.commit(ENABLE | FRESH)
    case.sweep([-420, -250, -80, 90], 0)
    case.sweep([120, -30, -70, -190, -400], 1)

    # forward again at frame angles -455, -5, 430, 200, 330 and 700, where the first two gaps
    # need the row fix-up at either boundary and the last gap starts at the scan front
    for index, value in enumerate([0, -5, 0, -300, -200, 0]):
        case.tilt(0, index, value & 0xFFFF)
    case.sweep([-455, 0, 430, 500, 530, 700], 0)

    # a small volume near 45 degrees, where S / C lies on both sides of 1 and the
    # boundaries move by 0 or 1 from row to row
    case.settings(nx=64, nz=8, vol_base=0x028000, b0=10 * 1024 + 100, yc=0, zoff=3840, ro=2000)
    case.commit(ENABLE)
    case.sweep([8494, 8248, 7990, 7906], 1)
    case.store = (16, 40, 150, 3, 150, 3, 0)
    return case


def beam_boundary():
    case = Builder("beam_boundary", Pattern(0x11, 0x4B, 0x03, 0x05))
    case.settings(nx=368, ny=64, nz=16, vol_base=0x001000, b0=37, db=164,
                  yc=2048, zoff=14000, sc=1729, ro=25600, blend_w=128)
    case.tilt_table(0, 4, 0, 0)
    case.commit(ENABLE | FRESH)
    case.sweep([-150, -20, 110, 240], 0)
    return case


def frame_change():
    case = Builder("frame_change", Pattern(0x5B, 0x07, 0x0D, 0x01))
    case.settings(nx=240, ny=80, nz=12, vol_base=0x004000, b0=0, db=64,
                  yc=2560, zoff=12000, sc=1729, ro=25600, blend_w=160)
    case.tilt_table(0, 5, 1, 0)
    case.commit(ENABLE)
    case.sweep([-300, -180, -60, 60, 180], 0)
    return case


def footprint():
    case = Builder("footprint", Pattern(0x2D, 0x13, 0x0B, 0x07))
    case.settings(nx=232, ny=48, nz=8, vol_base=0x008000, b0=700, db=256,
                  yc=1536, zoff=16000, sc=64, ro=-250, blend_w=200)
    case.tilt_table(0, 3, 1, 0)
    case.tilt_table(1, 3, -1, 0)
    case.commit(ENABLE)
    case.sweep([-150, -50, 50], 0)
    case.wait_writes("all")
    case.settings(ro=-250 - 240 * 256)
    case.commit(ENABLE)
    case.sweep([60, -40, -140], 1)
    case.wait_writes("all")
    case.settings(ro=-250 - 120 * 256)
    case.commit(ENABLE)
    case.sweep([-145, -45, 55], 0)
    return case


def split_stall():
    case = Builder("split_stall", Pattern(0x63, 0x29, 0x0F, 0x0B))
    case.settings(nx=8, ny=160, nz=24, vol_base=0x010000, b0=14 * 1024 + 300, db=256,
                  yc=5120, zoff=14000, sc=1729, ro=25600, blend_w=100)
    case.tilt_table(0, 3, 0, 0)
    case.tilt_table(1, 3, 0, 0)
    case.commit(ENABLE)
    case.sweep([-400, -100, 200], 0)

    # whole rows as well, so that many reads are in flight when writes stall
    case.wait_writes("all")
    case.settings(nx=240, ny=64, nz=8, vol_base=0x018000, b0=300, yc=2048)
    case.commit(ENABLE)
    case.sweep([150, 0], 1)
    case.wait_writes("sweep")
    case.step("u", "96")
    case.sweep([-150], 1)
    case.store = (16, 26, 50, 12, 3, 400, 1)
    return case


def rst_core():
    case = Builder("rst_core", Pattern(0x3B, 0x17, 0x09, 0x02))
    case.settings(nx=240, ny=64, nz=8, vol_base=0x030000, b0=300, db=256,
                  yc=2048, zoff=14000, sc=1729, ro=25600, blend_w=90)
    case.tilt_table(0, 4, 3, 0)
    case.tilt_table(1, 3, -3, 0)
    case.commit(ENABLE)
    case.sweep([-300, -150, 0, 150], 0)
    case.sweep([140, -10, -160], 1)
    case.reset_after = 0x200
    case.reset_cycles = 0
    case.idle_reset_cycles = 3
    tables = Builder("tables", case.pattern)
    tables.tilt_table(0, 4, 3, 0)
    tables.tilt_table(1, 3, -3, 0)
    case.regs_after = tables.regs + [(BY_NAME["CTRL"].offset, ENABLE | FRESH | COMMIT_BIT)]
    return case


def rst_ahb():
    case = Builder("rst_ahb", Pattern(0x27, 0x21, 0x05, 0x0D))
    case.settings(nx=64, ny=96, nz=16, vol_base=0x040000, b0=20 * 1024 + 300, db=256,
                  yc=3072, zoff=14000, sc=1729, ro=25600, blend_w=256)
    case.tilt_table(0, 5, 0, 0)
    case.tilt_table(1, 4, 0, 0)
    case.commit(ENABLE)
    case.sweep([-310, -330], 1)
    case.sweep([-300, -150, 0], 0)
    case.read(SWEEP_COUNT, 1, 0xFFFF, poll=True)
    case.write("IRQ_ENABLE", 1)
    case.step("i", "1")

    # from word 200 of the next fan on, while the gap before it is scanned: a commit whose
    # request the clk domain has seen, then the AHB-Lite reset
    case.step("a", f"{200:x}")
    case.wait_writes("sweep")
    case.settings(blend_w=60, b0=28 * 1024 + 100)
    case.commit(ENABLE, poll=False)
    case.read(STATUS, 1, 1)
    case.step("h")
    case.step("b", f"{BY_NAME['BLEND_W'].offset:04x}", "00000021", "00000021")
    case.read(STATUS, 0, 1)
    case.read(BY_NAME["VOL_NX"].offset, 368)
    case.read(BY_NAME["BEAM_B0"].offset, 0)
    case.read(BY_NAME["CTRL"].offset, 0)
    case.step("d", "40")
    case.read(IRQ_STATUS, 0)
    case.read(SWEEP_COUNT, 1, 0xFFFF)

    # the clk domain kept the committed set for the next sweep
    case.sweep([150, 300], 0)
    case.sweep([290, 140, -10, -160], 1)
    case.wait_writes("all")
    case.read(SWEEP_COUNT, 2, 0xFFFF, poll=True)
    case.read(IRQ_STATUS, 1, FULL, poll=True)
    return case


def regs():
    case = Builder("regs", Pattern(0x45, 0x31, 0x0B, 0x06))
    case.staging = True

    # reset values
    for register in BY_NAME.values():
        case.read(register.offset, register.reset)
    case.read(IRQ_STATUS, 0)
    case.read(STATUS, 0, 0xFF0B, poll=True)
    case.read(FAN_COUNT, 0, poll=True)
    case.read(WORD_COUNT, 0, poll=True)
    case.read(SWEEP_COUNT, 0, poll=True)

    # errors leave the registers alone
    for offset in (0x03C, 0x048, 0x04C, 0x064, 0x068, 0x0FC, 0x100, 0x800, 0xFFFC, 0x011, 0x012):
        case.error_write(offset, 0x12345678)
        case.error_read(offset)
    for size in (0, 1, 3):
        case.error_write(BY_NAME["VOL_NX"].offset, 0x77, size)
        case.error_read(BY_NAME["VOL_NX"].offset, size)
    case.read(BY_NAME["VOL_NX"].offset, 368)

    # every read-write register, with the clamped fields
    for register in BY_NAME.values():
        if register.name in ("CTRL", "TILT_CTRL", "TILT_DATA"):
            continue
        for value in (register.mask, 0x5A5A5A5A & register.mask, 0):
            case.write(register.name, value)
            case.read(register.offset, clamp(register.name, value))
        if register.name not in CLAMPS:
            case.write(register.name, 0xA5A5A5A5)
            case.read(register.offset, 0xA5A5A5A5 & register.mask)
        case.write(register.name, register.reset)
    case.step("b", f"{BY_NAME['BLEND_W'].offset:04x}", "0000004d", "0000004d")
    case.step("b", f"{BY_NAME['VOL_NX'].offset:04x}", "000001fc", "000001f8")
    case.write("BLEND_W", 128)
    case.write("VOL_NX", 368)
    case.write("CTRL", 0xFFFFFFFD)
    case.read(0x000, 0x5)
    case.write("CTRL", 0)
    case.read(0x000, 0)

    # read-only registers ignore writes
    for offset in (STATUS, LAT_MIN, LAT_MAX, FAN_COUNT, SWEEP_COUNT, WORD_COUNT):
        case.step("w", f"{offset:04x}", "ffffffff")
    case.read(FAN_COUNT, 0)
    case.read(WORD_COUNT, 0)
    case.read(SWEEP_COUNT, 0)

    # tilt table, read back as soon as TILT_BUSY clears
    case.tilt_table(0, 4, 4, -6)
    case.tilt_table(1, 4, -5, 3, high=0x3C5A)
    case.write("TILT_CTRL", 0x002)
    case.read(BY_NAME["TILT_DATA"].offset, 0xA5C30002)
    case.write("TILT_CTRL", 0x101)
    case.read(BY_NAME["TILT_DATA"].offset, 0x3C5AFFFE)
    case.read(BY_NAME["TILT_CTRL"].offset, 0x101)

    # first sweep's settings, committed with the values of the CTRL write itself
    case.settings(nx=64, ny=96, nz=16, vol_base=0x050000, b0=5 * 1024 + 100, db=256,
                  yc=3072, zoff=14000, sc=1729, ro=25600, blend_w=128)
    case.commit(ENABLE)
    case.read(0x000, ENABLE)
    case.read(LAT_MIN, FULL, poll=True)
    case.read(LAT_MAX, 0, poll=True)
    case.write("IRQ_ENABLE", 3)
    case.step("i", "0")

    # a fan without beam_last counts one bad fan
    case.step("l", "ffff")
    case.sweep([-320, -160], 0)
    case.wait_writes("sweep")
    case.read(STATUS, 0x0108, 0xFF08, poll=True)
    case.read(IRQ_STATUS, 2, FULL, poll=True)
    case.step("i", "1")
    case.step("w", f"{IRQ_STATUS:04x}", "00000002")
    case.read(IRQ_STATUS, 0)
    case.step("i", "0")

    # tilt rewrite and two commits during the sweep; the later commit wins
    case.tilt(0, 3, 0x00010014)
    case.write("TILT_CTRL", 0x003)
    case.read(BY_NAME["TILT_DATA"].offset, 0x00010014)
    case.settings(vol_base=0x060000, blend_w=40)
    case.commit(ENABLE)
    case.settings(vol_base=0x070000, blend_w=210, b0=9 * 1024 + 200)
    case.commit(ENABLE)
    case.sweep([0, 160], 0)

    # second sweep with another bad fan
    case.sweep([150], 1)
    case.step("l", "ffff")
    case.sweep([-10, -170], 1)
    case.wait_writes("all")
    case.read(STATUS, 0x0208, 0xFF08, poll=True)
    case.read(IRQ_STATUS, 2, 2, poll=True)

    case.read(LAT_MIN, 0x1F1F1F1F, 0x0000FFFF, poll=True)
    case.read(LAT_MAX, 0x1F1F1F1F, 0x0000FFFF, poll=True)

    # a sweep with ENABLE clear writes nothing and still frees its fans
    case.commit(0)
    case.read(LAT_MIN, FULL, poll=True)
    case.read(LAT_MAX, 0, poll=True)
    case.sweep([-300, -100, 100, 300], 0)
    case.read(FAN_COUNT, "fans", 0xFFFF, poll=True)
    case.read(SWEEP_COUNT, "sweeps", 0xFFFF, poll=True)
    case.read(WORD_COUNT, "writes", FULL, poll=True)
    case.read(IRQ_STATUS, 3, FULL, poll=True)
    case.step("i", "1")
    case.step("w", f"{IRQ_STATUS:04x}", "00000003")
    case.read(IRQ_STATUS, 0)
    case.step("i", "0")
    case.write("IRQ_ENABLE", 0)
    return case


def held_fan():
    case = Builder("held_fan", Pattern(0x71, 0x0D, 0x11, 0x04))
    case.settings(nx=240, ny=96, nz=16, vol_base=0x090000, b0=2 * 1024 + 10, db=120,
                  yc=3072, zoff=14000, sc=1729, ro=25600, blend_w=128)
    case.tilt_table(0, 5, -2, 1)
    case.tilt(0, 5, 0x0190)
    case.commit(ENABLE | FRESH)
    case.sweep([-300, -170], 0)

    # bad fans: a restart within the fan, a first word without beam_first, a run of
    # restarts during which a tilt write must wait, and beam_last within the fan
    case.restart(700)
    case.fan(-40, 0)
    case.no_first()
    case.fan(90, 0)
    case.tilt_during_restarts(0, 5, 0xFFF7, 40)
    case.fan(220, 0)
    case.step("l", f"{1000:x}")
    case.fan(350, 0)
    case.read(STATUS, "fan_errors", 0xFF08, poll=True)
    case.write("TILT_CTRL", 0x005)
    case.read(BY_NAME["TILT_DATA"].offset, 0xFFF7)
    return case


def gap_order():
    case = Builder("gap_order", Pattern(0x53, 0x2F, 0x13, 0x05))
    case.settings(nx=16, ny=160, nz=48, vol_base=0x0A0000, b0=0, db=64,
                  yc=5120, zoff=16000, sc=64, ro=980, blend_w=140)
    case.tilt_table(0, 6, 0, 0)
    case.tilt_table(1, 3, 0, 0)
    case.commit(ENABLE | FRESH)
    case.sweep([150, 60], 1)
    case.step("t", "1770")
    case.sweep([-300, -100, -100, 100, 200], 0)
    return case


def first_write_race():
    case = Builder("first_write_race", Pattern(0x69, 0x25, 0x1B, 0x03))
    case.settings(nx=12, ny=64, nz=4, vol_base=0x0B0000, b0=57 * 1024 + 400, db=144,
                  yc=2048, zoff=16000, sc=64, ro=-250 - 244 * 256, blend_w=180)
    case.tilt_table(0, 6, 3, 0)
    case.commit(ENABLE)
    case.sweep([-200, -120, -40, 40, 120, 200], 0)
    return case


CASES = [workload, two_sweeps, beam_boundary, frame_change, footprint, split_stall,
         rst_core, rst_ahb, regs, held_fan, gap_order, first_write_race]


def main(argv):
    names = argv[1:]
    os.makedirs(ROOT, exist_ok=True)
    for make in CASES:
        if names and make.__name__ not in names:
            continue
        block = make().emit()
        gaps = len(block.gaps)
        columns = sum(g.columns for g in block.gaps)
        print(f"{make.__name__}: {len(block.case.fans)} fans, {gaps} gaps,"
              f" {columns} columns, {block.writes} writes")


if __name__ == "__main__":
    main(sys.argv)
