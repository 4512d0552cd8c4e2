#!/usr/bin/env python3
"""Write slab test vectors from the reference model.

Each line holds one node and ray and the expected result of all four
children, as one hexadecimal word of 900 bits, most significant first:
node (512), ray (256), hit flags (4, child 3 first) and t_entry of children
3, 2, 1 and 0 (32 each). The reduced format's fraction bits are an argument,
so that the same cases can check the slab tester at other widths.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rtu_model as model  # noqa: E402

MIN_EXPONENT = 67
MAX_EXPONENT = 187
NEGATIVE_ZERO = 0x80000000

# reduced format, set by set_fraction_bits
FRACTION_BITS = 7
LOW_BITS = 23 - FRACTION_BITS
LSB = 1 << LOW_BITS
KEPT = ((1 << FRACTION_BITS) - 1) << LOW_BITS


def set_fraction_bits(bits):
    global FRACTION_BITS, LOW_BITS, LSB, KEPT
    FRACTION_BITS = bits
    LOW_BITS = 23 - bits
    LSB = 1 << LOW_BITS
    KEPT = ((1 << bits) - 1) << LOW_BITS
    model.RP_FRACTION_BITS = bits


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_fp32(rng, low=MIN_EXPONENT, high=MAX_EXPONENT - 1, sign=None):
    if sign is None:
        sign = rng.getrandbits(1)
    return fp32(sign, rng.randint(low, high), rng.getrandbits(23))


def special_fraction(rng):
    """Fractions with few or no bits below the kept ones, or all of them set."""
    kind = rng.randrange(6)
    kept = rng.getrandbits(FRACTION_BITS) << LOW_BITS
    if kind == 0:
        return kept
    if kind == 1:
        return kept | rng.choice((1, LSB >> 1, LSB >> 2))
    if kind == 5:
        return kept | (rng.getrandbits(LOW_BITS) & rng.choice((LSB >> 1, (LSB >> 1) | (LSB >> 2), (LSB >> 1) | 1)))
    if kind == 2:
        return 0x7FFFFF
    if kind == 3:
        return kept | (LSB - 1)
    return rng.getrandbits(23)


def nearby(rng, bits, reach):
    """A value close to bits: the same sign and a nearby bit pattern."""
    if bits & 0x7FFFFFFF == 0:
        return bits
    moved = bits + rng.randint(-reach, reach)
    if (moved ^ bits) >> 31 or moved & 0x7FFFFFFF == 0:
        return bits
    return moved


def scaled(rng, value_bits, scale, planes):
    """A base placed a whole number of plane steps away from value_bits."""
    step = planes * 2.0 ** (scale - 127)
    value = model.fp32_to_float(value_bits) - step
    if value == 0.0:
        return 0
    return model.fp32_from_float(value)


def make_node(rng, bases, scales, children):
    node = 0
    for axis in range(3):
        node |= bases[axis] << (32 * axis)
        node |= scales[axis] << (96 + 8 * axis)
    for child, (low, high, valid) in enumerate(children):
        bounds = 0
        for axis in range(3):
            bounds |= low[axis] << (8 * axis)
            bounds |= high[axis] << (24 + 8 * axis)
        node |= bounds << model.BOUNDS_OFFSET[child]
        pointer = (valid << 31) | rng.getrandbits(28)
        node |= pointer << (model.POINTER_OFFSET + 32 * child)
    return node


def make_ray(origins, inverses, t_min, t_max):
    ray = 0
    for axis in range(3):
        ray |= origins[axis] << (32 * axis)
        ray |= inverses[axis] << (96 + 32 * axis)
    return ray | (t_min << 192) | (t_max << 224)


def random_planes(rng, style):
    if style == "full":
        low = [rng.randrange(256) for _ in range(3)]
        high = [rng.randrange(256) for _ in range(3)]
    elif style == "ordered":
        low = [rng.randrange(256) for _ in range(3)]
        high = [rng.randint(value, 255) for value in low]
    elif style == "edges":
        low = [rng.choice((0, 0, 1, 2, 127, 128, 254, 255)) for _ in range(3)]
        high = [rng.choice((0, 1, 128, 254, 255, 255)) for _ in range(3)]
    elif style == "flat":
        low = [rng.randrange(256) for _ in range(3)]
        high = list(low)
    else:
        low = [0, 0, 0]
        high = [255, 255, 255]
    return low, high


def random_case(rng):
    """One node and ray, with each axis drawn from a mix of placements."""
    scales = []
    bases = []
    origins = []
    inverses = []
    aimed = rng.randrange(3) == 0
    crossings = [rng.randrange(256) for _ in range(3)]
    for _ in range(3):
        scale = rng.choice((
            rng.randint(67, 179),
            rng.randint(67, 179),
            rng.choice((67, 68, 120, 127, 178, 179)),
        ))
        kind = 2 if aimed else rng.randrange(10)
        if kind == 0:
            # equal base and origin
            origin = rng.choice((random_fp32(rng), 0, NEGATIVE_ZERO))
            base = origin if rng.getrandbits(1) else origin ^ NEGATIVE_ZERO
        elif kind == 1:
            # origin a few ulps from the base, far below the scale
            origin = random_fp32(rng)
            base = nearby(rng, origin, rng.choice((1, 3, 200, 5000, 1 << 20)))
        elif kind == 2:
            # origin a whole number of plane steps from the base, so planes cancel
            origin = random_fp32(rng, scale - 10, min(scale + 12, MAX_EXPONENT - 1))
            base = scaled(rng, origin, scale, crossings[len(bases)])
            base = nearby(rng, base, rng.choice((0, 0, 1, 2)))
        elif kind == 3:
            # large offset against a small scale
            base = random_fp32(rng, min(scale + 9, MAX_EXPONENT - 1), MAX_EXPONENT - 1)
            origin = rng.choice((0, random_fp32(rng)))
        elif kind == 4:
            # offset near the scale, across the grid boundaries
            exponent = max(MIN_EXPONENT, min(MAX_EXPONENT - 1, scale + rng.randint(-18, 24)))
            base = random_fp32(rng, exponent, exponent)
            origin = rng.choice((0, NEGATIVE_ZERO, random_fp32(rng, MIN_EXPONENT, exponent)))
        elif kind == 5:
            # zero operands, and offsets with a bit just below the kept ones
            base = rng.choice((0, NEGATIVE_ZERO, random_fp32(rng),
                               fp32(rng.getrandbits(1), rng.randint(68, 186), special_fraction(rng))))
            origin = rng.choice((0, NEGATIVE_ZERO))
        else:
            base = random_fp32(rng)
            origin = random_fp32(rng)
        if not aimed and rng.getrandbits(1):
            base, origin = origin, base

        inverse_kind = rng.randrange(4)
        if inverse_kind == 0:
            inverse = fp32(rng.getrandbits(1), rng.randint(MIN_EXPONENT, MAX_EXPONENT - 1),
                           special_fraction(rng))
        elif inverse_kind == 1:
            # extremes of the range, for tiny and large products
            exponent = rng.choice((67, 68, 69, 186, 187))
            fraction = 0 if exponent == 187 else special_fraction(rng)
            inverse = fp32(rng.getrandbits(1), exponent, fraction)
        else:
            inverse = random_fp32(rng)
        scales.append(scale)
        bases.append(base)
        origins.append(origin)
        inverses.append(inverse)

    style = "around" if aimed else rng.choice(("full", "ordered", "ordered", "edges", "flat", "whole"))
    children = []
    for _ in range(4):
        if style == "around":
            # boxes that mostly hold the origin
            low = [rng.randint(0, min(255, value + 2)) for value in crossings]
            high = [rng.randint(max(0, value - 2), 255) for value in crossings]
        else:
            low, high = random_planes(rng, style)
        children.append((low, high, 0 if rng.randrange(8) == 0 else 1))
    if rng.randrange(6) == 0:
        # equal children, for equal keys
        children[rng.randrange(1, 4)] = (children[0][0], children[0][1], 1)

    node = make_node(rng, bases, scales, children)
    if aimed and rng.getrandbits(1):
        t_min = rng.choice((0, NEGATIVE_ZERO, random_fp32(rng, MIN_EXPONENT, 130)))
        t_max = random_fp32(rng, 127, 186, 0)
    else:
        t_min, t_max = interval(rng, node, make_ray(origins, inverses, 0, 0))
    return node, make_ray(origins, inverses, t_min, t_max)


def child_limits(node, ray, child):
    """Largest near and smallest far value of a child, as RP bit patterns."""
    low, high = model.child_bounds(node, child)
    near = []
    far = []
    for axis in range(3):
        t_near, t_far = model.slab_axis(node, ray, axis, low[axis], high[axis])
        near.append(t_near)
        far.append(t_far)
    return (max(near, key=model.fp32_value), min(far, key=model.fp32_value))


def interval(rng, node, ray):
    """t_min and t_max, sometimes cut at the node's own near and far values."""
    kind = rng.randrange(10)
    if kind >= 8:
        # t_min at a child's exit or t_max at its entry, exactly or one ulp off
        entry, exit_value = child_limits(node, ray, rng.randrange(4))
        if kind == 8:
            return nearby(rng, exit_value, rng.choice((0, 0, 1))), random_fp32(rng, 180, 186, 0)
        return rng.choice((0, NEGATIVE_ZERO, fp32(1, 186, 0))), nearby(rng, entry, rng.choice((0, 0, 1)))
    if kind == 0:
        return rng.choice((0, NEGATIVE_ZERO)), random_fp32(rng, 100, 186, 0)
    if kind == 1:
        return random_fp32(rng), random_fp32(rng)
    if kind in (2, 3, 4):
        # cut at a near or far value of some child, exactly or one ulp off
        probe = make_ray_t(ray, random_fp32(rng, MIN_EXPONENT, 100, 1), random_fp32(rng, 180, 186, 0))
        child = rng.randrange(4)
        low, high = model.child_bounds(node, child)
        axis = rng.randrange(3)
        t_near, t_far = model.slab_axis(node, probe, axis, low[axis], high[axis])
        cut = nearby(rng, rng.choice((t_near, t_far)), rng.choice((0, 0, 1)))
        if kind == 2:
            return cut, random_fp32(rng, 120, 186, 0)
        if kind == 3:
            return rng.choice((0, NEGATIVE_ZERO, random_fp32(rng, MIN_EXPONENT, 126, 1))), cut
        return cut, cut
    return rng.choice((0, random_fp32(rng, MIN_EXPONENT, 120, 0))), random_fp32(rng, 120, 186, 0)


