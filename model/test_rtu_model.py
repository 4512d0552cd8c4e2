import random
import unittest
from fractions import Fraction

import rtu_model as model

ONE = 0x3F800000
HALF = 0x3F000000
BIG = 0x42C80000


def box(low, high, pointer=None):
    return low, high, model.make_pointer(5) if pointer is None else pointer


class WorkedAtElevenBits(unittest.TestCase):
    # these cases were worked by hand for 11 fraction bits; the arithmetic takes
    # the width as a parameter, and the project's 7 bits are covered by the slab vectors
    def setUp(self):
        self.saved_fraction_bits = model.RP_FRACTION_BITS
        model.RP_FRACTION_BITS = 11

    def tearDown(self):
        model.RP_FRACTION_BITS = self.saved_fraction_bits


class Rounding(WorkedAtElevenBits):
    def test_third(self):
        self.assertEqual(model.rd(Fraction(1, 3)), 0x3EAAA000)
        self.assertEqual(model.ru(Fraction(1, 3)), 0x3EAAB000)
        self.assertEqual(model.rd(Fraction(-1, 3)), 0xBEAAB000)
        self.assertEqual(model.ru(Fraction(-1, 3)), 0xBEAAA000)

    def test_exact_values_keep_their_bits(self):
        for bits in (ONE, 0x3FC01000, 0xC1000000, 0x00800000, 0x7F7FF000):
            value = model.fp32_value(bits)
            self.assertEqual(model.rd(value), bits)
            self.assertEqual(model.ru(value), bits)

    def test_carry_into_exponent(self):
        self.assertEqual(model.ru(Fraction(2) - Fraction(1, 2 ** 20)), 0x40000000)
        self.assertEqual(model.rd(Fraction(2) - Fraction(1, 2 ** 20)), 0x3FFFF000)

    def test_zero_is_positive(self):
        self.assertEqual(model.rd(Fraction(0)), 0)
        self.assertEqual(model.ru(Fraction(-1, 2 ** 140)), 0)

    def test_tiny(self):
        tiny = Fraction(1, 2 ** 140)
        self.assertEqual(model.rd(tiny), 0)
        self.assertEqual(model.ru(tiny), 0x00800000)
        self.assertEqual(model.rd(-tiny), 0x80800000)
        self.assertEqual(model.rd(Fraction(-3, 2 ** 128)), 0x80800000)

    def test_fast_path_agrees(self):
        rng = random.Random(3)
        for _ in range(2000):
            significand = rng.randint(-(1 << 40), 1 << 40)
            power = rng.randint(-200, 80)
            value = Fraction(significand) * Fraction(2) ** power
            for up in (False, True):
                self.assertEqual(model._round((significand, power), up), model.rp_round(value, up))

    def test_overflow_is_unspecified(self):
        with self.assertRaises(model.Unspecified):
            model.ru(Fraction(2) ** 128 - 1)


