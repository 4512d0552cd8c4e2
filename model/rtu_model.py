"""Reference model of the ray traversal unit.

Bit-exact to the interface specification ("Reduced-precision arithmetic" and
"Traversal"). Records are Python integers laid out as on the ports: the ray
record is 256 bits, the node record 512 bits, little-endian fields.
"""

import struct
from fractions import Fraction

RP_FRACTION_BITS = 7
RP_MIN_EXPONENT = -126
RP_MAX_EXPONENT = 127
RP_MIN_NORMAL_BITS = 0x00800000
EXPONENT_MIN = 67
EXPONENT_MAX = 179
STACK_ENTRIES = 9
MASK32 = 0xFFFFFFFF


class Unspecified(ValueError):
    """An input outside the ranges for which the specification defines a result."""


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# fp32 encoding

def fp32_value(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise Unspecified(f"fp32 {bits:08x} is not finite")
    if exponent == 0:
        value = Fraction(fraction, 2 ** 149)
    else:
        value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def fp32_bits(value):
    """Encode a value that FP32 holds exactly as a normal number or zero."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = _floor_log2(magnitude)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    if significand.denominator != 1 or not -126 <= exponent <= 127:
        raise ValueError(f"{value} is not a normal fp32 value")
    return (sign << 31) | ((exponent + 127) << 23) | (int(significand) - (1 << 23))


def fp32_from_float(number):
    """Nearest FP32 bit pattern of a Python float."""
    return struct.unpack("<I", struct.pack("<f", number))[0]


def fp32_to_float(bits):
    return float(fp32_value(bits))


def _floor_log2(magnitude):
    numerator, denominator = magnitude.numerator, magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1
    return exponent


# reduced precision rounding

def rp_round(value, up):
    """RU (up=True) or RD (up=False) of an exact value to an RP bit pattern."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = -value if negative else value
    away_from_zero = up != negative
    sign = 0x80000000 if negative else 0
    exponent = _floor_log2(magnitude)

    if exponent < RP_MIN_EXPONENT:
        return sign | RP_MIN_NORMAL_BITS if away_from_zero else 0

    shift = RP_FRACTION_BITS - exponent
    numerator, denominator = magnitude.numerator, magnitude.denominator
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    significand, remainder = divmod(numerator, denominator)
    if remainder and away_from_zero:
        significand += 1
    if significand == 1 << (RP_FRACTION_BITS + 1):
        significand >>= 1
        exponent += 1
    if exponent > RP_MAX_EXPONENT:
        raise Unspecified(f"{float(value)} is beyond the RP range")
    fraction = significand - (1 << RP_FRACTION_BITS)
    return sign | ((exponent + 127) << 23) | (fraction << (23 - RP_FRACTION_BITS))


def rd(value):
    return rp_round(value, False)


def ru(value):
    return rp_round(value, True)


def rp_value(bits):
    return fp32_value(bits)


# input ranges

def _check_fp32(bits, name, nonzero=False):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0 and fraction == 0:
        if nonzero:
            raise Unspecified(f"{name} {bits:08x} must be nonzero")
        return
    if not (67 <= exponent <= 186 or (exponent == 187 and fraction == 0)):
        raise Unspecified(f"{name} {bits:08x} is outside [2^-60, 2^60]")


def check_ray(ray):
    names = ("org_x", "org_y", "org_z", "inv_x", "inv_y", "inv_z", "t_min", "t_max")
    for position, name in enumerate(names):
        _check_fp32(field(ray, 32 * position, 32), name, nonzero=name.startswith("inv"))


def check_node(node):
    for axis in range(3):
        _check_fp32(field(node, 32 * axis, 32), "base_" + "xyz"[axis])
        exponent = field(node, 96 + 8 * axis, 8)
        if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
            raise Unspecified(f"exp_{'xyz'[axis]} {exponent} is outside [67, 179]")


# node and ray fields

BOUNDS_OFFSET = (128, 176, 256, 304)
POINTER_OFFSET = 352


def child_bounds(node, child):
    """(lo, hi) per axis, each a tuple of three 8-bit values."""
    bounds = field(node, BOUNDS_OFFSET[child], 48)
    low = tuple(field(bounds, 8 * axis, 8) for axis in range(3))
    high = tuple(field(bounds, 24 + 8 * axis, 8) for axis in range(3))
    return low, high


def child_pointer(node, child):
    return field(node, POINTER_OFFSET + 32 * child, 32)


def pointer_valid(pointer):
    return bool(pointer >> 31)


def pointer_entry(pointer):
    """The stack entry of a pointer: (index, count)."""
    return field(pointer, 0, 24), field(pointer, 24, 4)


def ray_t_max(ray):
    return field(ray, 224, 32)


def ray_with_t_max(ray, t_max_bits):
    return (ray & ~(MASK32 << 224)) | (t_max_bits << 224)


def real_greater(a_bits, b_bits):
    return fp32_value(a_bits) > fp32_value(b_bits)


# exact dyadic values (significand, exponent) used by the slab test for speed

def _decode(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise Unspecified(f"fp32 {bits:08x} is not finite")
    if exponent == 0:
        significand, power = fraction, -149
    else:
        significand, power = (1 << 23) | fraction, exponent - 150
    return (-significand if bits >> 31 else significand), power


def _add(a, b):
    if a[1] > b[1]:
        a, b = b, a
    return a[0] + (b[0] << (b[1] - a[1])), a[1]


def _multiply(a, b):
    return a[0] * b[0], a[1] + b[1]


def _compare(a, b):
    difference = _add(a, (-b[0], b[1]))[0]
    return (difference > 0) - (difference < 0)


def _round(value, up):
    significand, power = value
    if significand == 0:
        return 0
    negative = significand < 0
    magnitude = -significand if negative else significand
    away_from_zero = up != negative
    sign = 0x80000000 if negative else 0
    length = magnitude.bit_length()
    exponent = length - 1 + power

    if exponent < RP_MIN_EXPONENT:
        return sign | RP_MIN_NORMAL_BITS if away_from_zero else 0

    shift = length - 1 - RP_FRACTION_BITS
    if shift > 0:
        kept = magnitude >> shift
        if away_from_zero and magnitude & ((1 << shift) - 1):
            kept += 1
    else:
        kept = magnitude << -shift
    if kept == 1 << (RP_FRACTION_BITS + 1):
        kept >>= 1
        exponent += 1
    if exponent > RP_MAX_EXPONENT:
        raise Unspecified(f"{significand} * 2^{power} is beyond the RP range")
    fraction = kept - (1 << RP_FRACTION_BITS)
    return sign | ((exponent + 127) << 23) | (fraction << (23 - RP_FRACTION_BITS))


# slab test

def slab_axis(node, ray, axis, low, high):
    """(t_near, t_far) RP bit patterns of one axis, from the quantized planes."""
    base = _decode(field(node, 32 * axis, 32))
    origin = _decode(field(ray, 32 * axis, 32))
    inverse = _decode(field(ray, 96 + 32 * axis, 32))
    scale_power = field(node, 96 + 8 * axis, 8) - 127

    difference = _add(base, (-origin[0], origin[1]))
    rel_dn = _decode(_round(difference, False))
    rel_up = _decode(_round(difference, True))
    inv_dn = _decode(_round(inverse, False))
    inv_up = _decode(_round(inverse, True))

    if inverse[0] > 0:
        d_near = _decode(_round(_add(rel_dn, (low, scale_power)), False))
        d_far = _decode(_round(_add(rel_up, (high, scale_power)), True))
    else:
        d_near = _decode(_round(_add(rel_up, (high, scale_power)), True))
        d_far = _decode(_round(_add(rel_dn, (low, scale_power)), False))

    near_factor = inv_dn if d_near[0] >= 0 else inv_up
    far_factor = inv_up if d_far[0] >= 0 else inv_dn
    return _round(_multiply(d_near, near_factor), False), _round(_multiply(d_far, far_factor), True)


def slab_child(node, ray, child, check=True):
    """Slab test of one child: (hit, t_entry FP32 bits).

    t_entry is returned whether or not the child is hit. It is t_min only when
    t_min is strictly greater than every t_near; on a tie the RP value is
    returned, which differs from t_min only for t_min = -0.
    """
    hit, entry_bits, _ = slab_detail(node, ray, child, check)
    return hit, entry_bits


def slab_detail(node, ray, child, check=True):
    """(hit, t_entry, t_exit) of one child, t_exit being the smallest t_far or t_max."""
    if check:
        check_ray(ray)
        check_node(node)

    low, high = child_bounds(node, child)
    near = []
    far = []
    for axis in range(3):
        t_near, t_far = slab_axis(node, ray, axis, low[axis], high[axis])
        near.append(t_near)
        far.append(t_far)

    entry_bits = near[0]
    for bits in near[1:] + [field(ray, 192, 32)]:
        if _compare(_decode(bits), _decode(entry_bits)) > 0:
            entry_bits = bits

    exit_bits = field(ray, 224, 32)
    for bits in far:
        if _compare(_decode(bits), _decode(exit_bits)) < 0:
            exit_bits = bits

    hit = pointer_valid(child_pointer(node, child)) and _compare(_decode(entry_bits), _decode(exit_bits)) <= 0
    return hit, entry_bits, exit_bits


def slab_node(node, ray, check=True):
    if check:
        check_ray(ray)
        check_node(node)
    return [slab_child(node, ray, child, False) for child in range(4)]


def push_order(node, ray, check=True):
    """Hit children as (child, entry), farthest first, so the nearest is pushed last."""
    hits = []
    for child, (hit, entry_bits) in enumerate(slab_node(node, ray, check)):
        if hit:
            hits.append((fp32_value(entry_bits), child, entry_bits))
    hits.sort(key=lambda item: (item[0], item[1]), reverse=True)
    return [(child, entry_bits) for _, child, entry_bits in hits]


# triangle unit of the testbench

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def rotate_left32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def triangle_unit(leaf_index, count, ray):
    """The testbench's triangle unit: (hit, t FP32 bits).

    A deterministic function of the leaf index (address less LEAF_BASE, over
    64), the count and the origin bits of the request's ray record. The
    candidate distance lies in [1, 256); it is reported as a hit only inside
    the request's [t_min, t_max].
    """
    seed = (leaf_index & 0xFFFFFF) ^ (count << 24)
    seed ^= field(ray, 0, 32)
    seed ^= rotate_left32(field(ray, 32, 32), 8)
    seed ^= rotate_left32(field(ray, 64, 32), 16)
    hash_value = mix32(seed)

    candidate = (hash_value & 0xF) < count
    exponent = 127 + ((hash_value >> 4) & 0x7)
    t_bits = (exponent << 23) | ((hash_value >> 7) & 0x7FFFFF)
    t = fp32_value(t_bits)
    inside = fp32_value(field(ray, 192, 32)) <= t <= fp32_value(ray_t_max(ray))
    if candidate and inside:
        return True, t_bits
    return False, 0


# traversal

class Config:
    def __init__(self, node_base=0, leaf_base=0, root_index=0):
        self.node_base = node_base & ~0x3F & MASK32
        self.leaf_base = leaf_base & ~0x3F & MASK32
        self.root_index = root_index & 0xFFFFFF

    def node_address(self, index):
        return (self.node_base + index * 64) & MASK32

    def leaf_address(self, index):
        return (self.leaf_base + index * 64) & MASK32


class Trace:
    def __init__(self):
        self.t_bits = 0
        self.hit = False
        self.overflow = False
        self.box_visits = 0
        self.leaf_visits = 0
        self.leaf_hits = 0
        self.max_depth = 0
        self.node_addresses = []
        self.leaf_requests = []

    def result(self):
        return self.t_bits, self.hit, self.overflow


def trace_ray(ray, nodes, config=None, triangle=triangle_unit, stack_entries=STACK_ENTRIES,
              max_steps=1 << 20, reorder=None):
    """Traverse one ray; nodes maps a node index to its 512-bit record.

    Returns a Trace whose result() is (result_t bits, result_hit, result_overflow).
    reorder(node_index, order), when given, may change a visit's push order, for
    finding rays whose result depends on it.
    """
    config = config or Config()
    trace = Trace()
    t_max_bits = ray_t_max(ray)
    stack = [(config.root_index, 0)]

    for _ in range(max_steps):
        if not stack:
            break
        index, count = stack.pop()
        current = ray_with_t_max(ray, t_max_bits)

        if count == 0:
            address = config.node_address(index)
            trace.node_addresses.append(address)
            trace.box_visits += 1
            node = nodes[index]
            order = push_order(node, current)
            if reorder is not None:
                order = reorder(index, order)
            for child, _ in order:
                stack.append(pointer_entry(child_pointer(node, child)))
                if len(stack) > stack_entries:
                    del stack[0]
                    trace.overflow = True
            trace.max_depth = max(trace.max_depth, len(stack))
        else:
            address = config.leaf_address(index)
            trace.leaf_requests.append((address, count, t_max_bits))
            trace.leaf_visits += 1
            hit, t_bits = triangle(index, count, current)
            if hit:
                t_max_bits = t_bits
                trace.hit = True
                trace.leaf_hits += 1
    else:
        raise RuntimeError("traversal did not end")

    trace.t_bits = t_max_bits
    return trace


def make_ray(origin, inverse, t_min, t_max):
    """Pack a ray record from FP32 bit patterns."""
    words = list(origin) + list(inverse) + [t_min, t_max]
    ray = 0
    for position, word in enumerate(words):
        ray |= (word & MASK32) << (32 * position)
    return ray


def make_node(base, exponents, children):
    """Pack a node record.

    base: three FP32 bit patterns; exponents: three biased exponents;
    children: up to four (low, high, pointer) with low and high three 8-bit
    values each and pointer the 32-bit child pointer.
    """
    node = 0
    for axis in range(3):
        node |= (base[axis] & MASK32) << (32 * axis)
        node |= (exponents[axis] & 0xFF) << (96 + 8 * axis)
    for child, (low, high, pointer) in enumerate(children):
        bounds = 0
        for axis in range(3):
            bounds |= (low[axis] & 0xFF) << (8 * axis)
            bounds |= (high[axis] & 0xFF) << (24 + 8 * axis)
        node |= bounds << BOUNDS_OFFSET[child]
        node |= (pointer & MASK32) << (POINTER_OFFSET + 32 * child)
    return node


def make_pointer(index, count=0, valid=True):
    return (int(valid) << 31) | ((count & 0xF) << 24) | (index & 0xFFFFFF)


# configuration registers and the core's applied copy

REGISTER_MASKS = {
    "node_base": 0xFFFFFFC0,
    "leaf_base": 0xFFFFFFC0,
    "root_index": 0x00FFFFFF,
}


class ConfigRegisters:
    """The registers, their handshakes to the core and STATUS.PENDING, event by event.

    The order of events is what matters, not their timing. core_reset() stands
    for the state from the fourth rising edge of fabric_clk after core_rst_n
    falls, core_release() for the state from the rise of PENDING after the
    release. PENDING is not specified in between. A new instance is an idle
    unit whose core holds the reset values.
    """

    def __init__(self):
        self.registers = dict.fromkeys(REGISTER_MASKS, 0)
        self.applied = Config()
        self.in_reset = False
        self.reload_left = 0
        self.on_the_way = []

    @property
    def pending(self):
        return not self.in_reset and bool(self.on_the_way)

    @property
    def configured(self):
        """The core holds the configuration, so ray_ready may rise."""
        return not self.in_reset and self.reload_left == 0

    def status(self):
        return int(self.pending)

    def read(self, name):
        return self.registers[name]

    def write(self, name, value):
        """Accept a write; True when it waits in its data phase for the handshakes before it.

        A waiting write completes when those end, or when a core reset ends them.
        """
        waits = self.pending
        value &= REGISTER_MASKS[name]
        self.registers[name] = value
        # in reset the value travels with the reload instead
        if not self.in_reset:
            self.on_the_way.append((name, value))
        return waits

    def core_reset(self):
        self.in_reset = True
        self.applied = Config()
        self.reload_left = 0
        self.on_the_way = []

    def core_release(self):
        # No write can complete while the reload is pending, so the values sent
        # are those the registers hold at the release.
        self.in_reset = False
        self.on_the_way = [(name, self.registers[name]) for name in REGISTER_MASKS]
        self.reload_left = len(REGISTER_MASKS)

    def deliver(self):
        """End the oldest handshake; returns the (name, value) applied by the core."""
        if not self.pending:
            raise ValueError("no handshake under way")
        name, value = self.on_the_way.pop(0)
        setattr(self.applied, name, value)
        if self.reload_left:
            self.reload_left -= 1
        return name, value

    def complete_reload(self):
        while self.reload_left:
            self.deliver()
