"""Self-test of the reference model."""

import random
import unittest
from pathlib import Path

import fp32
import gen_cases
import scenarios
from gen_cases import (INFINITY, MAX_FINITE, MAX_SUBNORMAL, MIN_NORMAL, MIN_SUBNORMAL, NEGATIVE_INFINITY,
                       NEGATIVE_ZERO, ONE, SPECIALS, ZERO, bits, half_step, negate, power)
from tracker import ABORT, COMBINE, DRAIN, FILL, IDLE, READY, ROWS, STATE_NAMES, Engine, ScenarioError

PAIRS = 200_000


def random_pairs(rng):
    """Random and special pairs with no NaN input."""
    def finite(value):
        return not fp32.is_nan(value)

    def pattern(biased_low, biased_high):
        return (rng.getrandbits(1) << 31) | (rng.randint(biased_low, biased_high) << 23) | rng.getrandbits(23)

    pairs = []

    # uniform bit patterns
    while len(pairs) < 80_000:
        a, b = rng.getrandbits(32), rng.getrandbits(32)
        if finite(a) and finite(b):
            pairs.append((a, b))

    # close exponents, for cancellation and rounding
    for _ in range(60_000):
        biased = rng.randint(1, 254)
        a = pattern(biased, biased)
        b = pattern(max(biased - 3, 0), min(biased + 3, 254))
        pairs.append((a, b))

    # exponents up to 26 apart, for the guard and sticky bits
    for _ in range(30_000):
        biased = rng.randint(27, 254)
        pairs.append((pattern(biased, biased), pattern(biased - 26, biased)))

    # subnormals and the smallest normals
    for _ in range(20_000):
        pairs.append((pattern(0, 3), pattern(0, 3)))

    # near overflow
    for _ in range(10_000):
        pairs.append((pattern(250, 254), pattern(240, 254)))

    # ties: a value and half its step, both signs
    for _ in range(10_000):
        biased = rng.randint(25, 254)
        value = (biased << 23) | rng.getrandbits(23)
        step = half_step(value)
        pairs.append((value | (rng.getrandbits(1) << 31), step | (rng.getrandbits(1) << 31)))

    # exact and near cancellation
    for _ in range(10_000):
        value = pattern(1, 253)
        pairs.append((value, negate(value) + rng.randint(-4, 4)))

    # every pair of special values, both orders
    specials = [value for value in SPECIALS if finite(value)]
    specials += [negate(value) for value in specials]
    for a in specials:
        for b in specials:
            pairs.append((a, b))

    return pairs


class AgainstNumpy(unittest.TestCase):
    def test_random_and_special_pairs(self):
        try:
            import numpy
        except ImportError:
            self.fail("numpy is needed to check the binary32 addition")

        pairs = random_pairs(random.Random(7))
        self.assertGreaterEqual(len(pairs), PAIRS)

        left = numpy.array([a for a, _ in pairs], dtype=numpy.uint32)
        right = numpy.array([b for _, b in pairs], dtype=numpy.uint32)
        with numpy.errstate(all="ignore"):
            total = (left.view(numpy.float32) + right.view(numpy.float32)).view(numpy.uint32)

        compared = 0
        mismatches = []
        for (a, b), reference in zip(pairs, total.tolist()):
            result = fp32.add(a, b)
            if fp32.is_nan(reference):
                # infinities of opposite sign, the only NaN from non-NaN inputs
                if result != fp32.CANONICAL_NAN:
                    mismatches.append((a, b, result, reference))
                continue
            compared += 1
            if result != reference:
                mismatches.append((a, b, result, reference))

        self.assertGreaterEqual(compared, PAIRS)
        self.assertEqual(mismatches[:5], [], f"{len(mismatches)} of {len(pairs)} pairs differ")


    def test_case_sums(self):
        try:
            import numpy
        except ImportError:
            self.fail("numpy is needed to check the binary32 addition")

        checked = 0
        for name, generator in gen_cases.CASES.items():
            mask, rows = generator()
            order = [c for c in range(8) if mask >> c & 1]
            expected = gen_cases.expect(mask, rows)
            for r in range(ROWS):
                for e in range(8):
                    values = [rows[c][r][e] for c in order]
                    if len(values) < 2 or any(fp32.is_nan(value) for value in values):
                        continue
                    with numpy.errstate(all="ignore"):
                        total = numpy.array(values[:1], dtype=numpy.uint32).view(numpy.float32)
                        for value in values[1:]:
                            total = total + numpy.array([value], dtype=numpy.uint32).view(numpy.float32)
                    reference = int(total.view(numpy.uint32)[0])
                    if fp32.is_nan(reference):
                        reference = fp32.CANONICAL_NAN
                    self.assertEqual(expected[r][e], reference, f"{name} row {r} element {e}")
                    checked += 1
        self.assertGreater(checked, 1000)