class SlabChild(WorkedAtElevenBits):
    def node(self, base, exponents, children):
        return model.make_node(base, exponents, children)

    def test_unit_box(self):
        node = self.node((0, 0, 0), (127, 127, 127), [box((1, 1, 1), (2, 2, 2))])
        ray = model.make_ray((0, 0, 0), (ONE, ONE, ONE), 0, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (True, ONE))

    def test_inverse_third(self):
        # inv_dn = 2730/8192, inv_up = 2731/8192; 3 * inv_dn = 4095/4096 exactly,
        # 6 * inv_up = 2 + 2^-12, which rounds up to 2 + 2^-10
        node = self.node((0, 0, 0), (127, 127, 127), [box((3, 0, 0), (6, 255, 255))])
        ray = model.make_ray((0, 0, 0), (0x3EAAAAAB, ONE, ONE), 0, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (True, 0x3F7FF000))
        cut = model.make_ray((0, 0, 0), (0x3EAAAAAB, ONE, ONE), 0, 0x40001000)
        self.assertEqual(model.slab_child(node, cut, 0), (True, 0x3F7FF000))
        below = model.make_ray((0, 0, 0), (0x3EAAAAAB, ONE, ONE), 0, 0x3F7FE000)
        self.assertEqual(model.slab_child(node, below, 0), (False, 0x3F7FF000))

    def test_negative_inverse(self):
        # x: near plane is hi, d_near = -8 times inv_up = -1 gives 8; far -9 gives 9
        node = self.node((0, 0, 0), (127, 127, 127), [box((1, 0, 0), (2, 255, 255))])
        origin = (model.fp32_from_float(10.0), HALF, HALF)
        inverse = (0xBF800000, ONE, ONE)
        ray = model.make_ray(origin, inverse, 0, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (True, 0x41000000))
        short = model.make_ray(origin, inverse, 0, model.fp32_from_float(7.0))
        self.assertEqual(model.slab_child(node, short, 0), (False, 0x41000000))
        late = model.make_ray(origin, inverse, 0x41000001, BIG)
        self.assertEqual(model.slab_child(node, late, 0), (True, 0x41000001))
        past = model.make_ray(origin, inverse, 0x41100001, BIG)
        self.assertEqual(model.slab_child(node, past, 0), (False, 0x41100001))

    def test_base_rounding(self):
        # rel_dn = 1, rel_up = 1 + 2^-11; far plane 128 * 2^-8 = 0.5
        node = self.node((0x3F800001, 0, 0), (119, 127, 127), [box((0, 0, 0), (128, 255, 255))])
        ray = model.make_ray((0, HALF, HALF), (ONE, ONE, ONE), 0, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (True, ONE))
        edge = model.make_ray((0, HALF, HALF), (ONE, ONE, ONE), 0x3FC01000, BIG)
        self.assertEqual(model.slab_child(node, edge, 0), (True, 0x3FC01000))
        beyond = model.make_ray((0, HALF, HALF), (ONE, ONE, ONE), 0x3FC01001, BIG)
        self.assertEqual(model.slab_child(node, beyond, 0), (False, 0x3FC01001))

    def test_tiny_entry(self):
        # rel = -2^-83 and inv = 2^-60, so t_near_x = RD(-2^-143) = -2^-126
        node = self.node((0x21800000, 0, 0), (67, 127, 127), [box((0, 0, 0), (255, 255, 255))])
        ray = model.make_ray((0x21800001, HALF, HALF), (0x21800000, ONE, ONE), 0xBF800000, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (True, 0x80800000))

    def test_invalid_child(self):
        pointer = model.make_pointer(5, valid=False)
        node = self.node((0, 0, 0), (127, 127, 127), [box((1, 1, 1), (2, 2, 2), pointer)])
        ray = model.make_ray((0, 0, 0), (ONE, ONE, ONE), 0, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (False, ONE))

    def test_children_positions(self):
        children = [box((c, c, c), (c + 1, c + 1, c + 1), model.make_pointer(c)) for c in range(1, 5)]
        node = self.node((0, 0, 0), (127, 127, 127), children)
        ray = model.make_ray((0, 0, 0), (ONE, ONE, ONE), 0, BIG)
        for child in range(4):
            expected = model.fp32_from_float(float(child + 1))
            self.assertEqual(model.slab_child(node, ray, child), (True, expected))
        self.assertEqual([c for c, _ in model.push_order(node, ray)], [3, 2, 1, 0])

    def test_out_of_range_input(self):
        node = self.node((0, 0, 0), (66, 127, 127), [box((1, 1, 1), (2, 2, 2))])
        ray = model.make_ray((0, 0, 0), (ONE, ONE, ONE), 0, BIG)
        with self.assertRaises(model.Unspecified):
            model.slab_child(node, ray, 0)


