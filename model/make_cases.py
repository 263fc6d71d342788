#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/NAME/."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gce_model as gce  # noqa: E402

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")


def shift_register(shifts):
    return sum(shift << (8 * level) for level, shift in enumerate(shifts))


def signed_random(rng, bits):
    return rng.getrandbits(bits) - (1 << (bits - 1))


def uniform(rng, low, high):
    """Integer in [low, high]."""
    return low + rng.randrange(high - low + 1)


def set_lane(kernel, level, word, value):
    mask = 0xFFFF << (16 * level)
    kernel[word] = (kernel[word] & ~mask) | ((value & 0xFFFF) << (16 * level))


def random_kernel(rng):
    return [rng.getrandbits(64) for _ in range(gce.KERNEL_WORDS)]


def fill_lane(kernel, level, generate):
    for word in range(gce.KERNEL_WORDS):
        set_lane(kernel, level, word, generate())


def cube(generate):
    """16-cube indexed [z'][y'][x']; generate(x, y, z) gives one charge."""
    return [[[generate(x, y, z) for x in range(gce.CUBE)] for y in range(gce.CUBE)]
            for z in range(gce.CUBE)]


def random_charges(rng, bits=16):
    return cube(lambda x, y, z: signed_random(rng, bits))


def random_prefill(rng, bits=32):
    return [[[signed_random(rng, bits) for x in range(gce.BRICK)] for y in range(gce.BRICK)]
            for z in range(gce.BRICK)]


def edge_prefill(rng, charge, kernel, level, shifts):
    """Prefill chosen from the shifted sums so that the add lands on and around both limits."""
    shift = shifts[level]
    sums = gce.brick_sums(charge, kernel, level, gce.BRICK)
    prefill = []
    for z in range(gce.BRICK):
        plane = []
        for y in range(gce.BRICK):
            row = []
            for x in range(gce.BRICK):
                rounded = gce.saturate(gce.round_shift(sums[z][y][x], shift))
                if rounded > 0 or (rounded == 0 and rng.getrandbits(1)):
                    limit = gce.POT_MAX
                else:
                    limit = gce.POT_MIN
                choice = rng.randrange(4)
                if choice == 0:
                    value = signed_random(rng, 32)
                elif choice == 1:
                    value = limit - rounded + uniform(rng, -3, 3)
                elif choice == 2:
                    spread = 2 * abs(rounded) + 4
                    value = limit - rounded + uniform(rng, -spread, spread)
                else:
                    value = gce.POT_MIN + gce.POT_MAX - limit + uniform(rng, -3, 3)
                row.append(gce.saturate(value))
            plane.append(row)
        prefill.append(plane)
    return prefill


# Case builders, each returns (shifts, kernel, bricks as (level, charge, prefill))
def random_case(seed, levels, shifts):
    rng = random.Random(seed)
    kernel = random_kernel(rng)
    bricks = [(level, random_charges(rng), random_prefill(rng)) for level in levels]
    return shifts, kernel, bricks


def levels_a_case(seed):
    rng = random.Random(seed)
    shifts = [0, 43, 44, 63]
    kernel = random_kernel(rng)
    bricks = []

    # level 0, shift 0: sums around 2^31 so both limits saturate
    charge = cube(lambda x, y, z: uniform(rng, -7000, 7000))
    bricks.append((0, charge, edge_prefill(rng, charge, kernel, 0, shifts)))

    # level 1, shift 43: largest positive sum (729 * 2^30) at z = 0
    fill_lane(kernel, 1, lambda: -32768)
    charge = cube(lambda x, y, z: -32768 if z <= 8 else signed_random(rng, 16))
    bricks.append((1, charge, edge_prefill(rng, charge, kernel, 1, shifts)))

    # level 2, shift 44: most negative sum (-729 * 32768 * 32767) at z = 7
    fill_lane(kernel, 2, lambda: -32768)
    charge = cube(lambda x, y, z: 32767 if z >= 7 else signed_random(rng, 16))
    bricks.append((2, charge, edge_prefill(rng, charge, kernel, 2, shifts)))

    # level 3, shift 63: random full range
    charge = random_charges(rng)
    bricks.append((3, charge, edge_prefill(rng, charge, kernel, 3, shifts)))
    return shifts, kernel, bricks


