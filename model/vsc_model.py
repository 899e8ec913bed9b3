import os
import sys
from dataclasses import dataclass, field, replace

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

SECTOR_BEAMS = 15
BEAM_LIMIT = 59 * 1024
RANGE_LIMIT = 255 * 256
ANGLE_LIMIT = 14563
LAST_WORD = 1919
ADDRESS_BITS = 24


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# cordic

def cordic_vector(zv, yv):
    x = wrap(zv, 24)
    y = wrap(yv, 24)
    z = 0
    for n in range(16):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + ATAN[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - ATAN[n]
        x = wrap(x, 24)
        y = wrap(y, 24)
        z = wrap(z, 18)
    return z, x


def cordic_rotate(theta):
    x = 19898
    y = 0
    z = wrap(theta, 18)
    for n in range(16):
        if z >= 0:
            x, y, z = x - (y >> n), y + (x >> n), z - ATAN[n]
        else:
            x, y, z = x + (y >> n), y - (x >> n), z + ATAN[n]
        x = wrap(x, 18)
        y = wrap(y, 18)
        z = wrap(z, 18)
    return x, y


# blends

def lerp(a, b, t):
    return (a * (256 - t) + b * t + 128) >> 8


def average(new, old, weight):
    return (weight * new + (256 - weight) * old + 128) >> 8


def inverse_gap(gap):
    return (1 << 24) // gap


def frame_fraction(theta_col, theta_a, theta_b, invg):
    if theta_b > theta_a:
        d = theta_col - theta_a
    else:
        d = theta_a - theta_col
    return min(max((d * invg) >> 16, 0), 255)


def store_initial(address):
    word = 0
    for b in range(8):
        byte = (7 * address + 31 * b + 13 * (address >> 8) + 5) & 255
        word |= byte << (8 * b)
    return word


# registers

@dataclass(frozen=True)
class Register:
    name: str
    offset: int
    mask: int
    reset: int
    setting: bool


REGISTERS = [
    Register("CTRL", 0x000, 0x5, 0, True),
    Register("VOL_NX", 0x010, 0x1FF, 368, True),
    Register("VOL_NY", 0x014, 0x1FF, 368, True),
    Register("VOL_NZ", 0x018, 0x1FF, 368, True),
    Register("VOL_BASE", 0x01C, 0xFFFFFF, 0, True),
    Register("BEAM_B0", 0x020, 0x3FFFF, 0, True),
    Register("BEAM_DB", 0x024, 0x3FF, 164, True),
    Register("COL_YC", 0x028, 0xFFFF, 11776, True),
    Register("COL_ZOFF", 0x02C, 0xFFFF, 6400, True),
    Register("RANGE_SC", 0x030, 0xFFFF, 1729, True),
    Register("RANGE_RO", 0x034, 0x3FFFF, 25600, True),
    Register("BLEND_W", 0x038, 0x1FF, 128, True),
    Register("IRQ_ENABLE", 0x00C, 0x3, 0, False),
    Register("TILT_CTRL", 0x040, 0x3FF, 0, False),
    Register("TILT_DATA", 0x044, 0xFFFFFFFF, 0, False),
]
BY_NAME = {r.name: r for r in REGISTERS}
BY_OFFSET = {r.offset: r for r in REGISTERS}
CLAMPS = {
    "VOL_NX": (1, 504),
    "VOL_NY": (1, 511),
    "VOL_NZ": (1, 511),
    "BEAM_DB": (1, 256),
    "COL_ZOFF": (1, 0xFFFF),
    "BLEND_W": (0, 256),
}
COMMIT_BIT = 1 << 1
TILT_WRITE = 1 << 9


@dataclass(frozen=True)
class Settings:
    enable: bool = False
    fresh: bool = False
    nx: int = 368
    ny: int = 368
    nz: int = 368
    vol_base: int = 0
    b0: int = 0
    db: int = 164
    yc: int = 11776
    zoff: int = 6400
    sc: int = 1729
    ro: int = 25600
    blend_w: int = 128

    @staticmethod
    def from_staging(staging):
        ctrl = staging["CTRL"]
        return Settings(
            enable=bool(ctrl & 1),
            fresh=bool(ctrl & 4),
            nx=staging["VOL_NX"],
            ny=staging["VOL_NY"],
            nz=staging["VOL_NZ"],
            vol_base=staging["VOL_BASE"],
            b0=wrap(staging["BEAM_B0"], 18),
            db=staging["BEAM_DB"],
            yc=staging["COL_YC"],
            zoff=staging["COL_ZOFF"],
            sc=staging["RANGE_SC"],
            ro=wrap(staging["RANGE_RO"], 18),
            blend_w=staging["BLEND_W"],
        )

    def check(self):
        assert 1 <= self.nx <= 504, "VOL_NX out of range"
        assert 1 <= self.ny <= 511, "VOL_NY out of range"
        assert 1 <= self.nz <= 511, "VOL_NZ out of range"
        assert 1 <= self.db <= 256, "BEAM_DB out of range"
        assert self.zoff >= 1, "COL_ZOFF must be at least 1"
        assert 0 <= self.blend_w <= 256, "BLEND_W out of range"

    @property
    def words(self):
        return (self.nx + 7) // 8


# beam axis

def beam_position(settings, i):
    b = settings.b0 + i * settings.db
    if 0 <= b < BEAM_LIMIT:
        return b >> 10, (b >> 2) & 255
    return None


def sector_of(gb):
    return min(3, gb // SECTOR_BEAMS)


def sector_table(settings):
    table = [None] * 4
    for i in range(settings.nx):
        position = beam_position(settings, i)
        if position is None:
            continue
        t = sector_of(position[0])
        if table[t] is None:
            table[t] = [i, i]
        else:
            table[t][1] = i
    return [tuple(entry) if entry else None for entry in table]


@dataclass
class Segment:
    tile: int
    word: int
    v0: int
    count: int
    b0: int
    split: str = ""


def column_segments(settings):
    segments = []
    table = sector_table(settings)
    for t, entry in enumerate(table):
        if entry is None:
            continue
        first, last = entry
        for w in range(first // 8, last // 8 + 1):
            v0 = first % 8 if w == first // 8 else 0
            v_last = last % 8 if w == last // 8 else 7
            b0 = settings.b0 + (8 * w + v0) * settings.db
            segments.append(Segment(t, w, v0, v_last - v0 + 1, b0))
    for previous, segment in zip(segments, segments[1:]):
        if previous.word == segment.word:
            previous.split = "first"
            segment.split = "second"
    return segments


def check_footprint(settings, segment):
    gb0 = (segment.b0 >> 10)
    last = segment.b0 + (segment.count - 1) * settings.db
    assert (last >> 10) + 1 <= gb0 + 3, "segment needs more than four beams"


# columns

def column_position(settings, j, k):
    yv = 64 * j - settings.yc
    zv = 64 * k + settings.zoff
    return yv, zv


def column_range(settings, j, k):
    yv, zv = column_position(settings, j, k)
    theta_col, rho = cordic_vector(zv, yv)
    r = ((rho * settings.sc) >> 10) - settings.ro
    return theta_col, r


def gap_members(settings, theta_lo, theta_hi):
    c_lo, s_lo = cordic_rotate(theta_lo)
    c_hi, s_hi = cordic_rotate(theta_hi)
    members = []
    for k in range(settings.nz):
        for j in range(settings.ny):
            yv, zv = column_position(settings, j, k)
            lower = wrap(yv * c_lo - zv * s_lo, 48)
            upper = wrap(yv * c_hi - zv * s_hi, 48)
            if lower >= 0 and upper < 0:
                members.append((j, k))
    return members


# fans

@dataclass(frozen=True)
class Pattern:
    c0: int
    c1: int
    c2: int
    c3: int

    def sample(self, n, beam, rng):
        value = self.c0 * n + self.c1 * beam + self.c2 * rng
        value += self.c3 * ((beam * rng) >> 4)
        return value & 255

    def beam_word(self, n, beam, word):
        data = 0
        for s in range(8):
            data |= self.sample(n, beam, 8 * word + s) << (8 * s)
        return data


@dataclass
class Frame:
    number: int
    angle: int
    sweep: int


def voxel(pattern, frame_a, frame_b, gb, bf, ri, rf, f):
    blends = []
    for frame in (frame_a, frame_b):
        rows = []
        for q in (0, 1):
            near = pattern.sample(frame.number, gb + q, ri)
            far = pattern.sample(frame.number, gb + q, ri + 1)
            rows.append(lerp(near, far, rf))
        blends.append(lerp(rows[0], rows[1], bf))
    return lerp(blends[0], blends[1], f)


@dataclass
class Write:
    address: int
    data: int
    mask: int


@dataclass
class GapResult:
    sweep: int
    frame_a: Frame
    frame_b: Frame
    members: int
    columns: int
    segments: int
    words: list = field(default_factory=list)
    ranges: list = field(default_factory=list)


def scan_gap(settings, pattern, frame_a, frame_b, theta_lo, theta_hi):
    theta_a = frame_a.angle
    theta_b = frame_b.angle
    gap = abs(theta_b - theta_a)
    result = GapResult(frame_a.sweep, frame_a, frame_b, 0, 0, 0)
    invg = inverse_gap(gap)
    members = gap_members(settings, theta_lo, theta_hi)
    result.members = len(members)
    segments = column_segments(settings)
    positions = [beam_position(settings, i) for i in range(settings.nx)]
    for j, k in members:
        theta_col, r = column_range(settings, j, k)
        if not 0 <= r < RANGE_LIMIT:
            continue
        ri = r >> 8
        rf = r & 255
        f = frame_fraction(theta_col, theta_a, theta_b, invg)
        result.columns += 1
        result.segments += len(segments)
        result.ranges.append(ri)
        column_base = settings.vol_base + (k * settings.ny + j) * settings.words
        words = {}
        for segment in segments:
            check_footprint(settings, segment)
            data, mask = words.get(segment.word, (0, 0))
            for v in range(segment.v0, segment.v0 + segment.count):
                gb, bf = positions[8 * segment.word + v]
                value = voxel(pattern, frame_a, frame_b, gb, bf, ri, rf, f)
                data |= value << (8 * v)
                mask |= 1 << v
            words[segment.word] = (data, mask)
        for w in sorted(words):
            data, mask = words[w]
            address = unsigned(column_base + w, ADDRESS_BITS)
            result.words.append(Write(address, data, mask))
    return result


# case files

@dataclass
class Step:
    fan: int
    kind: str
    args: list


@dataclass
class Case:
    name: str
    regs: list
    fans: list
    pattern: Pattern
    steps: list = field(default_factory=list)
    reset_after: int = None
    regs_after: list = field(default_factory=list)


def read_pairs(path):
    pairs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                pairs.append((int(fields[0], 16), int(fields[1], 16)))
    return pairs


def read_case(directory):
    name = os.path.basename(os.path.normpath(directory))
    regs = read_pairs(os.path.join(directory, "regs.txt"))
    fans = read_pairs(os.path.join(directory, "fans.txt"))
    with open(os.path.join(directory, "pattern.txt")) as handle:
        pattern = Pattern(*[int(v, 16) for v in handle.read().split()])
    case = Case(name, regs, fans, pattern)
    steps_path = os.path.join(directory, "steps.txt")
    if os.path.exists(steps_path):
        with open(steps_path) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    case.steps.append(Step(int(fields[0], 16), fields[1], fields[2:]))
    reset_path = os.path.join(directory, "reset.txt")
    if os.path.exists(reset_path):
        with open(reset_path) as handle:
            case.reset_after = int(handle.read().split()[0], 16)
        case.regs_after = read_pairs(os.path.join(directory, "regs_after.txt"))
    return case


# block

class Block:
    def __init__(self, case):
        self.case = case
        self.store = {}
        self.staging = {r.name: r.reset for r in REGISTERS}
        self.writes = 0
        self.gaps = []
        self.sweep_settings = {}
        self.core_reset()

    def core_reset(self):
        self.committed = Settings()
        self.active = None
        self.previous_dir = None
        self.index = 0
        self.sweep = -1
        self.previous_frame = None
        self.sweep_has_gap = False
        self.sweep_written = set()
        self.writes = 0
        self.sweep_start_writes = 0
        self.sweeps_ended = 0
        self.front = 0
        self.direction = 0
        self.tilt = [[None] * 256, [None] * 256]
        self.tilt_read = 0
        self.fan_number = 0
        self.fan_errors = 0

    def ahb_reset(self):
        self.staging = {r.name: r.reset for r in REGISTERS}

    def ahb_write(self, offset, data):
        register = BY_OFFSET.get(offset)
        if register is None:
            return
        low, high = CLAMPS.get(register.name, (0, register.mask))
        self.staging[register.name] = min(max(data & register.mask, low), high)
        if register.name == "CTRL" and data & COMMIT_BIT:
            self.committed = Settings.from_staging(self.staging)
        if register.name == "TILT_CTRL":
            index = data & 255
            direction = (data >> 8) & 1
            if data & TILT_WRITE:
                self.tilt[direction][index] = self.staging["TILT_DATA"]
            else:
                self.tilt_read = self.tilt[direction][index]

    def register_value(self, offset):
        register = BY_OFFSET[offset]
        if register.name == "TILT_DATA":
            return self.tilt_read
        return self.staging[register.name]

    def fan(self, angle, direction):
        angle = wrap(angle, 16)
        if self.previous_dir is None or direction != self.previous_dir:
            self.sweep += 1
            self.index = 0
            self.sweep_has_gap = False
            self.sweep_written = set()
            self.sweep_start_writes = self.writes
            self.previous_frame = None
        else:
            self.index = min(self.index + 1, 255)
        self.previous_dir = direction
        entry = self.tilt[direction][self.index]
        assert entry is not None, f"tilt entry {direction}:{self.index} never written"
        theta = wrap(angle + wrap(entry, 16), 16)
        assert -ANGLE_LIMIT <= theta <= ANGLE_LIMIT, "frame angle beyond 80 degrees"
        frame = Frame(self.fan_number, theta, self.sweep)
        self.fan_number += 1
        if self.previous_frame is None:
            self.front = theta
            self.direction = direction
            if self.sweep > 0:
                self.sweeps_ended += 1
        else:
            self.gap(self.previous_frame, frame)
        self.previous_frame = frame

    def gap(self, frame_a, frame_b):
        if not self.sweep_has_gap:
            self.sweep_has_gap = True
            self.active = self.committed
            if self.committed.fresh:
                self.committed = replace(self.committed, fresh=False)
            self.active.check()
            self.sweep_settings[frame_a.sweep] = self.active
        if not self.active.enable:
            return

        # scan front: only angles beyond it, in the sweep's direction, are scanned
        theta_b = frame_b.angle
        if self.direction == 0 and theta_b > self.front:
            theta_lo, theta_hi = self.front, theta_b
        elif self.direction == 1 and theta_b < self.front:
            theta_lo, theta_hi = theta_b, self.front
        else:
            self.gaps.append(GapResult(frame_a.sweep, frame_a, frame_b, 0, 0, 0))
            return
        self.front = theta_b
        result = scan_gap(self.active, self.case.pattern, frame_a, frame_b, theta_lo, theta_hi)
        self.gaps.append(result)
        weight = 256 if self.active.fresh else self.active.blend_w
        for word in result.words:
            assert word.address not in self.sweep_written, \
                f"address {word.address:06x} written twice in one sweep"
            self.sweep_written.add(word.address)
            old = self.store.get(word.address, store_initial(word.address))
            out = old
            for b in range(8):
                if word.mask >> b & 1:
                    new_byte = word.data >> (8 * b) & 255
                    old_byte = old >> (8 * b) & 255
                    byte = average(new_byte, old_byte, weight)
                    out = out & ~(255 << (8 * b)) | byte << (8 * b)
            self.store[word.address] = out
            self.writes += 1

    def run_steps(self, position):
        for step in self.case.steps:
            if step.fan != position:
                continue
            if step.kind in ("w", "x"):
                self.ahb_write(int(step.args[0], 16), int(step.args[1], 16))
            elif step.kind == "c":
                # a run of n first words restarts the fan n - 1 times
                self.ahb_write(int(step.args[0], 16), int(step.args[1], 16))
                self.fan_errors += int(step.args[2], 16) - 1
            elif step.kind in ("g", "n"):
                self.fan_errors += 1
            elif step.kind == "l":
                if int(step.args[0], 16) != LAST_WORD:
                    self.fan_errors += 1
            elif step.kind == "h":
                self.ahb_reset()
            elif step.kind == "s":
                if step.args[0] == "all":
                    step.args[0] = f"{self.writes:x}"
                elif step.args[0] == "sweep":
                    step.args[0] = f"{self.sweep_start_writes + 1:x}"
                assert self.writes >= int(step.args[0], 16), \
                    f"step waits for {step.args[0]} writes, model has {self.writes:x}"
            elif step.kind in ("r", "p"):
                errors = min(self.fan_errors, 255)
                counts = {"writes": self.writes, "fans": self.fan_number,
                          "sweeps": self.sweeps_ended,
                          "fan_errors": errors << 8 | (8 if errors else 0)}
                if step.args[1] in counts:
                    step.args[1] = f"{counts[step.args[1]]:x}"
                offset = int(step.args[0], 16)
                if offset in BY_OFFSET:
                    expected = int(step.args[1], 16)
                    mask = int(step.args[2], 16)
                    value = self.register_value(offset)
                    assert (value ^ expected) & mask == 0, \
                        f"step reads {offset:03x} as {expected:08x}, model has {value:08x}"

    def run_fans(self):
        for position, (angle, direction) in enumerate(self.case.fans):
            self.run_steps(position)
            self.fan(angle, direction)
        self.run_steps(len(self.case.fans))

    def run(self):
        for offset, data in self.case.regs:
            self.ahb_write(offset, data)
        if self.case.reset_after is None:
            self.run_fans()
            return
        rehearsal = Block(replace(self.case, reset_after=None, regs_after=[]))
        rehearsal.run()
        self.core_reset()
        self.staging = dict(rehearsal.staging)
        for offset, data in self.case.regs_after:
            self.ahb_write(offset, data)
        self.run_fans()
        first = rehearsal.gaps_of_sweep(0)
        replay = {w.address: w.mask for g in self.gaps_of_sweep(0) for w in g.words}
        for gap in first:
            for word in gap.words:
                assert replay.get(word.address) == word.mask, \
                    "a write before the core reset is not covered by the replay"
        assert self.sweep_settings[0].fresh, "replay must start with a fresh sweep"
        assert self.case.reset_after < sum(len(g.words) for g in first), \
            "core reset must fall within the first sweep"

    def gaps_of_sweep(self, sweep):
        return [g for g in self.gaps if g.sweep == sweep]

    def expected(self):
        return sorted(self.store.items())


def write_expected(block, directory):
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for address, data in block.expected():
            handle.write(f"{address:06x} {data:016x}\n")
    with open(os.path.join(directory, "writes.txt"), "w") as handle:
        handle.write(f"{block.writes}\n")


# report

def report(block, out=sys.stdout):
    for sweep, settings in sorted(block.sweep_settings.items()):
        out.write(f"sweep {sweep}: {settings}\n")
        table = sector_table(settings)
        out.write(f"  sectors {table}\n")
        segments = column_segments(settings)
        splits = sum(1 for s in segments if s.split == "first")
        out.write(f"  segments per column {len(segments)}, split words {splits}\n")
        for segment in segments:
            out.write(f"    tile {segment.tile} word {segment.word} v0 {segment.v0}"
                      f" n {segment.count} b0 {segment.b0} {segment.split}\n")
    for gap in block.gaps:
        voxels = sum(bin(w.mask).count("1") for w in gap.words)
        out.write(f"gap sweep {gap.sweep} fans {gap.frame_a.number},{gap.frame_b.number}"
                  f" angles {gap.frame_a.angle},{gap.frame_b.angle}"
                  f" members {gap.members} columns {gap.columns}"
                  f" segments {gap.segments} words {len(gap.words)} voxels {voxels}\n")
        if gap.ranges:
            crossing = sum(1 for ri in gap.ranges if ri % 8 == 7)
            out.write(f"  ri {min(gap.ranges)} to {max(gap.ranges)},"
                      f" {crossing} columns with ri mod 8 = 7\n")
    out.write(f"writes {block.writes}\n")


def main(argv):
    for directory in argv[1:]:
        block = Block(read_case(directory))
        block.run()
        report(block)


if __name__ == "__main__":
    main(sys.argv)