class HandCases(unittest.TestCase):
    def check(self, a, b, expected):
        self.assertEqual(fp32.add(a, b), expected, f"{a:08x} + {b:08x}")
        self.assertEqual(fp32.add(b, a), expected, f"{b:08x} + {a:08x}")

    def test_ties_to_even(self):
        one_ulp = ONE + 1
        self.check(ONE, power(-24), ONE)
        self.check(one_ulp, power(-24), ONE + 2)
        self.check(negate(ONE), negate(power(-24)), negate(ONE))
        self.check(power(100) + 1, power(76), power(100) + 2)
        self.check(power(-125), power(-149), power(-125))
        self.check(ONE, power(-24) + 1, one_ulp)
        self.check(ONE, power(-24) - 1, ONE)
        self.check(bits(3.0), power(-23), bits(3.0))

    def test_subnormal_results(self):
        self.check(MIN_SUBNORMAL, MIN_SUBNORMAL, 0x00000002)
        self.check(MAX_SUBNORMAL, MIN_SUBNORMAL, MIN_NORMAL)
        self.check(MIN_NORMAL, negate(MIN_SUBNORMAL), MAX_SUBNORMAL)
        self.check(0x00800001, negate(MIN_NORMAL), MIN_SUBNORMAL)
        self.check(negate(MIN_NORMAL), 0x00000010, 0x807FFFF0)

    def test_exact_cancellation(self):
        for value in (MIN_SUBNORMAL, ONE, MAX_FINITE, bits(1e8), 0x12345678):
            self.check(value, negate(value), ZERO)

    def test_signed_zeros(self):
        self.check(NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO)
        self.check(ZERO, NEGATIVE_ZERO, ZERO)
        self.check(ZERO, ZERO, ZERO)
        self.check(NEGATIVE_ZERO, negate(MIN_SUBNORMAL), negate(MIN_SUBNORMAL))
        self.check(ZERO, ONE, ONE)

    def test_overflow(self):
        self.check(MAX_FINITE, MAX_FINITE, INFINITY)
        self.check(negate(MAX_FINITE), negate(MAX_FINITE), NEGATIVE_INFINITY)
        self.check(MAX_FINITE, half_step(MAX_FINITE), INFINITY)
        self.check(MAX_FINITE, half_step(MAX_FINITE) - 1, MAX_FINITE)
        self.check(0x7F7FFFFE, half_step(MAX_FINITE), 0x7F7FFFFE)
        self.check(power(127), power(127), INFINITY)

    def test_infinities(self):
        self.check(INFINITY, NEGATIVE_INFINITY, fp32.CANONICAL_NAN)
        self.check(INFINITY, INFINITY, INFINITY)
        self.check(NEGATIVE_INFINITY, MAX_FINITE, NEGATIVE_INFINITY)
        self.check(INFINITY, NEGATIVE_ZERO, INFINITY)

    def test_nan_inputs(self):
        for nan in (0x7FC00000, 0x7FC12345, 0xFFC00001, 0x7F800001, 0x7FA5A5A5, 0xFFFFFFFF):
            for other in (ZERO, NEGATIVE_ZERO, ONE, INFINITY, NEGATIVE_INFINITY, nan, 0x7FC00001):
                self.check(nan, other, fp32.CANONICAL_NAN)