def make_ray_t(ray, t_min, t_max):
    ray &= (1 << 192) - 1
    return ray | (t_min << 192) | (t_max << 224)


def expected(node, ray):
    results = [model.slab_child(node, ray, child) for child in range(4)]
    hits = sum(int(hit) << child for child, (hit, _) in enumerate(results))
    word = (node << 388) | (ray << 132) | (hits << 128)
    for child, (_, entry) in enumerate(results):
        word |= entry << (32 * child)
    return word


def directed_cases(rng):
    """Hand-placed cases: exact planes, sign changes at a plane, smallest values."""
    one = 0x3F800000
    cases = []

    # ray starting exactly on planes of a unit node, both directions
    for sign in (0, 1):
        inverse = fp32(sign, 127, 0)
        node = make_node(rng, [0, 0, 0], [127 - 8] * 3,
                         [([0, 0, 0], [255, 255, 255], 1), ([128, 128, 128], [128, 128, 128], 1),
                          ([0, 0, 0], [0, 0, 0], 1), ([255, 0, 128], [255, 0, 128], 0)])
        for origin in (0, NEGATIVE_ZERO, 0x3F000000, 0x3F800000, 0xBF800000):
            ray = make_ray([origin] * 3, [inverse] * 3, 0, 0x42C80000)
            cases.append((node, ray))

    # smallest and largest magnitudes everywhere
    for base, origin, inverse, scale in (
        (0x21800000, 0x21800001, 0x21800000, 67),
        (0x5D800000, 0xDD800000, 0x5D800000, 179),
        (0x21800000, 0x5D800000, 0x21FFFFFF, 67),
        (0x5D800000, 0x21800000, 0xDD800000, 67),
        (0x21800001, 0x21800000, 0x5D800000, 179),
    ):
        node = make_node(rng, [base] * 3, [scale] * 3,
                         [([0] * 3, [255] * 3, 1), ([1] * 3, [2] * 3, 1),
                          ([255] * 3, [255] * 3, 1), ([0] * 3, [0] * 3, 1)])
        for t_min, t_max in ((0, 0x5D800000), (0xDD800000, 0x5D800000), (NEGATIVE_ZERO, 0)):
            cases.append((node, make_ray([origin] * 3, [inverse] * 3, t_min, t_max)))

    # an origin one plane step in front of each plane, so a plane cancels the offset
    for planes in (1, 2, 3, 127, 128, 255):
        node = make_node(rng, [one] * 3, [120] * 3,
                         [([planes] * 3, [255] * 3, 1), ([0] * 3, [planes] * 3, 1),
                          ([planes - 1] * 3, [planes] * 3, 1), ([planes] * 3, [planes] * 3, 1)])
        origin = model.fp32_from_float(1.0 + planes * 2.0 ** -7)
        for inverse in (0x3F800000, 0xBF800000, 0x3F800001, 0xBFFFFFFF):
            cases.append((node, make_ray([origin] * 3, [inverse] * 3, NEGATIVE_ZERO, 0x42C80000)))

    # offsets of a few ulps near 2^-60 against small inverses, for products below 2^-126
    for _ in range(64):
        bases = [random_fp32(rng, 67, 72) for _ in range(3)]
        origins = [nearby(rng, base, rng.choice((1, 5, 100, 4000))) for base in bases]
        inverses = [fp32(rng.getrandbits(1), rng.randint(67, 75), special_fraction(rng)) for _ in range(3)]
        children = []
        for _ in range(4):
            low = [rng.choice((0, 0, 1, rng.randrange(256))) for _ in range(3)]
            high = [rng.choice((0, 1, rng.randrange(256))) for _ in range(3)]
            children.append((low, high, 1))
        node = make_node(rng, bases, [rng.choice((67, 67, 68, 90))] * 3, children)
        t_min = rng.choice((0, NEGATIVE_ZERO, fp32(1, 67, 0), fp32(0, 67, 0)))
        cases.append((node, make_ray(origins, inverses, t_min, rng.choice((0, fp32(0, 67, 0), 0x3F800000)))))

    # Offsets far below the scale whose lowest bits fall just past the plane
    # sum's window, which reaches FRACTION_BITS + 2 bits below the scale.
    wide = (fp32(1, 187, 0), fp32(0, 187, 0))
    top = 1 << FRACTION_BITS
    patterns = (top | 1, top | 3, top | 5, top | 9, top | 17, top | (top >> 1) | 1, 2 * top - 1, top | 2, top | 4)
    edge = FRACTION_BITS + 2
    for _ in range(160):
        pattern = rng.choice(patterns)
        exponent = rng.randint(100, 160)
        base = fp32(rng.getrandbits(1), exponent, (pattern - top) << LOW_BITS)
        placement = rng.choice((1 - edge, -edge, -1 - edge, -2 - edge, -3 - edge, -5 - edge, -11 - edge))
        scale = exponent - FRACTION_BITS - placement
        planes = [rng.choice((1, 1, 2, 3, 4, 255)) for _ in range(3)]
        children = [([plane] * 3, [plane] * 3, 1) for plane in planes] + [([0] * 3, [1] * 3, 1)]
        inverse = fp32(rng.getrandbits(1), rng.randint(100, 150), special_fraction(rng))
        node = make_node(rng, [base] * 3, [scale] * 3, children)
        cases.append((node, make_ray([rng.choice((0, NEGATIVE_ZERO))] * 3, [inverse] * 3, *wide)))

    # distances and inverses at powers of two, where both rounding increments meet
    for _ in range(160):
        exponent = rng.randint(100, 160)
        base = fp32(rng.getrandbits(1), exponent, rng.choice((0, 0, KEPT, LSB, KEPT | (LSB >> 1), LSB >> 1)))
        scale = exponent - FRACTION_BITS - rng.choice((8, 9, 10, FRACTION_BITS + 1, 20, 0, -1, -2, -3, -6))
        fraction = rng.choice((1, LSB - 1, KEPT | 1, 0x7FFFFF, LSB | 1, 0x400001))
        inverse = fp32(rng.getrandbits(1), rng.randint(100, 150), fraction)
        children = []
        for _ in range(4):
            low = [rng.choice((0, 1, 2, 255)) for _ in range(3)]
            children.append((low, [rng.choice((0, 1, 2, 255)) for _ in range(3)], 1))
        node = make_node(rng, [base] * 3, [scale] * 3, children)
        cases.append((node, make_ray([rng.choice((0, NEGATIVE_ZERO))] * 3, [inverse] * 3, *wide)))

    # products just above and below 2^-126
    for _ in range(96):
        base = random_fp32(rng, 67, 80)
        origin = nearby(rng, base, rng.choice((1, 3, 64, 1000)))
        distance = abs(model.fp32_value(base) - model.fp32_value(origin))
        if distance == 0:
            continue
        power = model._floor_log2(distance)
        exponent = max(67, min(186, 127 - 126 - power + rng.randint(-2, 1)))
        inverse = fp32(rng.getrandbits(1), exponent, special_fraction(rng))
        children = [([0] * 3, [rng.choice((0, 1))] * 3, 1) for _ in range(4)]
        node = make_node(rng, [base] * 3, [67] * 3, children)
        t_min = rng.choice((0, NEGATIVE_ZERO, fp32(1, 67, 0)))
        cases.append((node, make_ray([origin] * 3, [inverse] * 3, t_min, fp32(0, 120, 0))))
    return cases


