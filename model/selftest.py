import math
import sys

from model.vsc_model import (
    ATAN, Pattern, Settings, average, column_segments, cordic_rotate, cordic_vector,
    frame_fraction, inverse_gap, lerp, sector_table, store_initial,
)

GAIN = math.prod(math.sqrt(1 + 4.0 ** -n) for n in range(16))
UNITS = 65536 / (2 * math.pi)

failures = []
checks = []


def check(condition, message):
    checks.append(message)
    if not condition:
        failures.append(message)


# arctangent table

for n, value in enumerate(ATAN):
    check(value == round(math.atan(2.0 ** -n) * UNITS), f"ATAN[{n}]")

# vectoring against atan2 and hypot

for zv in (1, 64, 6400, 16000, 40000, 98175):
    for yv in (-32704, -11776, -500, 0, 700, 11776, 32704):
        theta, rho = cordic_vector(zv, yv)
        angle = math.atan2(yv, zv) * UNITS
        length = GAIN * math.hypot(zv, yv)
        check(abs(theta - angle) <= 4 + 64 * UNITS / max(length, 1),
              f"vector angle {zv},{yv}: {theta} against {angle:.1f}")
        check(abs(rho - length) <= 20, f"vector length {zv},{yv}: {rho} against {length:.1f}")

# rotation against cos and sin

for theta in range(-14563, 14564, 1021):
    c, s = cordic_rotate(theta)
    angle = theta / UNITS
    check(abs(c - 32768 * math.cos(angle)) <= 8, f"rotate cos {theta}")
    check(abs(s - 32768 * math.sin(angle)) <= 8, f"rotate sin {theta}")

# blends

for a in (0, 1, 127, 255):
    for b in (0, 200, 255):
        check(lerp(a, b, 0) == a, f"lerp start {a},{b}")
        check(lerp(a, b, 255) in (b, b + (1 if a > b else -1 if a < b else 0)),
              f"lerp end {a},{b}")
        check(average(a, b, 256) == a, f"average full weight {a},{b}")
        check(average(a, b, 0) == b, f"average zero weight {a},{b}")
check(lerp(0, 255, 128) == 128, "lerp half")
check(lerp(10, 20, 128) == 15, "lerp middle")

# frame fraction

invg = inverse_gap(400)
check(frame_fraction(100, 100, 500, invg) == 0, "fraction at fan A")
check(frame_fraction(498, 100, 500, invg) == 254, "fraction near fan B")
check(frame_fraction(300, 100, 500, invg) == 127, "fraction halfway, floor of INVG")
check(frame_fraction(300, 500, 100, invg) == 127, "fraction halfway, falling")
check(frame_fraction(50, 100, 500, invg) == 0, "fraction clamped low")
check(frame_fraction(600, 100, 500, invg) == 255, "fraction clamped high")

# sectors and split words of the reset geometry

table = sector_table(Settings())
check(table == [(0, 93), (94, 187), (188, 280), (281, 367)], f"sector table {table}")
segments = column_segments(Settings())
splits = [s.word for s in segments if s.split == "first"]
check(len(segments) == 49 and splits == [11, 23, 35], f"segments {len(segments)} {splits}")

# case formulas

check(store_initial(0) & 255 == 5 and (store_initial(0) >> 8) & 255 == 36, "store bytes")
check(store_initial(256) & 255 == (7 * 256 + 13 + 5) & 255, "store row term")
pattern = Pattern(1, 2, 3, 4)
check(pattern.sample(1, 2, 32) == (1 + 4 + 96 + 4 * 4) & 255, "pattern sample")
check(pattern.beam_word(0, 0, 1) & 255 == pattern.sample(0, 0, 8), "pattern word")

if failures:
    for message in failures:
        print("FAIL", message)
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    sys.exit(1)
print(f"{len(checks)} passed, 0 failed")