class RowSums(unittest.TestCase):
    def test_one_member_keeps_every_bit(self):
        for value in (0x7FC12345, 0x7F800001, 0xFFFFFFFF, NEGATIVE_ZERO, MIN_SUBNORMAL, NEGATIVE_INFINITY):
            self.assertEqual(fp32.sum_element([value]), value)

    def test_first_member_loaded_not_added(self):
        self.assertEqual(fp32.sum_element([NEGATIVE_ZERO, NEGATIVE_ZERO]), NEGATIVE_ZERO)
        self.assertEqual(fp32.sum_element([0x7FC12345, ONE]), fp32.CANONICAL_NAN)

    def test_ascending_order(self):
        big, small = bits(1e8), ONE
        self.assertEqual(fp32.sum_element([big, small, negate(big)]), ZERO)
        self.assertEqual(fp32.sum_element([big, negate(big), small]), ONE)
        self.assertEqual(fp32.sum_element([ONE, power(-24), power(-24)]), ONE)
        self.assertEqual(fp32.sum_element([power(-24), power(-24), ONE]), ONE + 1)

    def test_pack_order(self):
        row = [0x11111111 * (e + 1) for e in range(8)]
        word = fp32.pack_row(row)
        self.assertEqual(word & 0xFFFFFFFF, 0x11111111)
        self.assertEqual(fp32.unpack_row(word), row)


def started(mask=0xFF, limit=100):
    return scenarios.start(mask=mask, limit=limit)


class Tracker(unittest.TestCase):
    def test_flits_need_credit(self):
        engine = Engine()
        with self.assertRaises(ScenarioError):
            engine.row(0, 0, 0)
        engine.configure(enable=True, mask=0xFF)
        with self.assertRaises(ScenarioError):
            engine.row(0, 0, 0)
        engine.configure(enable=False)
        engine.configure(enable=True)
        engine.row(0, 0, 0)
        self.assertEqual(engine.slots[0].state, FILL)

    def test_core_reset_disarms(self):
        engine = started()
        engine.core_reset()
        engine.configure(enable=True, mask=0xFF)
        with self.assertRaises(ScenarioError):
            engine.row(0, 0, 0)

    def test_buffer_holds_two_rows(self):
        engine = started(mask=0x01)
        engine.parent(False)
        scenarios.send(engine, [0], 0)
        scenarios.send(engine, [0], 0, range(2), round_number=1)
        self.assertEqual(engine.slots[0].state, DRAIN)
        with self.assertRaises(ScenarioError):
            engine.flit(0, 0, 2, 0)

    def test_busy_slot_holds_rows(self):
        engine = started(mask=0x01)
        engine.parent(False)
        scenarios.send(engine, [0], 0)
        scenarios.send(engine, [0], 0, range(1), round_number=1)
        self.assertEqual(engine.slots[0].state, DRAIN)
        self.assertEqual(len(engine.links[0]), 1)
        engine.accept(31)
        self.assertEqual(engine.slots[0].state, DRAIN)
        engine.accept(1)
        self.assertEqual(engine.slots[0].state, FILL)
        self.assertEqual(engine.slots[0].children[0].position, 1)
        self.assertEqual(engine.errors, 0)

    def test_timer_restarts_at_accepted_rows_only(self):
        engine = started(mask=0x03, limit=100)
        engine.row(0, 0, 0)
        engine.wait(99)
        engine.row(0, 0, 1)
        engine.wait(99)
        engine.row(0, 0, 1)
        engine.row(2, 0, 0)
        self.assertEqual(engine.slots[0].state, FILL)
        engine.wait(1)
        self.assertEqual(engine.markers, [(0, 0x03)])
        self.assertEqual(engine.errors, 0x05)

    def test_limit_zero_never_times_out(self):
        engine = started(mask=0x03, limit=0)
        engine.row(0, 0, 0)
        engine.wait(1 << 24)
        self.assertEqual(engine.slots[0].state, FILL)
        with self.assertRaises(ScenarioError):
            engine.expire(0)

    def test_round_keeps_its_limit(self):
        engine = started(mask=0x03, limit=100)
        engine.row(0, 0, 0)
        engine.configure(limit=0)
        engine.wait(100)
        self.assertEqual(engine.markers, [(0, 0x03)])

    def test_abort_updates_members(self):
        engine = started(mask=0x1F, limit=10)
        scenarios.send(engine, [0], 0)
        for r in list(range(5)) + list(range(6, ROWS)):
            engine.row(1, 0, r)
        scenarios.send(engine, [2], 0, range(7))
        engine.slots[0].children[3].late = True
        engine.slots[0].children[4].lost = True
        engine.slots[0].children[6].position = 9
        engine.wait(10)

        children = engine.slots[0].children
        self.assertEqual(engine.markers, [(0, 0x1E)])
        self.assertEqual((children[0].position, children[0].late), (0, False))
        self.assertEqual((children[1].position, children[1].bad, children[1].late), (0, False, False))
        self.assertEqual((children[2].position, children[2].late), (7, True))
        self.assertEqual((children[3].lost, children[3].late), (True, False))
        self.assertTrue(children[4].lost)
        self.assertEqual(children[6].position, 9)
        self.assertEqual(engine.lost_mask(), 0x18)
        self.assertEqual(engine.last_abort, (0, 0x1E))

    def test_lost_rows_dropped_quietly(self):
        engine = started(mask=0x03, limit=10)
        engine.slots[0].children[1].lost = True
        engine.row(1, 0, 0)
        self.assertEqual((engine.slots[0].state, engine.errors), (IDLE, 0))
        scenarios.send(engine, [0, 1], 0)
        self.assertEqual(engine.slots[0].state, FILL)
        engine.wait(10)
        self.assertEqual(engine.markers, [(0, 0x02)])
        self.assertEqual(engine.rounds, [])

    def test_late_rows_held_in_abort(self):
        engine = started(mask=0x03, limit=10)
        engine.parent(False)
        scenarios.send(engine, [0], 0)
        scenarios.send(engine, [1], 0, range(30))
        engine.wait(10)
        engine.row(1, 0, 30)
        self.assertEqual((engine.slots[0].state, engine.late_count), (ABORT, 0))
        engine.accept()
        engine.row(1, 0, 31)
        self.assertEqual((engine.slots[0].state, engine.late_count), (IDLE, 2))
        self.assertFalse(engine.slots[0].children[1].late)

    def test_clear(self):
        engine = started(limit=10)
        scenarios.send(engine, [0], 0, range(3))
        engine.wait(10)
        engine.row(1, 0, 0)
        engine.clear(status=True)
        self.assertEqual((engine.errors, engine.late_count, engine.aborts, engine.last_abort), (0, 0, 0, None))
        self.assertTrue(engine.slots[0].children[1].late)
        engine.clear(children=0x02)
        self.assertFalse(engine.slots[0].children[1].late)
        self.assertTrue(engine.slots[0].children[0].late)

    def test_results_follow_member_order(self):
        engine = started(mask=0x52)
        scenarios.send(engine, [6, 4, 1], 2)
        self.assertEqual(len(engine.rounds), 1)
        for r, result in enumerate(engine.rounds[0]["rows"]):
            rows = [scenarios.row_data(c, r, 0) for c in (1, 4, 6)]
            self.assertEqual(result, fp32.sum_rows(rows))