def entry_ties(rng, count=64):
    """t_min at a child's entry and one FP32 step either side of it.

    One step below a negative entry, RU(t_min) equals the entry, yet the
    entry is returned because t_min is not strictly greater. Two thirds of
    the entries are negative.
    """
    cases = []
    while len(cases) < 3 * count:
        node, ray = random_case(rng)
        try:
            model.check_node(node)
            model.check_ray(ray)
            entry, _ = child_limits(node, ray, rng.randrange(4))
            negative = len(cases) < 2 * count
            if entry & 0x7FFFFFFF == 0 or entry >> 31 != negative:
                continue
            t_max = random_fp32(rng, 150, 186, 0)
            variants = [make_ray_t(ray, entry + step, t_max) for step in (-1, 0, 1)]
            for variant in variants:
                model.check_ray(variant)
        except model.Unspecified:
            continue
        cases.extend((node, variant) for variant in variants)
    return cases


def interval_order(rng, count=32):
    """t_min and t_max close together inside a child's interval.

    The two differ by one step in one byte of the pattern, in either order,
    so that the hit rests on their own order. Zeros of both signs are paired
    where the interval holds zero.
    """
    cases = []
    found = 0
    while found < count:
        node, ray = random_case(rng)
        try:
            model.check_node(node)
            model.check_ray(ray)
            entry, exit_value = child_limits(node, ray, rng.randrange(4))
            low = model.fp32_value(entry)
            high = model.fp32_value(exit_value)
            if low > high:
                continue
            middle = model.fp32_from_float(float((low + high) / 2))
            pairs = []
            for step in (1, 1 << 8, 1 << 16, 1 << 23):
                pairs.append((middle, middle + step))
                pairs.append((middle + step, middle))
            if low <= 0 <= high:
                pairs.extend((t_min, t_max) for t_min in (0, NEGATIVE_ZERO) for t_max in (0, NEGATIVE_ZERO))
            variants = [make_ray_t(ray, t_min, t_max) for t_min, t_max in pairs]
            for variant in variants:
                model.check_ray(variant)
        except model.Unspecified:
            continue
        cases.extend((node, variant) for variant in variants)
        found += 1
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=4000, help="random cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fraction-bits", type=int, default=7, help="fraction bits of the reduced format")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases", "slab_vectors.hex"))
    arguments = parser.parse_args()

    set_fraction_bits(arguments.fraction_bits)
    rng = random.Random(arguments.seed)
    cases = directed_cases(rng) + entry_ties(random.Random(arguments.seed + 1))
    cases += interval_order(random.Random(arguments.seed + 2))
    drawn = 0
    while drawn < arguments.count:
        node, ray = random_case(rng)
        try:
            model.check_node(node)
            model.check_ray(ray)
        except model.Unspecified:
            continue
        cases.append((node, ray))
        drawn += 1

    lines = [
        f"// generated by tests/slab/gen_slab_vectors.py --count {arguments.count} "
        f"--seed {arguments.seed} --fraction-bits {arguments.fraction_bits} "
        f"from the reference model; do not edit",
    ]
    written = 0
    for node, ray in cases:
        try:
            word = expected(node, ray)
        except model.Unspecified:
            continue
        lines.append(f"{word:0225x}")
        written += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{written} cases written to {arguments.output}")


if __name__ == "__main__":
    main()
