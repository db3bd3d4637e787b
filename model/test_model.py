#!/usr/bin/env python3
import struct
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import attnbwd_model as model
import gen_vectors
import lane_trace


def f32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def add(a, b):
    return int(model.f32_add(a, b))


def mul(a, b):
    return int(model.f32_mul(a, b))


def to_e4m3(value):
    return int(model.e4m3_from_f32(value))


class E4M3Decode(unittest.TestCase):
    def test_largest(self):
        self.assertEqual(model.E4M3_UNITS[0x7E], 448 * 512)
        self.assertEqual(model.E4M3_TO_F32[0x7E], 0x43E00000)
        self.assertEqual(model.E4M3_TO_F32[0xFE], 0xC3E00000)

    def test_smallest_subnormal(self):
        self.assertEqual(model.E4M3_UNITS[0x01], 1)
        self.assertEqual(model.E4M3_TO_F32[0x01], 0x3B000000)

    def test_nan(self):
        self.assertTrue(model.E4M3_IS_NAN[0x7F])
        self.assertTrue(model.E4M3_IS_NAN[0xFF])
        self.assertEqual(model.E4M3_TO_F32[0x7F], model.F32_NAN)
        self.assertEqual(int(np.sum(model.E4M3_IS_NAN)), 2)

    def test_zeros_and_one(self):
        self.assertEqual(model.E4M3_TO_F32[0x00], 0x00000000)
        self.assertEqual(model.E4M3_TO_F32[0x80], 0x80000000)
        self.assertEqual(model.E4M3_TO_F32[0x38], 0x3F800000)
        self.assertEqual(model.E4M3_TO_F32[0x08], 0x3C800000)


