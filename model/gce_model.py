"""Bit-exact reference model of the Bignay-GCE arithmetic and stream formats."""

import os
import re
from operator import mul
from typing import NamedTuple

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "gce_pkg.sv")

# Sizes
CUBE = 16
BRICK = 8
RADIUS = 4
TAPS = 2 * RADIUS + 1
KERNEL_WORDS = 128
LEVELS = 4
ACC_BITS = 44
POT_MIN = -(1 << 31)
POT_MAX = (1 << 31) - 1
CHARGE_BEATS = CUBE * CUBE * 2
PREFILL_BEATS = BRICK * BRICK * 2
INPUT_BEATS = CHARGE_BEATS + PREFILL_BEATS
OUTPUT_BEATS = BRICK * BRICK * 2
KIND_CHARGE = 0
KIND_PREFILL = 1
SATURATED_MAX = (1 << 32) - 1


def read_mac_columns(path=PACKAGE_PATH):
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        return 8
    match = re.search(r"localparam\s+int\s+MAC_COLUMNS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no MAC_COLUMNS line in {path}")
    columns = int(match.group(1))
    if columns not in (7, 8):
        raise ValueError(f"MAC_COLUMNS = {columns} in {path}, only 7 or 8 are accepted")
    return columns


MAC_COLUMNS = read_mac_columns()


# Scalar arithmetic
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(POT_MIN, min(POT_MAX, value))


def round_shift(total, shift):
    if not -(1 << (ACC_BITS - 1)) <= total < (1 << (ACC_BITS - 1)):
        raise ValueError(f"sum {total} exceeds {ACC_BITS} bits")
    if shift == 0:
        return total
    if shift >= ACC_BITS:
        return 0
    floor = total >> shift
    remainder = total & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half:
        return floor + 1
    if remainder == half:
        return floor + (floor & 1)
    return floor


def potential(total, shift, prefill):
    return saturate(saturate(round_shift(total, shift)) + prefill)


def saturation_steps(total, shift, prefill):
    """Direction (1 high, -1 low, 0 none) in which the round and the add saturate."""
    rounded = round_shift(total, shift)
    clipped = saturate(rounded)
    added = clipped + prefill
    return (rounded > clipped) - (rounded < clipped), (added > POT_MAX) - (added < POT_MIN)


def level_shift(shift_register, level):
    return (shift_register >> (8 * level)) & 0x3F


# Kernel
def coefficient(kernel, level, a, b, c):
    return signed(kernel[25 * c + 5 * b + a] >> (16 * level), 16)


def kernel_cube(kernel, level):
    """Coefficients indexed [dz+4][dy+4][dx+4]."""
    offsets = range(-RADIUS, RADIUS + 1)
    return [[[coefficient(kernel, level, abs(dx), abs(dy), abs(dz)) for dx in offsets]
             for dy in offsets]
            for dz in offsets]


# Brick
def brick_sums(charge, kernel, level, columns=MAC_COLUMNS):
    """44-bit sums indexed [z][y][x]; charge is indexed [z'][y'][x']."""
    cube = kernel_cube(kernel, level)
    sums = []
    for z in range(BRICK):
        plane = []
        for y in range(BRICK):
            row = []
            for x in range(columns):
                total = 0
                for dz in range(TAPS):
                    charge_plane = charge[z + dz]
                    cube_plane = cube[dz]
                    for dy in range(TAPS):
                        total += sum(map(mul, cube_plane[dy], charge_plane[y + dy][x:x + TAPS]))
                row.append(total)
            plane.append(row)
        sums.append(plane)
    return sums


def brick_potentials(charge, prefill, kernel, level, shift_register, columns=MAC_COLUMNS):
    """Potentials indexed [z][y][x]; prefill is indexed [z][y][x]."""
    shift = level_shift(shift_register, level)
    sums = brick_sums(charge, kernel, level, columns)
    return [[[potential(sums[z][y][x], shift, prefill[z][y][x]) for x in range(columns)]
             for y in range(BRICK)]
            for z in range(BRICK)]


class Saturation(NamedTuple):
    """Positions (z, y, x) of one brick that saturated, each mapped to 1 (high) or -1 (low)."""
    in_round: dict
    in_add: dict

    @property
    def both(self):
        return self.in_round.keys() & self.in_add.keys()

    @property
    def round_only(self):
        return self.in_round.keys() - self.in_add.keys()

    @property
    def add_only(self):
        return self.in_add.keys() - self.in_round.keys()

    @property
    def count(self):
        return len(self.in_round.keys() | self.in_add.keys())