def tie_brick(rng, kernel, level, shifts, coherent):
    """Coefficients and charges are multiples of 2^a and 2^b with a + b = shift - 2, so about a
    quarter of the sums fall exactly halfway. The sum a + b is 0 at shift 1 (half the sums tie)
    and stops at 28 to keep both below 2^15 (an eighth tie at shift 31). A coherent brick has positive coefficients and
    charges whose sign follows z' and whose size falls along y', so the sums sweep from one
    limit to the other."""
    shift = shifts[level]
    scale = min(max(shift - 2, 0), 28)
    kernel_scale = min(scale // 2, 14)
    charge_scale = scale - kernel_scale
    kernel_max = (1 << (15 - kernel_scale)) - 1
    charge_max = (1 << (15 - charge_scale)) - 1

    if coherent:
        fill_lane(kernel, level, lambda: uniform(rng, kernel_max // 2, kernel_max) << kernel_scale)
    else:
        fill_lane(kernel, level, lambda: uniform(rng, -kernel_max, kernel_max) << kernel_scale)

    def charge_value(x, y, z):
        if not coherent:
            return uniform(rng, -charge_max, charge_max) << charge_scale
        size = charge_max >> max(y - shift + 1, 0)
        value = uniform(rng, size // 2, size) if z < 8 else -uniform(rng, size // 2, size)
        value += uniform(rng, -2, 2)
        return max(-charge_max, min(charge_max, value)) << charge_scale

    charge = cube(charge_value)
    return (level, charge, edge_prefill(rng, charge, kernel, level, shifts))


def levels_b_case(seed):
    rng = random.Random(seed)
    shifts = [1, 5, 12, 31]
    kernel = random_kernel(rng)
    bricks = [tie_brick(rng, kernel, 0, shifts, True),
              tie_brick(rng, kernel, 1, shifts, True),
              tie_brick(rng, kernel, 2, shifts, False),
              tie_brick(rng, kernel, 3, shifts, False)]
    return shifts, kernel, bricks


CASES = [
    ("workload", "Sustained run, random data, levels mixed.",
     lambda: random_case(101, [1, 3, 0, 2], [14, 18, 22, 26])),
    ("levels_a", "Shifts 0, 43, 44 and 63, extreme sums, saturation at both limits.",
     lambda: levels_a_case(202)),
    ("levels_b", "Shifts 1, 5, 12 and 31, exact ties of both signs, saturation at both limits.",
     lambda: levels_b_case(303)),
    ("small", "Random data for reset and stall runs.",
     lambda: random_case(404, [2, 1], [14, 18, 22, 26])),
    ("idle", "One brick with no successor.",
     lambda: random_case(505, [3], [14, 18, 22, 26])),
]


# Coverage
def coverage(shifts, kernel, brick, columns):
    counts = dict.fromkeys(["shift_high", "shift_low", "tie_positive", "tie_negative",
                            "tie_up", "tie_down", "add_high", "add_low", "limit"], 0)
    level, charge, prefill = brick
    shift = shifts[level]
    sums = gce.brick_sums(charge, kernel, level, columns)
    for z in range(gce.BRICK):
        for y in range(gce.BRICK):
            for x in range(columns):
                total = sums[z][y][x]
                rounded = gce.round_shift(total, shift)
                if rounded > gce.POT_MAX:
                    counts["shift_high"] += 1
                if rounded < gce.POT_MIN:
                    counts["shift_low"] += 1

                # ties that survive saturation
                in_range = gce.POT_MIN <= rounded <= gce.POT_MAX
                if in_range and 0 < shift < gce.ACC_BITS and total % (1 << shift) == 1 << (shift - 1):
                    counts["tie_positive" if total > 0 else "tie_negative"] += 1
                    counts["tie_up" if rounded > total >> shift else "tie_down"] += 1

                added = gce.saturate(rounded) + prefill[z][y][x]
                if added > gce.POT_MAX:
                    counts["add_high"] += 1
                if added < gce.POT_MIN:
                    counts["add_low"] += 1
                if added in (gce.POT_MAX, gce.POT_MIN):
                    counts["limit"] += 1
    return counts


# Output files
def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(directory, shifts, kernel, bricks, columns):
    os.makedirs(directory, exist_ok=True)
    register = shift_register(shifts)
    in_lines = []
    out_lines = []
    for level, charge, prefill in bricks:
        brick_in, brick_out = gce.brick_lines(charge, prefill, kernel, level, register, columns)
        in_lines += brick_in
        out_lines += brick_out
    write_lines(os.path.join(directory, "info.hex"), [f"{len(bricks):08x}", f"{register:08x}"])
    write_lines(os.path.join(directory, "kernel.hex"), [gce.kernel_line(word) for word in kernel])
    write_lines(os.path.join(directory, "in.hex"), in_lines)
    write_lines(os.path.join(directory, "out.hex"), out_lines)


README = """\
Test cases
==========

The cases in this folder are generated by ``model/make_cases.py`` from the reference model
``model/gce_model.py`` and are committed together with both scripts. They were written for
MAC_COLUMNS = {columns}, which the model reads from ``rtl/gce_pkg.sv``, and must not be
edited by hand. To regenerate them after a change to the model or to MAC_COLUMNS, run this
from the repository root::

    python3 model/make_cases.py

The seeds are fixed, so the same model gives the same files. ``python3 model/test_model.py``
checks the committed files against the generator and against an independent computation.

Every case folder holds four files, read with ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Line contents
   * - info.hex
     - 2
     - number of bricks, then the SHIFT register value (8 hex digits each)
   * - kernel.hex
     - 128
     - kernel word w in 16 hex digits, level 3 leftmost (bits [63:48])
   * - in.hex
     - 640 per brick
     - {{tlast, tuser[2:0]}} in one hex digit, then tdata in 32 hex digits
   * - out.hex
     - 128 per brick
     - {{3'b000, tlast}} in one hex digit, then tdata in 32 hex digits

.. list-table::
   :header-rows: 1

   * - Case
     - Bricks
     - Levels in order
     - Shifts of levels 0 to 3
     - Purpose
{rows}
"""


def readme_rows(table):
    rows = []
    for name, purpose, shifts, bricks in table:
        levels = ", ".join(str(level) for level, _, _ in bricks)
        rows.append(f"   * - {name}\n     - {len(bricks)}\n     - {levels}\n"
                    f"     - {', '.join(str(shift) for shift in shifts)}\n     - {purpose}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="output folder (default tests/cases)")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    columns = gce.MAC_COLUMNS

    table = []
    for name, purpose, build in CASES:
        shifts, kernel, bricks = build()
        write_case(os.path.join(arguments.out, name), shifts, kernel, bricks, columns)
        table.append((name, purpose, shifts, bricks))
        for index, brick in enumerate(bricks):
            if arguments.quiet:
                continue
            counts = coverage(shifts, kernel, brick, columns)
            summary = " ".join(f"{key} {value}" for key, value in counts.items() if value)
            print(f"{name} brick {index} level {brick[0]} shift {shifts[brick[0]]}: {summary}")

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(README.format(columns=columns, rows=readme_rows(table)))


if __name__ == "__main__":
    main()