class ProjectWidth(unittest.TestCase):
    # the same cases worked by hand for the project's 7 fraction bits
    def test_third(self):
        self.assertEqual(model.RP_FRACTION_BITS, 7)
        self.assertEqual(model.rd(Fraction(1, 3)), 0x3EAA0000)
        self.assertEqual(model.ru(Fraction(1, 3)), 0x3EAB0000)

    def test_carry_into_exponent(self):
        self.assertEqual(model.ru(Fraction(2) - Fraction(1, 2 ** 20)), 0x40000000)
        self.assertEqual(model.rd(Fraction(2) - Fraction(1, 2 ** 20)), 0x3FFF0000)

    def test_inverse_third(self):
        # inv_dn = 170/512 and inv_up = 171/512; 3 * inv_dn = 255/256 exactly,
        # 6 * inv_up = 2 + 2^-8, which rounds up to 2 + 2^-6
        node = model.make_node((0, 0, 0), (127, 127, 127), [box((3, 0, 0), (6, 255, 255))])
        ray = model.make_ray((0, 0, 0), (0x3EAAAAAB, ONE, ONE), 0, BIG)
        self.assertEqual(model.slab_child(node, ray, 0), (True, 0x3F7F0000))
        cut = model.make_ray((0, 0, 0), (0x3EAAAAAB, ONE, ONE), 0, 0x40010000)
        self.assertEqual(model.slab_child(node, cut, 0), (True, 0x3F7F0000))
        below = model.make_ray((0, 0, 0), (0x3EAAAAAB, ONE, ONE), 0, 0x3F7EFFFF)
        self.assertEqual(model.slab_child(node, below, 0), (False, 0x3F7F0000))


class Conservative(unittest.TestCase):
    def random_value(self, rng, low_exp, high_exp, signed=True):
        value = rng.uniform(1, 2) * 2.0 ** rng.randint(low_exp, high_exp)
        if signed and rng.random() < 0.5:
            value = -value
        return model.fp32_from_float(value)

    def test_never_misses_an_exact_hit(self):
        rng = random.Random(7)
        for _ in range(400):
            base = [self.random_value(rng, -4, 6) for _ in range(3)]
            exponents = [rng.randint(120, 128) for _ in range(3)]
            low = [rng.randint(0, 200) for _ in range(3)]
            high = [lo + rng.randint(0, 55) for lo in low]
            node = model.make_node(base, exponents, [(low, high, model.make_pointer(1))])
            origin = [self.random_value(rng, -4, 6) for _ in range(3)]
            inverse = [self.random_value(rng, -6, 6) for _ in range(3)]
            ray = model.make_ray(origin, inverse, 0, self.random_value(rng, 0, 10, signed=False))
            hit, entry = model.slab_child(node, ray, 0)

            near, far = [], []
            for axis in range(3):
                position = model.fp32_value(base[axis])
                scale = Fraction(2) ** (exponents[axis] - 127)
                start = model.fp32_value(origin[axis])
                factor = model.fp32_value(inverse[axis])
                a = (position + low[axis] * scale - start) * factor
                b = (position + high[axis] * scale - start) * factor
                near.append(min(a, b))
                far.append(max(a, b))
            exact_entry = max(near + [Fraction(0)])
            exact_exit = min(far + [model.fp32_value(model.ray_t_max(ray))])
            self.assertLessEqual(model.fp32_value(entry), exact_entry)
            if exact_entry <= exact_exit:
                self.assertTrue(hit)


class Traversal(unittest.TestCase):
    def test_overflow_keeps_nine(self):
        # root hits four children, the nearest hits three, its nearest four;
        # only the root's farthest child (a leaf at the stack bottom) hits
        leaf = model.make_pointer(0, count=15)
        near_plane = [(10 + c, 0, 0) for c in range(4)]

        def children(pointers):
            return [((x, 0, 0), (x + 1, 255, 255), p) for (x, _, _), p in zip(near_plane, pointers)]

        miss_leaf = model.make_pointer(1, count=1)
        nodes = {
            0: model.make_node((0, 0, 0), (127,) * 3, children(
                [model.make_pointer(1), miss_leaf, miss_leaf, leaf])),
            1: model.make_node((0, 0, 0), (127,) * 3, children(
                [model.make_pointer(2), miss_leaf, miss_leaf])),
            2: model.make_node((0, 0, 0), (127,) * 3, children([miss_leaf] * 4)),
        }

        def triangle(index, count, ray):
            return (True, 0x42000000) if index == 0 else (False, 0)

        ray = model.make_ray((0, HALF, HALF), (ONE, ONE, ONE), 0, BIG)
        nine = model.trace_ray(ray, nodes, triangle=triangle)
        eight = model.trace_ray(ray, nodes, triangle=triangle, stack_entries=8)
        self.assertEqual(nine.result(), (0x42000000, True, False))
        self.assertEqual(nine.max_depth, 9)
        self.assertEqual(eight.result(), (BIG, False, True))