def brick_saturation(charge, prefill, kernel, level, shift_register, columns=MAC_COLUMNS):
    """Saturation of the potentials at x < columns; a 7-column engine's padding lane is left out."""
    shift = level_shift(shift_register, level)
    sums = brick_sums(charge, kernel, level, columns)
    in_round = {}
    in_add = {}
    for z in range(BRICK):
        for y in range(BRICK):
            for x in range(columns):
                round_step, add_step = saturation_steps(sums[z][y][x], shift, prefill[z][y][x])
                if round_step:
                    in_round[(z, y, x)] = round_step
                if add_step:
                    in_add[(z, y, x)] = add_step
    return Saturation(in_round, in_add)


def saturation_registers(counts, saturated=0, error=0):
    """SATURATED and ERROR[1] after bricks with the given saturation counts, from the given
    register values. ERROR[1] is sticky and SATURATED stops at 2^32 - 1."""
    for count in counts:
        saturated = min(saturated + count, SATURATED_MAX)
        error |= count > 0
    return saturated, int(error)



class Cycle(NamedTuple):
    """One clk cycle at the input port, up to the edge that ends it."""
    taken: bool = False      # the port takes a beat at that edge
    last: bool = False       # with s_axis_tlast set
    missing: bool = False    # the missing-brick source is asserted in the cycle
    reset: bool = False      # rst_n is low in the cycle


def input_stall_count(cycles, count=0, transit=False):
    """STALL_INPUT and the transit after the given cycles, from the given state. A brick is in
    transit from the edge that takes its first beat to the edge that takes the beat with tlast,
    and a cycle counts when the missing-brick source is asserted in it during a transit. A core
    reset clears both at the first edge; the count stops at 2^32 - 1."""
    for cycle in cycles:
        if cycle.reset:
            count, transit = 0, False
            continue
        if cycle.missing and transit:
            count = min(count + 1, SATURATED_MAX)
        if cycle.taken:
            transit = not cycle.last
    return count, transit


# Streams
def pack(values, bits):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * lane)
    return word


def input_beats(charge, prefill, level):
    """Beats as (tlast, tuser, tdata); padding lanes carry whatever the arrays hold."""
    beats = []
    for z in range(CUBE):
        for y in range(CUBE):
            for half in range(2):
                data = pack(charge[z][y][8 * half:8 * half + 8], 16)
                beats.append((0, (KIND_CHARGE << 2) | level, data))
    for z in range(BRICK):
        for y in range(BRICK):
            for half in range(2):
                data = pack(prefill[z][y][4 * half:4 * half + 4], 32)
                beats.append((0, (KIND_PREFILL << 2) | level, data))
    beats[-1] = (1,) + beats[-1][1:]
    return beats


def output_beats(potentials, columns=MAC_COLUMNS):
    """Beats as (tlast, tdata); lanes at x >= columns are zero."""
    beats = []
    for z in range(BRICK):
        for y in range(BRICK):
            row = potentials[z][y][:columns] + [0] * (BRICK - columns)
            for half in range(2):
                beats.append((0, pack(row[4 * half:4 * half + 4], 32)))
    beats[-1] = (1, beats[-1][1])
    return beats


# Hex lines
def input_line(beat):
    last, user, data = beat
    return f"{(last << 3) | user:x}{data:032x}"


def output_line(beat):
    last, data = beat
    return f"{last:x}{data:032x}"


def kernel_line(word):
    return f"{word:016x}"


def saturation_line(count):
    if not 0 <= count <= SATURATED_MAX:
        raise ValueError(f"saturation count {count} does not fit 32 bits")
    return f"{count:08x}"


def brick_lines(charge, prefill, kernel, level, shift_register, columns=MAC_COLUMNS):
    """in.hex and out.hex lines of one brick."""
    potentials = brick_potentials(charge, prefill, kernel, level, shift_register, columns)
    in_lines = [input_line(beat) for beat in input_beats(charge, prefill, level)]
    out_lines = [output_line(beat) for beat in output_beats(potentials, columns)]
    return in_lines, out_lines