class JudgingTable(unittest.TestCase):
    def late_child(self, delivered, limit=10):
        engine = started(mask=0x03, limit=limit)
        scenarios.send(engine, [0], 0)
        scenarios.send(engine, [1], 0, range(delivered))
        engine.wait(limit)
        self.assertTrue(engine.slots[0].children[1].late)
        self.assertEqual(engine.slots[0].state, IDLE)
        return engine

    def test_case_01_busy_slot_holds(self):
        for state in (READY, COMBINE, DRAIN, ABORT):
            with self.subTest(state=STATE_NAMES[state]):
                engine = started(mask=0x01)
                slot = engine.slots[0]
                slot.state = state
                engine.row(0, 0, 0)
                self.assertEqual((len(engine.links[0]), slot.children[0].position, engine.errors), (1, 0, 0))
                slot.state = IDLE
                engine.settle()
                self.assertEqual((len(engine.links[0]), slot.state, slot.children[0].position), (0, FILL, 1))

    def test_case_02_lost_child_dropped(self):
        engine = started(mask=0x03)
        child = engine.slots[0].children[1]
        child.lost = True
        engine.row(1, 0, 0)
        engine.row(1, 0, 7)
        self.assertEqual((len(engine.links[1]), engine.slots[0].state, engine.errors), (0, IDLE, 0))
        self.assertEqual((child.position, child.lost), (0, True))

    def test_case_03_late_rows(self):
        engine = self.late_child(10)
        child = engine.slots[0].children[1]
        engine.row(1, 0, 10)
        self.assertEqual((child.position, child.late, engine.late_count, engine.errors), (11, True, 1, 0))
        engine.row(1, 0, 20)
        self.assertEqual((child.position, child.late, engine.late_count, engine.errors), (21, True, 1, 0x02))
        scenarios.send(engine, [1], 0, range(21, ROWS))
        self.assertEqual((child.position, child.late, engine.late_count), (0, False, 12))
        self.assertEqual(engine.slots[0].state, IDLE)

        engine = self.late_child(10)
        child = engine.slots[0].children[1]
        engine.row(1, 0, 31)
        self.assertEqual((child.position, child.late, engine.late_count, engine.errors), (0, False, 0, 0x02))

        engine = self.late_child(0)
        child = engine.slots[0].children[1]
        engine.row(1, 0, 0)
        self.assertEqual((child.position, child.late, engine.late_count, engine.errors), (1, True, 1, 0))

    def test_case_04_late_repeat(self):
        for delivered in (1, 10, 31):
            with self.subTest(delivered=delivered):
                engine = self.late_child(delivered)
                child = engine.slots[0].children[1]
                engine.row(1, 0, delivered - 1)
                self.assertEqual((child.position, child.late, engine.late_count, engine.errors),
                                 (delivered, True, 0, 0x02))
                self.assertEqual(engine.slots[0].state, IDLE)
                engine.row(1, 0, delivered)
                self.assertEqual((child.position, engine.late_count), ((delivered + 1) % ROWS, 1))

    def test_case_05_late_rows_given_up(self):
        engine = self.late_child(10)
        child = engine.slots[0].children[1]
        engine.row(1, 0, 0, [7] * 8)
        self.assertEqual((child.position, child.late, engine.late_count, engine.errors), (1, False, 0, 0))
        self.assertEqual(engine.slots[0].state, FILL)
        self.assertEqual(engine.memory[1][0][0], [7] * 8)

        engine = self.late_child(10)
        child = engine.slots[0].children[1]
        engine.row(1, 0, 8)
        self.assertEqual((child.position, child.late, child.bad, engine.errors), (9, False, True, 0x02))
        self.assertEqual(engine.slots[0].state, FILL)

        engine = self.late_child(10)
        child = engine.slots[0].children[1]
        engine.configure(mask=0x01)
        engine.row(1, 0, 0)
        self.assertEqual((child.position, child.late, engine.errors), (0, False, 0x02))
        self.assertEqual(engine.slots[0].state, IDLE)

    def test_case_06_not_in_round(self):
        engine = started(mask=0x03)
        engine.row(2, 0, 0)
        self.assertEqual((len(engine.links[2]), engine.slots[0].state, engine.errors), (0, IDLE, 0x04))

        engine = started(mask=0x03)
        engine.row(0, 0, 0)
        engine.row(2, 0, 0)
        self.assertEqual((len(engine.links[2]), engine.errors), (0, 0x04))

        engine = started(mask=0x03)
        slot = engine.slots[0]
        engine.row(0, 0, 0)
        engine.configure(mask=0x07)
        engine.row(2, 0, 0)
        self.assertEqual((len(engine.links[2]), engine.errors), (1, 0))
        scenarios.send(engine, [0], 0, range(1, ROWS))
        scenarios.send(engine, [1], 0)
        self.assertEqual(len(engine.rounds), 1)
        self.assertEqual((len(engine.links[2]), slot.state, slot.round_mask, slot.children[2].position),
                         (0, FILL, 0x07, 1))

    def test_case_07_round_ahead_held(self):
        engine = started(mask=0x03)
        slot = engine.slots[0]
        scenarios.send(engine, [0], 0)
        engine.row(0, 0, 0, [5] * 8)
        self.assertEqual((len(engine.links[0]), slot.children[0].position, engine.errors), (1, ROWS, 0))
        scenarios.send(engine, [1], 0)
        self.assertEqual(len(engine.rounds), 1)
        self.assertEqual((len(engine.links[0]), slot.state, slot.children[0].position), (0, FILL, 1))
        self.assertEqual(engine.memory[0][0][0], [5] * 8)

    def test_case_08_next_row(self):
        engine = started(mask=0x03, limit=100)
        slot = engine.slots[0]
        engine.row(0, 0, 0, [3] * 8)
        engine.configure(mask=0xFF, limit=5)
        self.assertEqual((slot.state, slot.round_mask, slot.limit, slot.children[0].position),
                         (FILL, 0x03, 100, 1))
        self.assertEqual(engine.memory[0][0][0], [3] * 8)
        engine.wait(60)
        engine.row(0, 0, 1)
        self.assertEqual(slot.timer, 0)
        engine.wait(60)
        self.assertEqual((slot.state, engine.errors), (FILL, 0))

        engine = started(mask=0x03, limit=100)
        slot = engine.slots[0]
        engine.row(0, 0, 0)
        engine.row(0, 0, 2)
        engine.clear(status=True)
        engine.wait(60)
        engine.row(0, 0, 3, [3] * 8)
        self.assertEqual((slot.children[0].position, slot.children[0].bad, engine.errors), (4, True, 0))
        self.assertIsNone(engine.memory[0][0][3])
        engine.wait(40)
        self.assertEqual(engine.markers, [(0, 0x03)])

    def test_case_09_repeat(self):
        engine = started(mask=0x03, limit=100)
        child = engine.slots[0].children[0]
        scenarios.send(engine, [0], 0, range(5))
        engine.wait(60)
        engine.row(0, 0, 4, [9] * 8)
        self.assertEqual((child.position, child.bad, engine.errors), (5, False, 0x01))
        self.assertNotEqual(engine.memory[0][0][4], [9] * 8)
        engine.wait(40)
        self.assertEqual(engine.markers, [(0, 0x03)])

        engine = started(mask=0x03)
        slot = engine.slots[0]
        engine.row(0, 0, 31)
        self.assertEqual((slot.state, slot.children[0].position, engine.errors), (IDLE, 0, 0x01))

    def test_case_10_rows_lost(self):
        engine = started(mask=0x03, limit=100)
        slot = engine.slots[0]
        child = slot.children[0]
        engine.row(0, 0, 3)
        self.assertEqual((slot.state, slot.round_mask, child.position, child.bad, engine.errors),
                         (FILL, 0x03, 4, True, 0x01))
        self.assertIsNone(engine.memory[0][0][3])
        engine.clear(status=True)
        engine.row(0, 0, 4)
        self.assertEqual((child.position, engine.errors), (5, 0))
        engine.row(0, 0, 9)
        self.assertEqual((child.position, child.bad, engine.errors), (10, True, 0x01))
        engine.row(0, 0, 31)
        self.assertEqual(child.position, ROWS)
        engine.wait(100)
        self.assertEqual(engine.markers, [(0, 0x03)])
        self.assertEqual((child.position, child.bad, child.late), (0, False, False))

    def test_case_11_next_round_started(self):
        engine = started(mask=0x03, limit=100)
        slot = engine.slots[0]
        child = slot.children[0]
        scenarios.send(engine, [1], 0)
        scenarios.send(engine, [0], 0, range(10))
        engine.wait(60)
        engine.row(0, 0, 0, [4] * 8)
        self.assertEqual((len(engine.links[0]), slot.state, child.position, child.bad, engine.errors),
                         (1, FILL, ROWS, True, 0x01))
        engine.wait(40)
        self.assertEqual(engine.markers, [(0, 0x01)])
        self.assertEqual((len(engine.links[0]), slot.state, child.position, child.bad, child.late),
                         (0, FILL, 1, False, False))
        self.assertEqual(engine.memory[0][0][0], [4] * 8)

    def test_abort_clears_bad(self):
        engine = started(mask=0x07, limit=10)
        children = engine.slots[0].children
        engine.row(0, 0, 0)
        engine.row(0, 0, 5)
        children[1].position = 4
        children[1].late = True
        children[1].bad = True
        engine.wait(10)
        self.assertEqual(engine.markers, [(0, 0x07)])
        self.assertEqual((children[0].position, children[0].late, children[0].bad), (6, True, False))
        self.assertEqual((children[1].position, children[1].late, children[1].bad, children[1].lost),
                         (0, False, False, True))
        self.assertEqual((children[2].position, children[2].late), (0, True))