class ConfigurationRegisters(unittest.TestCase):
    def setUp(self):
        self.registers = model.ConfigRegisters()

    def applied(self):
        config = self.registers.applied
        return config.node_base, config.leaf_base, config.root_index

    def test_writes_wait_and_apply_in_order(self):
        self.assertEqual(self.registers.status(), 0)
        self.assertFalse(self.registers.write("node_base", 0x0A00_0000))
        self.assertEqual(self.registers.status(), 1)
        self.assertTrue(self.registers.write("node_base", 0x0B00_0000))
        self.assertTrue(self.registers.write("root_index", 0xFFFF_FFFF))
        self.assertEqual(self.registers.read("root_index"), 0x00FF_FFFF)
        self.assertEqual(self.registers.deliver(), ("node_base", 0x0A00_0000))
        self.assertEqual(self.registers.deliver(), ("node_base", 0x0B00_0000))
        self.assertEqual(self.registers.status(), 1)
        self.assertEqual(self.registers.deliver(), ("root_index", 0x00FF_FFFF))
        self.assertEqual(self.registers.status(), 0)
        self.assertEqual(self.applied(), (0x0B00_0000, 0, 0x00FF_FFFF))
        with self.assertRaises(ValueError):
            self.registers.deliver()

    def test_write_in_core_reset(self):
        self.registers.write("leaf_base", 0x0080_0000)
        self.registers.deliver()
        self.registers.core_reset()
        self.assertEqual(self.applied(), (0, 0, 0))
        self.assertEqual(self.registers.status(), 0)
        self.assertFalse(self.registers.write("node_base", 0x0234_8010))
        self.assertEqual(self.registers.status(), 0)
        self.assertEqual(self.registers.read("node_base"), 0x0234_8000)
        self.assertEqual(self.applied(), (0, 0, 0))
        self.assertFalse(self.registers.configured)

        self.registers.core_release()
        self.assertEqual(self.registers.status(), 1)
        self.assertFalse(self.registers.configured)
        self.registers.deliver()
        self.registers.deliver()
        self.assertEqual(self.registers.status(), 1)
        self.registers.deliver()
        self.assertEqual(self.registers.status(), 0)
        self.assertTrue(self.registers.configured)
        self.assertEqual(self.applied(), (0x0234_8000, 0x0080_0000, 0))

    def test_reset_ends_a_handshake(self):
        # the first value is cut off and the second was waiting; both reach the core with the reload
        self.assertFalse(self.registers.write("node_base", 0x0100_0000))
        self.assertTrue(self.registers.write("root_index", 7))
        self.registers.core_reset()
        self.assertEqual(self.registers.status(), 0)
        self.registers.core_release()
        self.registers.complete_reload()
        self.assertEqual(self.registers.status(), 0)
        self.assertEqual(self.applied(), (0x0100_0000, 0, 7))

    def test_write_during_reload_follows_it(self):
        self.registers.write("root_index", 3)
        self.registers.deliver()
        self.registers.core_reset()
        self.registers.core_release()
        self.assertTrue(self.registers.write("root_index", 9))
        self.registers.complete_reload()
        self.assertTrue(self.registers.configured)
        self.assertEqual(self.applied(), (0, 0, 3))
        self.assertEqual(self.registers.status(), 1)
        self.assertEqual(self.registers.deliver(), ("root_index", 9))
        self.assertEqual(self.registers.status(), 0)


if __name__ == "__main__":
    unittest.main()
