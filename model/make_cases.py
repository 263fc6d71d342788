#!/usr/bin/env python3
"""Write the testbench cases into tests/cases/NAME/."""

import argparse
import itertools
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


# Prefill for the saturation cases
def keep_prefill(rng, clipped):
    """Prefill whose add stays inside 32 bits, on a limit or up to two inside it for two thirds."""
    choice = rng.randrange(3)
    if choice == 0:
        low = max(gce.POT_MIN, gce.POT_MIN - clipped)
        high = min(gce.POT_MAX, gce.POT_MAX - clipped)
        return uniform(rng, low, high)
    step = uniform(rng, 0, 2)
    if clipped > 0 or (clipped == 0 and choice == 1):
        return gce.POT_MAX - clipped - step
    return gce.POT_MIN - clipped + step


def tip_prefill(rng, clipped):
    """Prefill whose add passes the limit on the side of clipped, by 1 to 3 or by up to |clipped|."""
    if clipped == 0:
        return keep_prefill(rng, clipped)
    reach = abs(clipped)
    excess = uniform(rng, 1, min(3, reach)) if rng.getrandbits(1) else uniform(rng, 1, reach)
    if clipped > 0:
        return gce.POT_MAX - clipped + excess
    return gce.POT_MIN - clipped - excess


def policy_prefill(rng, charge, kernel, level, shifts, tip_share):
    """Prefill from the shifted sums, tipping the add over a limit for a share tip_share of the
    potentials and keeping it inside for the rest."""
    sums = gce.brick_sums(charge, kernel, level, gce.BRICK)
    prefill = []
    for z in range(gce.BRICK):
        plane = []
        for y in range(gce.BRICK):
            row = []
            for x in range(gce.BRICK):
                clipped = gce.saturate(gce.round_shift(sums[z][y][x], shifts[level]))
                if rng.random() < tip_share:
                    row.append(tip_prefill(rng, clipped))
                else:
                    row.append(keep_prefill(rng, clipped))
            plane.append(row)
        prefill.append(plane)
    return prefill


# Exact sums
# Only the taps whose offsets are 0 or 4 on each axis are set, so output (x, y, z) reads only the
# charges of its class (x' mod 4, y' mod 4, z' mod 4) and the 64 classes are solved one at a time.
# The centre tap is 1 and the seven others are COARSE. The centre charge then fixes the sum
# modulo COARSE, the charges shared in the class carry the bulk, and the corner charge that
# only this output reads makes the sum exact.
COARSE = 32767
CLASS_TAPS = [(a, b, c) for c in (0, 4) for b in (0, 4) for a in (0, 4)]
CORNERS = list(itertools.product(range(2), repeat=3))


def class_lane(kernel, level):
    fill_lane(kernel, level, lambda: 0)
    for a, b, c in CLASS_TAPS:
        set_lane(kernel, level, 25 * c + 5 * b + a, COARSE if a or b or c else 1)


def class_owners(index):
    """Outputs (0 or 1 along one axis of a class) that read the class charge at index 0 to 3."""
    return {0: [0], 3: [1]}.get(index, [0, 1])


def exact_charges(sums):
    """16-cube whose sums under class_lane equal sums[z][y][x]. The sums of a class must stay
    within a few thousand of each other modulo COARSE."""
    charge = cube(lambda x, y, z: 0)
    for rz, ry, rx in itertools.product(range(4), repeat=3):

        def get(k, j, i):
            return charge[rz + 4 * k][ry + 4 * j][rx + 4 * i]

        def put(k, j, i, value):
            if not -32768 <= value <= 32767:
                raise ValueError(f"class ({rx}, {ry}, {rz}) needs charge {value}")
            charge[rz + 4 * k][ry + 4 * j][rx + 4 * i] = value

        # centre charges, the first nearest 0 and the others nearest the first
        windows = {}
        first = None
        for k, j, i in CORNERS:
            total = sums[rz + 4 * k][ry + 4 * j][rx + 4 * i]
            centre = total % COARSE
            reference = 0 if first is None else first
            if centre - reference > COARSE // 2:
                centre -= COARSE
            first = centre if first is None else first
            put(k + 1, j + 1, i + 1, centre)
            windows[(k, j, i)] = (total - centre) // COARSE + centre
        centres = sum(get(k + 1, j + 1, i + 1) for k, j, i in CORNERS)
        rests = {output: windows[output] - centres for output in CORNERS}

        # shared charges at the mean of their outputs
        for k, j, i in itertools.product(range(4), repeat=3):
            ends = sum(index in (0, 3) for index in (k, j, i))
            if ends in (0, 3):
                continue
            owners = list(itertools.product(class_owners(k), class_owners(j), class_owners(i)))
            mean = sum(rests[owner] for owner in owners) / (19 * len(owners))
            put(k, j, i, max(-32768, min(32767, round(mean))))

        # private corners
        for k, j, i in CORNERS:
            shared = 0
            for c, b, a in itertools.product(range(k, k + 3), range(j, j + 3), range(i, i + 3)):
                ends = sum(index in (0, 3) for index in (c, b, a))
                if ends not in (0, 3):
                    shared += get(c, b, a)
            put(3 * k, 3 * j, 3 * i, rests[(k, j, i)] - shared)
    return charge