class FP32Add(unittest.TestCase):
    def test_tie_stays_even(self):
        # 1 + 2^-24 lies halfway between 1 and 1 + 2^-23
        self.assertEqual(add(0x3F800000, 0x33800000), 0x3F800000)

    def test_tie_rounds_up_to_even(self):
        self.assertEqual(add(0x3F800001, 0x33800000), 0x3F800002)

    def test_signed_zeros(self):
        self.assertEqual(add(f32(1.5), f32(-1.5)), 0x00000000)
        self.assertEqual(add(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(add(0x80000000, 0x80000000), 0x80000000)

    def test_subnormal_input_reads_as_zero(self):
        self.assertEqual(add(0x00400000, f32(1.0)), f32(1.0))
        self.assertEqual(add(0x00400000, 0x00400000), 0x00000000)

    def test_cancellation_below_normal_flushes(self):
        self.assertEqual(add(0x00C00000, 0x80800000), 0x00000000)
        self.assertEqual(add(0x80C00000, 0x00800000), 0x80000000)

    def test_infinities(self):
        self.assertEqual(add(model.F32_INF, 0xFF800000), model.F32_NAN)
        self.assertEqual(add(model.F32_INF, f32(-3.0)), model.F32_INF)
        self.assertEqual(add(0x7F7FFFFF, 0x7F7FFFFF), model.F32_INF)

    def test_far_operand_is_sticky(self):
        # 1 - 2^-60 rounds back to 1, and (1 + 2^-23) - 2^-24 is a tie that goes to 1
        self.assertEqual(add(f32(1.0), f32(-2.0 ** -60)), f32(1.0))
        self.assertEqual(add(0x3F800001, f32(-2.0 ** -24)), 0x3F800000)


class FP32Mul(unittest.TestCase):
    def test_tiny_product_flushes(self):
        self.assertEqual(mul(f32(2.0 ** -70), f32(2.0 ** -70)), 0x00000000)
        self.assertEqual(mul(f32(-2.0 ** -70), f32(2.0 ** -70)), 0x80000000)

    def test_smallest_normal_product(self):
        self.assertEqual(mul(f32(2.0 ** -63), f32(2.0 ** -63)), 0x00800000)

    def test_product_rounding_up_to_smallest_normal_is_kept(self):
        # (1 + 2^-23) * 2^-63 * (2 - 2^-22) * 2^-64 = 2^-126 - 2^-172, which rounds to 2^-126
        self.assertEqual(mul(0x20000001, 0x1FFFFFFE), 0x00800000)

    def test_exact_product_below_smallest_normal_flushes(self):
        # (2 - 2^-23) * 2^-127 has 24 bits, so it is below 2^-126 after rounding
        self.assertEqual(mul(0x1FFFFFFF, 0x20000000), 0x00000000)

    def test_specials(self):
        self.assertEqual(mul(model.F32_INF, 0x80000000), model.F32_NAN)
        self.assertEqual(mul(0x7F800001, f32(1.0)), model.F32_NAN)
        self.assertEqual(mul(f32(2.0 ** 100), f32(-2.0 ** 100)), 0xFF800000)
        self.assertEqual(mul(0x00000001, f32(2.0 ** 100)), 0x00000000)
        self.assertEqual(mul(f32(-3.0), 0x00000000), 0x80000000)

    def test_against_ieee_in_the_normal_range(self):
        generator = np.random.default_rng(7)
        a = generator.integers(0, 2 ** 32, 100000, dtype=np.int64) & 0x8FFFFFFF | 0x30000000
        b = generator.integers(0, 2 ** 32, 100000, dtype=np.int64) & 0x8FFFFFFF | 0x30000000
        a_float = a.astype(np.uint32).view(np.float32)
        b_float = b.astype(np.uint32).view(np.float32)
        np.testing.assert_array_equal(model.f32_mul(a, b), (a_float * b_float).view(np.uint32))
        np.testing.assert_array_equal(model.f32_add(a, b), (a_float + b_float).view(np.uint32))


class E4M3Convert(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(to_e4m3(f32(500.0)), 0x7E)
        self.assertEqual(to_e4m3(f32(464.0)), 0x7E)
        self.assertEqual(to_e4m3(f32(470.0)), 0x7E)  # 480 on the grid, which is the NaN code
        self.assertEqual(to_e4m3(f32(-1e30)), 0xFE)
        self.assertEqual(to_e4m3(model.F32_INF), 0x7E)
        self.assertEqual(to_e4m3(0xFF800000), 0xFE)
        self.assertEqual(to_e4m3(f32(448.0)), 0x7E)

    def test_nan(self):
        self.assertEqual(to_e4m3(model.F32_NAN), 0x7F)
        self.assertEqual(to_e4m3(0xFFC00001), 0x7F)

    def test_nearest_even(self):
        self.assertEqual(to_e4m3(f32(15.0)), 0x57)
        self.assertEqual(to_e4m3(f32(17.0)), 0x58)
        self.assertEqual(to_e4m3(f32(19.0)), 0x5A)
        self.assertEqual(to_e4m3(f32(15.9)), 0x58)

    def test_subnormal_grid(self):
        self.assertEqual(to_e4m3(f32(2.0 ** -10)), 0x00)
        self.assertEqual(to_e4m3(f32(-2.0 ** -10)), 0x80)
        self.assertEqual(to_e4m3(f32(3 * 2.0 ** -10)), 0x02)
        self.assertEqual(to_e4m3(f32(2.0 ** -10 + 2.0 ** -20)), 0x01)
        self.assertEqual(to_e4m3(f32(15 * 2.0 ** -10)), 0x08)
        self.assertEqual(to_e4m3(0x80000000), 0x80)


class GroupSum(unittest.TestCase):
    def pair(self, a, b):
        return int(model.group_sum(np.array(a + [0] * (32 - len(a))), np.array(b + [0] * (32 - len(b)))))

    def test_rounds_once(self):
        # 64 + 2^-18 is a tie and stays at 64, while 64 + 3 * 2^-18 goes up one step of 2^-16
        self.assertEqual(self.pair([0x50, 0x01], [0x50, 0x01]), 0x42800000)
        self.assertEqual(self.pair([0x50, 0x01, 0x01, 0x01], [0x50, 0x01, 0x01, 0x01]), 0x42800002)

    def test_extremes(self):
        self.assertEqual(self.pair([0x01], [0x81]), f32(-2.0 ** -18))
        self.assertEqual(self.pair([0x7E] * 32, [0x7E] * 32), f32(32 * 448.0 * 448.0))
        self.assertEqual(self.pair([0x7E, 0x7E], [0x7E, 0xFE]), 0x00000000)

    def test_nan_operand(self):
        self.assertEqual(self.pair([0x7F], [0x00]), model.F32_NAN)
        self.assertEqual(self.pair([0x00, 0x38], [0xFF, 0x38]), model.F32_NAN)


class TinyJob(unittest.TestCase):
    # Values worked by hand for the few nonzero codes of the tiny case.
    def setUp(self):
        self.job = gen_vectors.tiny_job()
        self.result = model.run_job(self.job)
        self.block = self.result.blocks[0]

    def expect(self, array, values):
        expected = np.zeros_like(array)
        for position, value in values.items():
            expected[position] = f32(value)
        np.testing.assert_array_equal(array, expected)

    def test_d_and_dp(self):
        self.expect(self.block.D, {0: 0.5, 40: -2.0})
        self.expect(self.block.dP, {(0, 0): 2.0, (40, 21): 0.25})

    def test_ds(self):
        expected = np.zeros((64, 32), dtype=np.int64)
        expected[0] = 0x80  # 0 * (0 - 0.5) is -0
        expected[0][0] = 0x3C  # 1 * (2 - 0.5) = 1.5
        expected[40][21] = 0x39  # 0.5 * (0.25 + 2) = 1.125
        np.testing.assert_array_equal(self.block.dS, expected)
        self.assertEqual(self.result.amax, f32(1.5))
        self.assertEqual(self.block.lane_amax[0], f32(1.5))
        self.assertEqual(self.block.lane_amax[5], f32(1.125))

    def test_outputs(self):
        self.expect(self.block.dQ, {(0, 10): 1.5, (40, 37): -1.125})
        self.expect(self.result.dK, {(0, 7): 3.0, (21, 100): 1.125})
        self.expect(self.result.dV, {(0, 3): 1.0, (21, 21): -1.0, (21, 69): 0.125})

    def test_lane_trace(self):
        package = lane_trace.read_package(gen_vectors.ROOT / 'rtl' / 'attnbwd_pkg.sv')
        trace = lane_trace.lane_trace(self.job, self.result, 5, package)
        self.assertEqual(lane_trace.simulate_lane(trace.records, 5, package), trace.results)

    def test_short_rows_meet_the_tile_rules(self):
        package = lane_trace.read_package(gen_vectors.ROOT / 'rtl' / 'attnbwd_pkg.sv')
        trace = lane_trace.lane_trace(self.job, self.result, 5, package, dp_steps=6, row_gaps=(1, 0, 2, 0))
        control = lane_trace.Control(package)
        ends = ([], [])
        for cycle, record in enumerate(trace.records):
            if (control.field(record.ctrl, 'OP_VALID') and control.field(record.ctrl, 'ACC_LAST')
                    and control.field(record.ctrl, 'OP_KIND') == control.kinds['DP']):
                ends[(control.field(record.ctrl, 'INDEX') >> 6) & 1].append(cycle)
        self.assertEqual(len(ends[0]), model.QUERY_ROWS)
        self.assertEqual({later - earlier for earlier, later in zip(ends[0], ends[0][1:])}, {6, 7, 8})
        self.assertEqual({second - first for first, second in zip(*ends)}, {1})
        self.assertEqual(lane_trace.simulate_lane(trace.records, 5, package), trace.results)

    def test_lane_refuses_a_resume_after_reset(self):
        # A lane trace starts at reset, so its first sum has no running value to resume.
        package = lane_trace.read_package(gen_vectors.ROOT / 'rtl' / 'attnbwd_pkg.sv')
        builder = lane_trace.TraceBuilder(package)
        builder.op('CONFIG', lane_trace.words_from_f32([model.F32_ONE] * 6))
        builder.op('DV', index=1, start='RUNNING', last=True)
        with self.assertRaises(ValueError):
            lane_trace.simulate_lane(builder.trace.records, 0, package)


class Beats(unittest.TestCase):
    def test_input_round_trip(self):
        job = gen_vectors.ordinary_job(11, 2)
        beats = model.encode_job_input(job)
        self.assertEqual(len(beats), 256 + 2 * 833)
        line = model.beat_hex(beats[300])
        np.testing.assert_array_equal(model.hex_beat(line), beats[300])
        K, V, blocks = model.decode_job_input(beats, 2)
        np.testing.assert_array_equal(K, job.K)
        np.testing.assert_array_equal(V, job.V)
        for decoded, block in zip(blocks, job.blocks):
            for name in ('dO', 'Q', 'P', 'O', 's_Q', 's_dO', 's_O', 's_P'):
                np.testing.assert_array_equal(getattr(decoded, name), getattr(block, name))

    def test_input_positions(self):
        job = gen_vectors.tiny_job()
        beats = model.encode_job_input(job)
        self.assertEqual(beats[2 * 10][0], 0x38)  # K[0][10], d = 10, j = 0
        self.assertEqual(beats[8 * 21 + 4][16 + 5], 0x38)  # V[21][69], q = 4
        self.assertEqual(beats[256 + 1 + 4 * 40 + 2][5], 0x28)  # dO[40][69], w = 2
        self.assertEqual(beats[256 + 1 + 256 + 2 * 100 + 1][8], 0x38)  # Q[40][100], h = 1
        self.assertEqual(beats[256 + 1 + 512 + 2 * 21 + 1][8], 0x30)  # P[40][21], h = 1
        self.assertEqual(model.beat_hex(beats[256])[-8:], '3f800000')

    def test_output_round_trip(self):
        generator = np.random.default_rng(3)
        dQ = [generator.integers(0, 2 ** 32, (64, 128)) for _ in range(2)]
        dK = generator.integers(0, 2 ** 32, (32, 128))
        dV = generator.integers(0, 2 ** 32, (32, 128))
        beats = model.encode_job_output(dQ, dK, dV)
        self.assertEqual(beats[16 * 3 + 5][2], dQ[0][3][42])
        self.assertEqual(beats[1024 * 2 + 4 * 7 + 3][1], dK[25][7])
        self.assertEqual(beats[1024 * 2 + 512 + 16 * 9 + 15][7], dV[9][127])
        decoded_dQ, decoded_dK, decoded_dV = model.decode_job_output(beats, 2)
        np.testing.assert_array_equal(decoded_dQ[1], dQ[1])
        np.testing.assert_array_equal(decoded_dK, dK)
        np.testing.assert_array_equal(decoded_dV, dV)


if __name__ == '__main__':
    unittest.main()
