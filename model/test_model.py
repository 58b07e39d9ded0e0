# Model and schedule checks

import contextlib
import io
import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors
import nnt_model as nm
import schedule

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


class IntegerFunctions(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(nm.sat(200, 8), 127)
        self.assertEqual(nm.sat(-200, 8), -128)
        self.assertEqual(nm.sat(-128, 8), -128)
        self.assertEqual(nm.usat8(-1), 0)
        self.assertEqual(nm.usat8(300), 255)

    def test_round_half_up(self):
        self.assertEqual(nm.rnd(5, 1), 3)
        self.assertEqual(nm.rnd(-5, 1), -2)
        self.assertEqual(nm.rnd(-6, 2), -1)
        self.assertEqual(nm.rnd(7, 0), 7)

    def test_round_add_saturates_at_25_bits(self):
        self.assertEqual(nm.rnd((1 << 24) - 1, 1), (1 << 23) - 1)
        self.assertEqual(nm.rnd(-(1 << 24), 4), -(1 << 20))

    def test_layer_boundary(self):
        self.assertEqual(nm.fin(1000, 2, 4, 8), 65)
        self.assertEqual(nm.fin(30000, 0, 6, 8), 127)
        self.assertEqual(nm.fin(-30000, 0, 6, 8), -128)
        self.assertEqual(nm.fin(0, -128, 7, 12), -128)

    def test_accumulator_wraps_at_24_bits(self):
        self.assertEqual(nm.accumulate([1 << 22, 1 << 22]), -(1 << 23))

    def test_exponent_rounds_half_up(self):
        # Distances where a truncated shift gives one less
        for d, value in ((65, 16), (67, 15), (81, 8), (97, 4), (113, 2), (129, 1), (143, 1)):
            self.assertEqual(nm.exponent(d), value, f"d = {d}")
            self.assertEqual((256 - 8 * (d & 15)) >> (d >> 4), value - 1, f"d = {d}")

        # Distances where both agree
        for d, value in ((0, 256), (16, 128), (31, 68), (64, 16), (66, 15), (80, 8), (128, 1), (144, 0), (4095, 0)):
            self.assertEqual(nm.exponent(d), value, f"d = {d}")
            if d < 144:
                self.assertEqual((256 - 8 * (d & 15)) >> (d >> 4), value, f"d = {d}")

    def test_exponent_matches_exact_rounding(self):
        for d in range(4096):
            i, f = d >> 4, d & 15
            exact = math.floor(Fraction(256 - 8 * f, 1 << i) + Fraction(1, 2)) if i < 9 else 0
            self.assertEqual(nm.exponent(d), exact, f"d = {d}")


class Network(unittest.TestCase):
    def test_crossing_and_expert(self):
        track = nm.Track(phi=3, curv=-128)
        for seg in track.segments:
            seg.hit = 1
        features, _, expert = nm.preprocess(track, nm.Settings())
        self.assertEqual(nm.rnd(-128 * 16 + 48, 6), -31)
        self.assertEqual(features[0][0], 4 * 31)
        self.assertEqual(expert, 3)

        track.segments[2].hit = 0
        track.segments[1].hit = 0
        track.curv = 16
        self.assertEqual(nm.preprocess(track, nm.Settings())[2], 16 + 4 + 1)

    def test_softmax_two_keys(self):
        hit = [1, 1] + [0] * 7
        p, total, r = nm.softmax_row([0, 16] + [0] * 7, hit, nm.default_recip())
        self.assertEqual((total, r), (384, 1337))
        self.assertEqual(p[:2], [42, 84])

    def test_softmax_rounded_exponent(self):
        # A truncated exponent gives 15, a sum of 271 and RECIP[16], so p[0] would be 124
        hit = [1, 1] + [0] * 7
        p, total, r = nm.softmax_row([65, 0] + [0] * 7, hit, nm.default_recip())
        self.assertEqual((total, r), (272, 1872))
        self.assertEqual(p[:2], [117, 7])

    def test_tanh_interpolation(self):
        table = nm.default_tanh()
        self.assertEqual(table[0], 0xF000)
        self.assertEqual(nm.tanh_lookup(8, table), 30)

    def test_full_scale_output(self):
        # Every output weight -128 and every tanh output -2048 give half-sums of 2^22 and a sum of 2^23
        memory = nm.Memory()
        for address, data in nm.table_writes(gen_vectors.edge_tanh(), nm.default_recip()):
            memory.write(address, data)
        for address, data in nm.weight_writes(3, gen_vectors.full_scale_expert()):
            memory.write(address, data)
        track = nm.Track(curv=100)
        for seg in track.segments:
            seg.wire, seg.drift, seg.right, seg.hit = 127, 63, 1, 1
        result, trace = nm.infer(track, memory, nm.Settings())
        self.assertEqual(trace["y"], [-2048] * nm.HIDDEN)
        self.assertEqual(trace["out"][0], (1 << 23) >> 8)
        self.assertEqual((result.z, result.theta, result.fake), (2047, 511, 255))
        self.assertEqual(nm.sat(nm.rnd(nm.wrap(1 << 23, 24), 8), 12), -2048)

    def test_weight_rows_round_trip(self):
        weights = gen_vectors.random_expert(random.Random(1))
        self.assertEqual(nm.unpack_rows(nm.pack_rows(weights)), weights)
        writes = nm.weight_writes(1, weights)
        self.assertEqual(len(writes), 256)
        self.assertEqual(writes[7][0], 0x41C)

    def test_track_bus_round_trip(self):
        track = gen_vectors.make_track(random.Random(2), 99, -128, {1, 4})
        self.assertEqual(nm.Track.decode(track.encode()), track)


class LayerBoundary(unittest.TestCase):
    def test_lane_order_matches_definition(self):
        rng = random.Random(3)
        for _ in range(2000):
            total = rng.randint(-(1 << 23), (1 << 23) - 1) >> rng.randint(0, 23)
            bias = rng.randint(-128, 127)
            shift = rng.randrange(16)
            bits = rng.choice((8, 12))
            self.assertEqual(gen_vectors.boundary(total, bias, shift, bits), nm.fin(total, bias, shift, bits))

    def test_overflow_kinds(self):
        self.assertIsNone(gen_vectors.overflow_kind(4095 << 3, 3))
        self.assertEqual(gen_vectors.overflow_kind(4096 << 3, 3), "over")
        self.assertEqual(gen_vectors.overflow_kind(-4097 << 3, 3), "over")
        self.assertEqual(gen_vectors.overflow_kind(8192 << 3, 3), "beyond")
        self.assertEqual(gen_vectors.overflow_kind(-12288 << 3, 3), "beyond")
        self.assertIsNone(gen_vectors.overflow_kind(12288 << 3, 3))
        self.assertIsNone(gen_vectors.overflow_kind(1 << 23, 12))

    def test_probe_follows_model(self):
        memory, settings, tracks, _ = nm.load_case(CASES / "random")
        probe = gen_vectors.Probe(tracks[0], memory, settings)
        cases = probe.cases()
        self.assertTrue(cases)
        self.assertEqual(probe.run()[0], probe.result)


class Vectors(unittest.TestCase):
    def test_cases_match_model(self):
        for name in ("workload", "partial", "edge", "random", "shifts_a", "shifts_b"):
            memory, settings, tracks, expected = gen_vectors.load_case(CASES / name)
            print(f"checking {name}: {len(tracks)} tracks", file=sys.stderr)
            self.assertEqual([nm.infer(t, memory, settings[i])[0] for i, t in enumerate(tracks)], expected)
            self.assertEqual(len({t.track_id for t in tracks}), len(tracks))

    def test_edge_set_shows_exponent_rounding(self):
        memory, settings, tracks, expected = gen_vectors.load_case(CASES / "edge")
        truncated = gen_vectors.result_with_exponent(tracks[-1], memory, settings[-1], gen_vectors.truncated_exponent)
        self.assertEqual(expected[-1].expert, 0)
        self.assertNotEqual(truncated, expected[-1])

    def test_sweep_reaches_every_shift(self):
        for layer in nm.SHIFT_NAMES:
            seen = set()
            for name in ("shifts_a", "shifts_b"):
                _, settings, _, _ = gen_vectors.load_case(CASES / name)
                seen |= {s.shift(layer) for s in settings}
            self.assertEqual(seen, set(range(16)), f"S_{layer}")


class Schedule(unittest.TestCase):
    def run_check(self, *args):
        with contextlib.redirect_stdout(io.StringIO()) as text:
            code = schedule.main(list(args))
        return code, text.getvalue()

    def test_table_closes(self):
        code, text = self.run_check()
        self.assertEqual(code, 0, text)
        self.assertIn("largest slot 144 of 144 lanes, at most 18 of 18 in a group", text)

    def test_moved_layer_conflicts(self):
        code, text = self.run_check("--move", "values=-4")
        self.assertEqual(code, 1)
        self.assertIn("slot 14: lane 0 0 operands claimed by scores operands at 14, values operands at 14", text)
        self.assertIn("slot 16: lane 0 0 accumulator claimed by scores sum at 16, values sum at 16", text)

    def test_shared_select_conflicts(self):
        code, text = self.run_check("--move", "hidden=-4")
        self.assertEqual(code, 1)
        self.assertIn("slot 14: operand select query lanes claimed by scores operands at 14 (query and key 0), "
                      "hidden operands at 46 (R1, pooled 0)", text)

    def test_late_softmax_fails(self):
        code, text = self.run_check("--move", "softmax=2")
        self.assertEqual(code, 1)
        self.assertIn("attention q0 starts at 28, but softmax p[0] is registered only at the end of 28", text)

    def test_fewer_lanes_fail(self):
        code, text = self.run_check("--lanes", "128")
        self.assertEqual(code, 1)
        self.assertIn("outside the 16 lanes", text)


if __name__ == "__main__":
    unittest.main(verbosity=2)