EXPECTED = {
    "a": {"markers": [0x20], "late": 21, "errors": 0x00, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "b": {"markers": [0x04], "late": 0, "errors": 0x04, "lost_seen": 0x00, "lost": 0x00, "rounds": 0},
    "c": {"markers": [0x08] * 3, "late": 0, "errors": 0x00, "lost_seen": 0x08, "lost": 0x00, "rounds": 1},
    "d": {"markers": [0x40], "late": 0, "errors": 0x40, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "e": {"markers": [], "late": 0, "errors": 0x00, "lost_seen": 0x00, "lost": 0x00, "rounds": 2},
    "f": {"markers": [], "late": 0, "errors": 0x00, "lost_seen": 0x00, "lost": 0x00, "rounds": 2},
    "g": {"markers": [], "late": 0, "errors": 0x40, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "h": {"markers": [0x02], "late": 0, "errors": 0x00, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "i": {"markers": [0x80], "late": 17, "errors": 0x80, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "j": {"markers": [0x04] * 2, "late": 31, "errors": 0x04, "lost_seen": 0x00, "lost": 0x00, "rounds": 0},
    "k": {"markers": [0x01], "late": 0, "errors": 0x01, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "l": {"markers": [], "late": 0, "errors": 0x00, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "m": {"markers": [0x10], "late": 31, "errors": 0x10, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "n": {"markers": [0x40], "late": 0, "errors": 0x40, "lost_seen": 0x00, "lost": 0x00, "rounds": 1},
    "o": {"markers": [], "late": 0, "errors": 0x08, "lost_seen": 0x00, "lost": 0x00, "rounds": 2},
}

# round numbers of the row data of each completed round, and their masks
COMPLETED = {
    "a": [1], "b": [], "c": [3], "d": [1], "e": [0, 1], "f": [0, 1],
    "g": [0], "h": [1], "i": [1], "j": [], "k": [1], "l": [1], "m": [1], "n": [1], "o": [0, 1],
}
ROUND_MASKS = {"c": [0xF7], "e": [0x03, 0x07], "g": [0x0F]}


class Scenarios(unittest.TestCase):
    def test_outcomes(self):
        self.assertEqual(sorted(EXPECTED), [scenario.letter for scenario in scenarios.SCENARIOS])
        for scenario in scenarios.SCENARIOS:
            with self.subTest(scenario=scenario.letter):
                result = scenarios.outcome(scenario)
                observed = dict(result, rounds=len(result["rounds"]))
                del observed["engine"]
                self.assertEqual(observed, EXPECTED[scenario.letter], "\n".join(result["engine"].trace))

    def test_completed_rounds_sum_their_own_rows(self):
        for scenario in scenarios.SCENARIOS:
            result = scenarios.outcome(scenario)
            numbers = COMPLETED[scenario.letter]
            masks = [done["mask"] for done in result["rounds"]]
            self.assertEqual(masks, ROUND_MASKS.get(scenario.letter, [0xFF] * len(numbers)))
            for number, (round_number, done) in enumerate(zip(numbers, result["rounds"])):
                order = [c for c in range(8) if done["mask"] >> c & 1]
                for r, result_row in enumerate(done["rows"]):
                    rows = [scenarios.row_data(c, r, round_number) for c in order]
                    self.assertEqual(result_row, fp32.sum_rows(rows), f"{scenario.letter} round {number} row {r}")


class GeneratedCases(unittest.TestCase):
    def test_files_are_current(self):
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name, lines in gen_cases.all_files().items():
            with self.subTest(file=name):
                path = folder / name
                self.assertTrue(path.is_file(), f"{path} is missing, run model/gen_cases.py")
                self.assertEqual(path.read_text(), "\n".join(lines) + "\n", f"{path} is stale")

    def test_layout(self):
        files = gen_cases.all_files()
        for name, generator in gen_cases.CASES.items():
            rows = files[f"{name}.rows.hex"]
            expect = files[f"{name}.expect.hex"]
            mask = files[f"{name}.mask.hex"]
            for lines, count, width in ((rows, 256, 64), (expect, 32, 64), (mask, 1, 2)):
                self.assertEqual(lines[0], gen_cases.HEADER)
                self.assertEqual(len(lines), count + 1)
                self.assertTrue(all(len(line) == width for line in lines[1:]))

    def test_one_member_rows_pass_through(self):
        files = gen_cases.all_files()
        rows = files["one_member.rows.hex"][1:]
        self.assertEqual(files["one_member.expect.hex"][1:], rows[4 * 32:5 * 32])

    def test_three_members_depend_on_order(self):
        mask, rows = gen_cases.three_members_order()
        dependent = 0
        for r in range(ROWS):
            for e in range(8):
                x0, x1, x7 = rows[0][r][e], rows[1][r][e], rows[7][r][e]
                in_order = fp32.add(fp32.add(x0, x1), x7)
                if in_order != fp32.add(fp32.add(x7, x1), x0) or in_order != fp32.add(fp32.add(x0, x7), x1):
                    dependent += 1
        self.assertEqual(dependent, ROWS * 8)


if __name__ == "__main__":
    unittest.main()
