#!/usr/bin/env python3
"""Self-test of the reference model against a brute-force computation."""

import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, MODEL_DIR)

import gce_model as gce  # noqa: E402
import make_cases  # noqa: E402

CASES_DIR = os.path.join(MODEL_DIR, "..", "tests", "cases")
CASE_NAMES = ["workload", "levels_a", "levels_b", "small", "idle",
              "saturate_round", "saturate_add", "saturate_both", "saturate_none"]
SATURATION_CASES = ["saturate_round", "saturate_add", "saturate_both", "saturate_none"]
LOW = -(1 << 31)
HIGH = (1 << 31) - 1


# Brute force, from the hex lines only
def to_signed(text):
    value = int(text, 16)
    bits = 4 * len(text)
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def lane(line, index, digits):
    """Lane index of the tdata digits of a stream line (lane 0 rightmost)."""
    end = len(line) - index * digits
    return line[end - digits:end]


def decode_brick(in_lines):
    charges = {}
    prefill = {}
    level = int(in_lines[0][0], 16) & 3
    beat = 0
    for z in range(16):
        for y in range(16):
            for half in range(2):
                for i in range(8):
                    charges[(8 * half + i, y, z)] = to_signed(lane(in_lines[beat], i, 4))
                beat += 1
    for z in range(8):
        for y in range(8):
            for half in range(2):
                for i in range(4):
                    prefill[(4 * half + i, y, z)] = to_signed(lane(in_lines[beat], i, 8))
                beat += 1
    return level, charges, prefill


def check_input_format(test, in_lines):
    test.assertEqual(len(in_lines), 640)
    level = int(in_lines[0][0], 16) & 3
    for beat, line in enumerate(in_lines):
        test.assertEqual(len(line), 33, line)
        int(line, 16)
        nibble = int(line[0], 16)
        test.assertEqual(nibble >> 3, 1 if beat == 639 else 0, f"tlast at beat {beat}")
        test.assertEqual((nibble >> 2) & 1, 1 if beat >= 512 else 0, f"kind at beat {beat}")
        test.assertEqual(nibble & 3, level, f"level at beat {beat}")


def brute_force(in_lines, kernel_lines, shift_register, columns):
    """Expected out.hex lines of one brick, and the number of its potentials that saturate."""
    level, charges, prefill = decode_brick(in_lines)
    shift = (shift_register >> (8 * level)) & 63
    digits = 4 * (3 - level)
    potentials = {}
    saturated = 0
    for z in range(8):
        for y in range(8):
            for x in range(columns):
                total = 0
                for dz in range(-4, 5):
                    for dy in range(-4, 5):
                        for dx in range(-4, 5):
                            word = kernel_lines[25 * abs(dz) + 5 * abs(dy) + abs(dx)]
                            coefficient = to_signed(word[digits:digits + 4])
                            total += coefficient * charges[(x + dx + 4, y + dy + 4, z + dz + 4)]
                exact = 0 if shift >= 44 else round(Fraction(total, 1 << shift))
                rounded = max(LOW, min(HIGH, exact))
                added = rounded + prefill[(x, y, z)]
                potentials[(x, y, z)] = max(LOW, min(HIGH, added))
                saturated += exact != rounded or not LOW <= added <= HIGH
    lines = []
    for z in range(8):
        for y in range(8):
            for half in range(2):
                text = ""
                for i in reversed(range(4)):
                    x = 4 * half + i
                    value = potentials[(x, y, z)] if x < columns else 0
                    text += f"{value & 0xFFFFFFFF:08x}"
                last = 1 if (z, y, half) == (7, 7, 1) else 0
                lines.append(f"{last}{text}")
    return lines, saturated


def read_lines(path):
    with open(path) as handle:
        return handle.read().split()