def sum_for(rng, rounded, shift):
    """A sum that rounds to rounded, an exact tie for a quarter of the even values."""
    if shift == 0:
        return rounded
    half = 1 << (shift - 1)
    if rounded % 2 == 0 and rng.randrange(4) == 0:
        return (rounded << shift) + rng.choice([-half, half])
    return (rounded << shift) + uniform(rng, -half + 1, half - 1)


def far_offset(rng):
    """Up to about 2^23, within 2 of a multiple of COARSE so that the centre charges of a class
    stay close together."""
    return COARSE * uniform(rng, 1, 255) + uniform(rng, -2, 2)


def limit_offset(rng, outside):
    """Distance of a rounded value beyond its limit (negative inside), within 3 of the limit for
    half the draws. It is positive only if outside is set."""
    if rng.getrandbits(1):
        return uniform(rng, -2, 3 if outside else 0)
    if outside and rng.getrandbits(1):
        return far_offset(rng)
    return -far_offset(rng)


def exact_brick(rng, kernel, level, shifts, outside, tip_share):
    """Three quarters of the classes round on and around a limit, and the rest between 2^28 and
    2^30 in size. Half the classes of each kind are positive. Rounded values pass the limit only
    if outside is set."""
    shift = shifts[level]
    class_lane(kernel, level)
    classes = list(itertools.product(range(4), repeat=3))
    rng.shuffle(classes)
    kinds = {key: (number % 4 != 0, 1 if number // 4 % 2 else -1)
             for number, key in enumerate(classes)}
    middles = {key: uniform(rng, 1 << 28, 1 << 30) for key in classes}
    sums = [[[0] * gce.BRICK for _ in range(gce.BRICK)] for _ in range(gce.BRICK)]
    for z, y, x in itertools.product(range(gce.BRICK), repeat=3):
        key = (z % 4, y % 4, x % 4)
        edge, sign = kinds[key]
        if not edge:
            rounded = sign * middles[key] + rng.choice([-1, 1]) * far_offset(rng)
        elif sign > 0:
            rounded = gce.POT_MAX + limit_offset(rng, outside)
        else:
            rounded = gce.POT_MIN - limit_offset(rng, outside)
        sums[z][y][x] = sum_for(rng, rounded, shift)
    charge = exact_charges(sums)
    if gce.brick_sums(charge, kernel, level, gce.BRICK) != sums:
        raise ValueError(f"level {level} sums are not exact")
    return (level, charge, policy_prefill(rng, charge, kernel, level, shifts, tip_share))


# Large sums
def sweep_brick(rng, kernel, level, shifts, size, tip_share):
    """Coefficients near -32768 and charges whose sign follows z' (negative below 8) and whose
    size falls along x' + y' from size, so the sums sweep from far above zero to far below."""
    fill_lane(kernel, level, lambda: uniform(rng, -32768, -32000))

    def charge_value(x, y, z):
        scale = size - (size * max(x + y - 17, 0)) // 20
        value = uniform(rng, scale - scale // 16, scale)
        return -value if z < 8 else min(value, 32767)

    charge = cube(charge_value)
    return (level, charge, policy_prefill(rng, charge, kernel, level, shifts, tip_share))


# Case builders for the saturation report
def saturate_round_case(seed):
    rng = random.Random(seed)
    shifts = [0, 2, 5, 8]
    kernel = random_kernel(rng)
    bricks = [exact_brick(rng, kernel, 0, shifts, True, 0),
              exact_brick(rng, kernel, 1, shifts, True, 0),
              sweep_brick(rng, kernel, 2, shifts, 10000, 0),
              sweep_brick(rng, kernel, 3, shifts, 32767, 0)]
    return shifts, kernel, bricks


def saturate_add_case(seed):
    rng = random.Random(seed)
    # From shift 9 on no sum rounds to a limit (729 * 2^30 / 2^9 < 2^31 - 2), so only level 0
    # has rounded values on the limits.
    shifts = [1, 9, 17, 30]
    kernel = random_kernel(rng)
    bricks = [exact_brick(rng, kernel, 0, shifts, False, 0.5),
              sweep_brick(rng, kernel, 1, shifts, 32767, 0.5)]
    for level in (2, 3):
        charge = random_charges(rng)
        bricks.append((level, charge, policy_prefill(rng, charge, kernel, level, shifts, 0.5)))
    return shifts, kernel, bricks


def saturate_both_case(seed):
    rng = random.Random(seed)
    shifts = [3, 7, 0, 1]
    kernel = random_kernel(rng)
    bricks = [exact_brick(rng, kernel, 0, shifts, True, 0.5),
              sweep_brick(rng, kernel, 1, shifts, 24000, 0.5),
              exact_brick(rng, kernel, 2, shifts, True, 0.5),
              exact_brick(rng, kernel, 3, shifts, True, 0.5)]
    return shifts, kernel, bricks


def saturate_none_case(seed):
    rng = random.Random(seed)
    shifts = [2, 0, 3, 1]
    kernel = random_kernel(rng)
    bricks = [exact_brick(rng, kernel, level, shifts, False, 0) for level in range(4)]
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
    ("saturate_round", "Saturation in the round only, at both limits. Adds end on a limit or just "
     "inside it.", lambda: saturate_round_case(606)),
    ("saturate_add", "Saturation in the prefill add only, at both limits. Rounded values of level 0 "
     "lie on a limit or just inside it.", lambda: saturate_add_case(707)),
    ("saturate_both", "Saturation in both steps at both limits, mixed with potentials that "
     "saturate in one step only.", lambda: saturate_both_case(808)),
    ("saturate_none", "Rounded values and adds on both limits and just inside them, with no "
     "potential saturating.", lambda: saturate_none_case(909)),
]


# Saturation of each brick, from the model
def saturation_summary(shifts, kernel, brick, columns):
    level, charge, prefill = brick
    shift = shifts[level]
    saturation = gce.brick_saturation(charge, prefill, kernel, level, shift_register(shifts), columns)
    both = saturation.both
    counts = {
        "level": level,
        "round_only": len(saturation.round_only),
        "add_only": len(saturation.add_only),
        "both": len(both),
        "count": saturation.count,
        "round_high": sum(step > 0 for step in saturation.in_round.values()),
        "round_low": sum(step < 0 for step in saturation.in_round.values()),
        "add_high": sum(step > 0 for step in saturation.in_add.values()),
        "add_low": sum(step < 0 for step in saturation.in_add.values()),
        "both_high": sum(saturation.in_add[key] > 0 for key in both),
        "both_low": sum(saturation.in_add[key] < 0 for key in both),
        "round_near_high": 0,
        "round_near_low": 0,
        "add_on_high": 0,
        "add_on_low": 0,
    }

    # rounded values on a limit or up to 2 inside it, and adds that end exactly on one
    sums = gce.brick_sums(charge, kernel, level, columns)
    for z in range(gce.BRICK):
        for y in range(gce.BRICK):
            for x in range(columns):
                rounded = gce.round_shift(sums[z][y][x], shift)
                added = gce.saturate(rounded) + prefill[z][y][x]
                counts["round_near_high"] += gce.POT_MAX - 2 <= rounded <= gce.POT_MAX
                counts["round_near_low"] += gce.POT_MIN <= rounded <= gce.POT_MIN + 2
                counts["add_on_high"] += added == gce.POT_MAX
                counts["add_on_low"] += added == gce.POT_MIN
    return counts


# What each saturation case must show in every brick, as (description, test of the summary)
SATURATION_RULES = {
    "saturate_round": [
        ("round saturations at the high limit", lambda c: c["round_high"] > 0),
        ("round saturations at the low limit", lambda c: c["round_low"] > 0),
        ("no add saturation", lambda c: c["add_high"] + c["add_low"] == 0),
        ("adds ending on the high limit", lambda c: c["add_on_high"] > 0),
        ("adds ending on the low limit", lambda c: c["add_on_low"] > 0),
    ],
    "saturate_add": [
        ("add saturations at the high limit", lambda c: c["add_high"] > 0),
        ("add saturations at the low limit", lambda c: c["add_low"] > 0),
        ("no round saturation", lambda c: c["round_high"] + c["round_low"] == 0),
        ("rounded values within 2 of both limits at level 0",
         lambda c: c["level"] != 0 or (c["round_near_high"] > 0 and c["round_near_low"] > 0)),
    ],
    "saturate_both": [
        ("potentials saturating in both steps at the high limit", lambda c: c["both_high"] > 0),
        ("potentials saturating in both steps at the low limit", lambda c: c["both_low"] > 0),
        ("potentials saturating in the round only", lambda c: c["round_only"] > 0),
        ("potentials saturating in the add only", lambda c: c["add_only"] > 0),
    ],
    "saturate_none": [
        ("no saturation", lambda c: c["count"] == 0),
        ("rounded values within 2 of the high limit", lambda c: c["round_near_high"] > 0),
        ("rounded values within 2 of the low limit", lambda c: c["round_near_low"] > 0),
        ("adds ending on the high limit", lambda c: c["add_on_high"] > 0),
        ("adds ending on the low limit", lambda c: c["add_on_low"] > 0),
    ],
}


class CaseError(Exception):
    pass


def broken_rules(name, counts):
    """Rules of case name that a brick's saturation summary breaks."""
    return [description for description, test in SATURATION_RULES[name] if not test(counts)]


def layout_misses(shifts, bricks):
    """A saturation case has one brick of each level, in order, and a shift for each level."""
    misses = []
    if [level for level, _, _ in bricks] != list(range(gce.LEVELS)):
        misses.append("bricks are not one of each level 0 to 3 in order")
    if len(set(shifts)) != gce.LEVELS:
        misses.append(f"shifts {shifts} are not four different values")
    return misses


def check_saturation(name, shifts, kernel, bricks, columns):
    """Raise CaseError unless a saturation case has the layout of layout_misses and every brick
    meets the rules of the case."""
    if name not in SATURATION_RULES:
        return
    misses = layout_misses(shifts, bricks)
    for index, brick in enumerate(bricks):
        counts = saturation_summary(shifts, kernel, brick, columns)
        for description in broken_rules(name, counts):
            misses.append(f"brick {index} (level {brick[0]}) fails \"{description}\"")
    if misses:
        raise CaseError(f"case {name}: " + "; ".join(misses))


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
    saturation_lines = []
    for level, charge, prefill in bricks:
        brick_in, brick_out = gce.brick_lines(charge, prefill, kernel, level, register, columns)
        in_lines += brick_in
        out_lines += brick_out
        saturation = gce.brick_saturation(charge, prefill, kernel, level, register, columns)
        saturation_lines.append(gce.saturation_line(saturation.count))
    write_lines(os.path.join(directory, "info.hex"), [f"{len(bricks):08x}", f"{register:08x}"])
    write_lines(os.path.join(directory, "kernel.hex"), [gce.kernel_line(word) for word in kernel])
    write_lines(os.path.join(directory, "in.hex"), in_lines)
    write_lines(os.path.join(directory, "out.hex"), out_lines)
    write_lines(os.path.join(directory, "saturation.hex"), saturation_lines)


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

Every case folder holds five files. The testbench reads saturation.hex line by line and the
others with ``$readmemh``:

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
   * - saturation.hex
     - 1 per brick
     - potentials of the brick that saturate in the round, the add or both, each counted once
       (8 hex digits)

A brick adds its saturation.hex count to ``SATURATED`` and sets ``ERROR[1]`` if the count is
not 0. The generator checks that each saturate case meets its purpose in every brick, with
positive and negative saturation, and stops with an error otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Bricks
     - Levels in order
     - Shifts of levels 0 to 3
     - Saturated per brick
     - Purpose
{rows}
"""


def readme_rows(table):
    rows = []
    for name, purpose, shifts, bricks, counts in table:
        levels = ", ".join(str(level) for level, _, _ in bricks)
        rows.append(f"   * - {name}\n     - {len(bricks)}\n     - {levels}\n"
                    f"     - {', '.join(str(shift) for shift in shifts)}\n"
                    f"     - {', '.join(str(count) for count in counts)}\n     - {purpose}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="output folder (default tests/cases)")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    columns = gce.MAC_COLUMNS

    # every case is built and checked before any file is written
    built = []
    for name, purpose, build in CASES:
        shifts, kernel, bricks = build()
        try:
            check_saturation(name, shifts, kernel, bricks, columns)
        except CaseError as error:
            sys.exit(f"make_cases.py: {error}")
        built.append((name, purpose, shifts, kernel, bricks))

    table = []
    for name, purpose, shifts, kernel, bricks in built:
        write_case(os.path.join(arguments.out, name), shifts, kernel, bricks, columns)
        summaries = [saturation_summary(shifts, kernel, brick, columns) for brick in bricks]
        table.append((name, purpose, shifts, bricks, [summary["count"] for summary in summaries]))
        if arguments.quiet:
            continue
        for index, (brick, summary) in enumerate(zip(bricks, summaries)):
            counts = coverage(shifts, kernel, brick, columns)
            text = " ".join(f"{key} {value}" for key, value in counts.items() if value)
            print(f"{name} brick {index} level {brick[0]} shift {shifts[brick[0]]}: {text}")
            print(f"{name} brick {index} saturated: round only {summary['round_only']}, "
                  f"add only {summary['add_only']}, both {summary['both']}, count {summary['count']}")
        saturated, error = gce.saturation_registers(summary["count"] for summary in summaries)
        print(f"{name}: SATURATED {saturated}, ERROR[1] {error} after the case")

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(README.format(columns=columns, rows=readme_rows(table)))


if __name__ == "__main__":
    main()