def random_brick(rng, bits):
    charge = [[[rng.getrandbits(bits) - (1 << (bits - 1)) for _ in range(16)] for _ in range(16)]
              for _ in range(16)]
    prefill = [[[rng.getrandbits(32) - (1 << 31) for _ in range(8)] for _ in range(8)]
               for _ in range(8)]
    return charge, prefill


def constant_cube(value):
    return [[[value] * 16 for _ in range(16)] for _ in range(16)]


def zero_prefill():
    return [[[0] * 8 for _ in range(8)] for _ in range(8)]


class ScalarTest(unittest.TestCase):

    def test_rounding(self):
        cases = [
            # ties, positive and negative
            (3, 1, 2), (5, 1, 2), (1, 1, 0), (7, 1, 4),
            (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
            (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
            (3 << 29, 30, 2), (5 << 29, 30, 2), (-(3 << 29), 30, -2), (-(5 << 29), 30, -2),
            # off ties
            (7, 2, 2), (5, 2, 1), (-7, 2, -2), (-5, 2, -1), (-9, 3, -1), (-13, 3, -2),
            # shift 0
            (12345, 0, 12345), (-12345, 0, -12345), ((1 << 43) - 1, 0, (1 << 43) - 1),
            # shift 43 and beyond
            (729 << 30, 43, 0), (-(729 << 30), 43, 0), (1 << 42, 43, 0), (-(1 << 42), 43, 0),
            ((1 << 43) - 1, 43, 1), (-(1 << 43), 43, -1),
            ((1 << 43) - 1, 44, 0), (-(1 << 43), 44, 0), (729 << 30, 44, 0),
            ((1 << 43) - 1, 63, 0), (-(1 << 43), 63, 0), (-1, 63, 0),
        ]
        for total, shift, expected in cases:
            with self.subTest(total=total, shift=shift):
                self.assertEqual(gce.round_shift(total, shift), expected)

    def test_saturation(self):
        cases = [
            # shift stage
            (1 << 31, 0, 0, HIGH), (HIGH, 0, 0, HIGH), (-(1 << 31) - 1, 0, 0, LOW), (LOW, 0, 0, LOW),
            (1 << 33, 1, 0, HIGH), (-(1 << 33), 1, 0, LOW), ((1 << 32) - 1, 1, 0, HIGH),
            (-(1 << 32) - 1, 1, 0, LOW),
            # shift stage before the add
            (1 << 33, 0, -5, HIGH - 5), (-(1 << 33), 0, 5, LOW + 5),
            # prefill add
            (HIGH, 0, 1, HIGH), (HIGH, 0, 0, HIGH), (HIGH - 1, 0, 1, HIGH), (HIGH, 0, LOW, -1),
            (LOW, 0, -1, LOW), (LOW, 0, 0, LOW), (LOW + 1, 0, -1, LOW), (LOW, 0, HIGH, -1),
            (0, 44, HIGH, HIGH), (0, 63, LOW, LOW), (729 << 30, 43, HIGH, HIGH),
        ]
        for total, shift, prefill, expected in cases:
            with self.subTest(total=total, shift=shift, prefill=prefill):
                self.assertEqual(gce.potential(total, shift, prefill), expected)

    def test_saturation_steps(self):
        cases = [
            # both steps, then the add alone, at each limit
            (1 << 31, 0, 5, (1, 1)), (HIGH - 1, 0, 5, (0, 1)),
            (LOW - 1, 0, -5, (-1, -1)), (LOW + 1, 0, -5, (0, -1)),
            # the round alone
            (1 << 31, 0, -5, (1, 0)), (1 << 31, 0, 0, (1, 0)), (LOW - 1, 0, 5, (-1, 0)),
            (LOW - 1, 0, 0, (-1, 0)), (1 << 40, 0, LOW, (1, 0)), (-(1 << 40), 0, HIGH, (-1, 0)),
            # on a limit, no saturation
            (HIGH, 0, 0, (0, 0)), (LOW, 0, 0, (0, 0)), (HIGH - 5, 0, 5, (0, 0)),
            (LOW + 5, 0, -5, (0, 0)), (HIGH, 0, LOW, (0, 0)), (LOW, 0, HIGH, (0, 0)),
            # one past a limit in the add
            (HIGH, 0, 1, (0, 1)), (LOW, 0, -1, (0, -1)), (0, 44, HIGH, (0, 0)), (0, 63, LOW, (0, 0)),
            (1 << 32, 0, 1 << 30, (1, 1)), (-(1 << 32), 0, -(1 << 30), (-1, -1)),
            # ties at the limits: 2^31 - 1/2 rounds to 2^31, -2^31 - 1/2 to -2^31
            (2 * HIGH + 1, 1, 0, (1, 0)), (2 * HIGH - 1, 1, 0, (0, 0)), (2 * LOW - 1, 1, 0, (0, 0)),
            (2 * LOW - 3, 1, 0, (-1, 0)), ((HIGH << 4) + 7, 4, 1, (0, 1)), ((HIGH << 4) + 8, 4, 0, (1, 0)),
            # accumulator extremes: 2^31 - 2^-12 still rounds past the limit
            ((1 << 43) - 1, 12, 0, (1, 0)), ((1 << 43) - 1, 13, 0, (0, 0)), (-(1 << 43), 12, 0, (0, 0)),
            (-(1 << 43), 12, -1, (0, -1)), (-(1 << 43), 11, -1, (-1, -1)),
        ]
        for total, shift, prefill, expected in cases:
            with self.subTest(total=total, shift=shift, prefill=prefill):
                self.assertEqual(gce.saturation_steps(total, shift, prefill), expected)

    def test_saturation_registers(self):
        most = (1 << 32) - 1
        self.assertEqual(gce.SATURATED_MAX, most)
        self.assertEqual(gce.saturation_registers([]), (0, 0))
        self.assertEqual(gce.saturation_registers([0, 0, 0]), (0, 0))
        self.assertEqual(gce.saturation_registers([5, 0, 3]), (8, 1))
        self.assertEqual(gce.saturation_registers([0], 7, 1), (7, 1))
        self.assertEqual(gce.saturation_registers([2], most - 3), (most - 1, 1))
        self.assertEqual(gce.saturation_registers([3], most - 3), (most, 1))
        self.assertEqual(gce.saturation_registers([4, 512], most - 3), (most, 1))
        self.assertEqual(gce.saturation_registers([1], most), (most, 1))
        self.assertEqual(gce.saturation_registers([512] * (1 << 23)), (most, 1))
        self.assertEqual(gce.saturation_line(most), "ffffffff")
        self.assertEqual(gce.saturation_line(320), "00000140")
        with self.assertRaises(ValueError):
            gce.saturation_line(most + 1)

    def test_input_stall_count(self):
        def trace(edges, missing, taken=(), last=(), reset=()):
            return [gce.Cycle(edge in taken, edge in last, missing(edge), edge in reset)
                    for edge in range(1, edges + 1)]

        # the worked example: beat 0 at edge 1,000, beat 639 at edge 2,400, waiting all along
        beats = set(range(1000, 1200)) | set(range(1961, 2401))
        self.assertEqual(len(beats), 640)
        cycles = trace(3000, lambda edge: True, beats, {2400})
        self.assertEqual(gce.input_stall_count(cycles[:999]), (0, False))
        self.assertEqual(gce.input_stall_count(cycles[:1000]), (0, True))
        self.assertEqual(gce.input_stall_count(cycles[:1001]), (1, True))
        self.assertEqual(gce.input_stall_count(cycles[:2399]), (1399, True))
        self.assertEqual(gce.input_stall_count(cycles[:2400]), (1400, False))
        self.assertEqual(gce.input_stall_count(cycles), (1400, False))

        # a second brick while the first computes counts only once the source asserts
        second = trace(600, lambda edge: edge > 500, set(range(100, 340)) | set(range(341, 541)), {540})
        self.assertEqual(gce.input_stall_count(second, 1400), (1440, False))

        # tlast early ends the transit and the next beat starts one; a beat alone with tlast starts none
        early = trace(10, lambda edge: True, {2, 3, 4, 5, 7}, {3, 7})
        self.assertEqual(gce.input_stall_count(early), (4, False))

        # a core reset clears the count and the transit at its first edge
        cut = trace(20, lambda edge: True, {2, 3, 4, 15}, (), {6, 7, 8})
        self.assertEqual(gce.input_stall_count(cut[:5]), (3, True))
        self.assertEqual(gce.input_stall_count(cut[:6]), (0, False))
        self.assertEqual(gce.input_stall_count(cut), (5, True))

        most = gce.SATURATED_MAX
        self.assertEqual(gce.input_stall_count(trace(3, lambda edge: True), most - 1, True), (most, True))

    def test_accumulator_range(self):
        with self.assertRaises(ValueError):
            gce.round_shift(1 << 43, 5)

    def test_mac_columns(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "gce_pkg.sv")
            self.assertEqual(gce.read_mac_columns(path), 8)
            with open(path, "w") as handle:
                handle.write("  localparam int MAC_COLUMNS      = 7;   // 7 or 8\n")
            self.assertEqual(gce.read_mac_columns(path), 7)
            with open(path, "w") as handle:
                handle.write("localparam int MAC_COLUMNS = 9;\n")
            with self.assertRaises(ValueError):
                gce.read_mac_columns(path)
        self.assertEqual(gce.MAC_COLUMNS, gce.read_mac_columns())


class BrickTest(unittest.TestCase):

    def test_orientation(self):
        """One charge at x' = 5, y' = 6, z' = 7 picks K(|x' - 4 - x|, |y' - 4 - y|, |z' - 4 - z|)."""
        kernel = [(word + 1) << 32 for word in range(128)]
        charge = constant_cube(0)
        charge[7][6][5] = 1
        sums = gce.brick_sums(charge, kernel, 2, 8)
        for z in range(8):
            for y in range(8):
                for x in range(8):
                    a, b, c = abs(1 - x), abs(2 - y), abs(3 - z)
                    expected = 25 * c + 5 * b + a + 1 if max(a, b, c) <= 4 else 0
                    self.assertEqual(sums[z][y][x], expected, (x, y, z))

    def test_extreme_sums(self):
        kernel = [0x8000_8000_8000_8000] * 128
        sums = gce.brick_sums(constant_cube(-32768), kernel, 1, 8)
        self.assertEqual({value for plane in sums for row in plane for value in row}, {729 << 30})
        sums = gce.brick_sums(constant_cube(32767), kernel, 3, 8)
        self.assertEqual({value for plane in sums for row in plane for value in row},
                         {-729 * 32768 * 32767})

    def test_tie_brick(self):
        """Centre tap only, shift 1: each potential is the charge halved, ties to even."""
        halves = {1: 0, 3: 2, 5: 2, 7: 4, -1: 0, -3: -2, -5: -2, -7: -4, 4: 2, -4: -2}
        values = list(halves)
        kernel = [0] * 128
        kernel[0] = 1
        charge = constant_cube(0)
        for z in range(8):
            for y in range(8):
                for x in range(8):
                    charge[z + 4][y + 4][x + 4] = values[(x + 3 * y + 5 * z) % len(values)]
        potentials = gce.brick_potentials(charge, zero_prefill(), kernel, 0, 1, 8)
        for z in range(8):
            for y in range(8):
                for x in range(8):
                    self.assertEqual(potentials[z][y][x], halves[charge[z + 4][y + 4][x + 4]])

    def test_counted_once(self):
        """Taps K(0, 0, 0) and K(1, 0, 0) only, shift 0. Charges of -32768 (rows y < 4) and
        32767 (y >= 4) give sums of 3 * 2^30 and about -3 * 2^30, which saturate in the round, and
        half that size in odd planes, which does not. A prefill of 2^30 towards the sum's limit at
        x < 2 saturates the add, and one away from it at x = 2, 3 does not."""
        kernel = [0] * 128
        kernel[0] = 0x8000
        kernel[1] = 0x8000
        charge = constant_cube(0)
        prefill = zero_prefill()
        for z in range(8):
            for y in range(8):
                sign = 1 if y < 4 else -1
                size = 32768 if sign > 0 else 32767
                for x in range(16):
                    charge[z + 4][y + 4][x] = -sign * (size if z % 2 == 0 else size // 2)
                prefill[z][y] = [sign << 30] * 2 + [-sign << 30] * 2 + [0] * 4
        for columns in (8, 7):
            with self.subTest(columns=columns):
                saturation = gce.brick_saturation(charge, prefill, kernel, 0, 0, columns)
                self.assertEqual(len(saturation.both), 64)
                self.assertEqual(len(saturation.add_only), 64)
                self.assertEqual(len(saturation.round_only), 32 * (columns - 2))
                self.assertEqual(len(saturation.in_round), 32 * columns)
                self.assertEqual(len(saturation.in_add), 128)
                self.assertEqual(saturation.count, 64 + 64 + 32 * (columns - 2))
                for (z, y, x), step in list(saturation.in_round.items()) + list(saturation.in_add.items()):
                    self.assertEqual(step, 1 if y < 4 else -1, (x, y, z))
                    self.assertLess(x, columns)

    def test_random_bricks(self):
        rng = random.Random(7)
        for columns in (8, 7):
            # the small shifts with 4-bit charges give many exact ties
            for bits, register in ((16, rng.getrandbits(32) & 0x3F3F3F3F),
                                   (12, rng.getrandbits(32) & 0x3F3F3F3F), (4, 0x04030201)):
                kernel = [rng.getrandbits(64) for _ in range(128)]
                kernel_lines = [gce.kernel_line(word) for word in kernel]
                level = rng.randrange(4)
                charge, prefill = random_brick(rng, bits)
                in_lines, out_lines = gce.brick_lines(charge, prefill, kernel, level, register, columns)
                saturation = gce.brick_saturation(charge, prefill, kernel, level, register, columns)
                with self.subTest(columns=columns, bits=bits, register=hex(register), level=level):
                    check_input_format(self, in_lines)
                    expected, saturated = brute_force(in_lines, kernel_lines, register, columns)
                    self.assertEqual(out_lines, expected)
                    self.assertEqual(saturation.count, saturated)

    def test_seven_columns(self):
        rng = random.Random(11)
        kernel = [rng.getrandbits(64) for _ in range(128)]
        charge, prefill = random_brick(rng, 16)
        register = 0x1A16120E
        _, reference = gce.brick_lines(charge, prefill, kernel, 2, register, 7)
        _, reference8 = gce.brick_lines(charge, prefill, kernel, 2, register, 8)
        for line in reference[1::2]:
            self.assertEqual(line[1:9], "00000000")

        # padding lanes are ignored with 7 columns and used with 8
        for z in range(16):
            for y in range(16):
                charge[z][y][15] ^= 0x5555
        for z in range(8):
            for y in range(8):
                prefill[z][y][7] ^= 0x1234567
        _, changed = gce.brick_lines(charge, prefill, kernel, 2, register, 7)
        _, changed8 = gce.brick_lines(charge, prefill, kernel, 2, register, 8)
        self.assertEqual(changed, reference)
        self.assertNotEqual(changed8, reference8)


class CaseTest(unittest.TestCase):

    def test_committed_cases(self):
        for name in CASE_NAMES:
            folder = os.path.join(CASES_DIR, name)
            info = read_lines(os.path.join(folder, "info.hex"))
            kernel_lines = read_lines(os.path.join(folder, "kernel.hex"))
            in_lines = read_lines(os.path.join(folder, "in.hex"))
            out_lines = read_lines(os.path.join(folder, "out.hex"))
            saturation_lines = read_lines(os.path.join(folder, "saturation.hex"))
            bricks = int(info[0], 16)
            register = int(info[1], 16)
            self.assertEqual(len(info), 2)
            self.assertEqual(len(kernel_lines), 128)
            self.assertTrue(all(len(line) == 16 for line in kernel_lines))
            self.assertEqual(len(in_lines), 640 * bricks)
            self.assertEqual(len(out_lines), 128 * bricks)
            self.assertEqual(len(saturation_lines), bricks)
            self.assertTrue(all(len(line) == 8 for line in saturation_lines))
            for brick in range(bricks):
                with self.subTest(case=name, brick=brick):
                    brick_in = in_lines[640 * brick:640 * (brick + 1)]
                    check_input_format(self, brick_in)
                    expected, saturated = brute_force(brick_in, kernel_lines, register, gce.MAC_COLUMNS)
                    self.assertEqual(out_lines[128 * brick:128 * (brick + 1)], expected)
                    self.assertEqual(int(saturation_lines[brick], 16), saturated)

    def test_case_coverage(self):
        builds = {name: build for name, _, build in make_cases.CASES}
        wanted = {"levels_a": ["shift_high", "shift_low", "add_high", "add_low", "limit"],
                  "levels_b": ["shift_high", "shift_low", "tie_positive", "tie_negative",
                               "tie_up", "tie_down", "add_high", "add_low", "limit"]}
        for name, keys in wanted.items():
            shifts, kernel, bricks = builds[name]()
            self.assertEqual(sorted({shifts[level] for level, _, _ in bricks}), sorted(shifts))
            totals = dict.fromkeys(keys, 0)
            for brick in bricks:
                counts = make_cases.coverage(shifts, kernel, brick, gce.MAC_COLUMNS)
                for key in keys:
                    totals[key] += counts[key]
                if name == "levels_b":
                    with self.subTest(case=name, level=brick[0]):
                        self.assertGreater(counts["tie_positive"], 10)
                        self.assertGreater(counts["tie_negative"], 10)
            for key in keys:
                with self.subTest(case=name, count=key):
                    self.assertGreater(totals[key], 10)

    def test_saturation_cases(self):
        """The generator checks its cases at MAC_COLUMNS; here they are checked at 7 and 8
        columns, and each rule set is seen to reject the other cases' bricks."""
        builds = {name: build for name, _, build in make_cases.CASES}
        cases = {name: builds[name]() for name in SATURATION_CASES}
        for name, (shifts, kernel, bricks) in cases.items():
            for columns in (8, 7):
                with self.subTest(case=name, columns=columns):
                    make_cases.check_saturation(name, shifts, kernel, bricks, columns)
        for name in SATURATION_CASES:
            for other in SATURATION_CASES:
                if other == name:
                    continue
                with self.subTest(rules=name, bricks=other):
                    with self.assertRaises(make_cases.CaseError):
                        make_cases.check_saturation(name, *cases[other], gce.MAC_COLUMNS)

        # one potential more that saturates in the add, in a brick of each case without it
        for name, step in (("saturate_round", 1), ("saturate_none", -1)):
            shifts, kernel, bricks = cases[name]
            level, charge, prefill = bricks[1]
            register = make_cases.shift_register(shifts)
            potentials = gce.brick_potentials(charge, prefill, kernel, level, register, gce.MAC_COLUMNS)
            limit = HIGH if step > 0 else LOW
            z, y, x = next((z, y, x) for z in range(8) for y in range(8) for x in range(gce.MAC_COLUMNS)
                           if potentials[z][y][x] == limit)
            changed = [[row[:] for row in plane] for plane in prefill]
            changed[z][y][x] += step
            saturation = gce.brick_saturation(charge, changed, kernel, level, register, gce.MAC_COLUMNS)
            self.assertEqual(len(saturation.in_add), 1)
            bad = list(bricks)
            bad[1] = (level, charge, changed)
            with self.subTest(case=name, changed=(x, y, z)):
                with self.assertRaises(make_cases.CaseError):
                    make_cases.check_saturation(name, shifts, kernel, bad, gce.MAC_COLUMNS)

        # bricks out of level order, one level missing, and a shift shared by two levels
        shifts, kernel, bricks = cases["saturate_none"]
        self.assertEqual(make_cases.layout_misses(shifts, bricks), [])
        self.assertEqual(len(make_cases.layout_misses(shifts, bricks[::-1])), 1)
        self.assertEqual(len(make_cases.layout_misses(shifts, bricks[:3])), 1)
        self.assertEqual(len(make_cases.layout_misses([4, 5, 6, 4], bricks)), 1)
        with self.assertRaises(make_cases.CaseError):
            make_cases.check_saturation("saturate_none", shifts, kernel, bricks[::-1], gce.MAC_COLUMNS)

    def test_saturation_rules(self):
        """Each rule is seen to reject a summary that breaks it by one potential."""
        good = {"level": 0, "round_only": 4, "add_only": 4, "both": 4, "count": 12,
                "round_high": 4, "round_low": 4, "add_high": 4, "add_low": 4, "both_high": 2,
                "both_low": 2, "round_near_high": 1, "round_near_low": 1, "add_on_high": 1,
                "add_on_low": 1}
        round_only = dict(good, add_only=0, both=0, count=8, add_high=0, add_low=0, both_high=0,
                          both_low=0, round_only=8)
        add_only = dict(good, round_only=0, both=0, count=8, round_high=0, round_low=0,
                        both_high=0, both_low=0, add_only=8)
        none = dict(good, round_only=0, add_only=0, both=0, count=0, round_high=0, round_low=0,
                    add_high=0, add_low=0, both_high=0, both_low=0)
        passing = {"saturate_round": round_only, "saturate_add": add_only, "saturate_both": good,
                   "saturate_none": none}
        breaking = {
            "saturate_round": [{"round_high": 0}, {"round_low": 0}, {"add_high": 1},
                               {"add_low": 1}, {"add_on_high": 0}, {"add_on_low": 0}],
            "saturate_add": [{"add_high": 0}, {"add_low": 0}, {"round_high": 1}, {"round_low": 1},
                             {"round_near_high": 0}, {"round_near_low": 0}],
            "saturate_both": [{"both_high": 0}, {"both_low": 0}, {"round_only": 0},
                              {"add_only": 0}],
            "saturate_none": [{"count": 1}, {"round_near_high": 0}, {"round_near_low": 0},
                              {"add_on_high": 0}, {"add_on_low": 0}],
        }
        for name, counts in passing.items():
            self.assertEqual(make_cases.broken_rules(name, counts), [], name)
            for change in breaking[name]:
                with self.subTest(case=name, change=change):
                    self.assertNotEqual(make_cases.broken_rules(name, dict(counts, **change)), [])
        # rounded values near the limits are asked of level 0 only
        far = dict(add_only, level=2, round_near_high=0)
        self.assertEqual(make_cases.broken_rules("saturate_add", far), [])

    def test_generator_reproduces(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(MODEL_DIR, "make_cases.py"), "--quiet",
                            "--out", folder], check=True)
            self.assertTrue(filecmp.cmp(os.path.join(folder, "README.rst"),
                                        os.path.join(CASES_DIR, "README.rst"), shallow=False))
            for name in CASE_NAMES:
                for file in ("info.hex", "kernel.hex", "in.hex", "out.hex", "saturation.hex"):
                    with self.subTest(case=name, file=file):
                        self.assertTrue(filecmp.cmp(os.path.join(folder, name, file),
                                                    os.path.join(CASES_DIR, name, file),
                                                    shallow=False))


if __name__ == "__main__":
    unittest.main(verbosity=2)
