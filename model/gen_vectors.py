#!/usr/bin/env python3
import argparse
import math
import random
import struct
from pathlib import Path

import numpy as np

import attnbwd_model as model
import lane_trace

ROOT = Path(__file__).resolve().parent.parent

# Data is drawn with random.Random.getrandbits and shaped with correctly rounded float64 operations
# only, so the files do not change with the machine or the numpy version.


def f32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def f32_value(pattern):
    return struct.unpack('<f', struct.pack('<I', int(pattern)))[0]


def f32_array(values):
    return np.asarray(values, dtype=np.float64).astype(np.float32).view(np.uint32).astype(np.int64)


def hex_word(value):
    return format(int(value) & 0xFFFFFFFF, '08x')


class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def uniform(self, shape):
        count = int(np.prod(shape))
        return np.array([self.random.getrandbits(53) for _ in range(count)], dtype=np.float64).reshape(shape) / 2.0 ** 53

    def below(self, limit, shape=()):
        count = int(np.prod(shape))
        bits = max(1, (limit - 1).bit_length())
        values = []
        while len(values) < count:
            value = self.random.getrandbits(bits)
            if value < limit:
                values.append(value)
        return np.array(values, dtype=np.int64).reshape(shape)

    def normal(self, shape):
        # Irwin-Hall sum of four uniforms, unit variance
        total = sum(self.uniform(shape) for _ in range(4))
        return (total - 2.0) * 1.7320508075688772

    def activations(self, shape):
        # Rows with their own spread, quantised so that the largest magnitude meets 448.
        spread = np.ldexp(1.0, self.below(5, (shape[0], 1)) - 2)
        values = self.normal(shape) * spread
        return model.e4m3_from_f32(f32_array(values * (448.0 / np.max(np.abs(values)))))

    def scale(self, low, high):
        return f32((low + (high - low) * float(self.uniform(()))) / 448.0)

    def probabilities(self, rows, keys):
        # Peaked rows, as a softmax gives, of which this block holds a random share.
        uniform = self.uniform((rows, keys))
        weights = uniform * uniform * uniform
        weights = weights * weights
        share = 0.1 + 0.8 * self.uniform((rows, 1))
        totals = np.array([[math.fsum(row)] for row in weights])
        return model.e4m3_from_f32(f32_array(weights / totals * share * 448.0))


# ORDINARY JOBS

def ordinary_job(seed, num_blocks, k_range=(1.0, 4.0), v_range=(1.0, 4.0)):
    source = Source(seed)
    K = source.activations((model.KEYS, model.DIMENSIONS))
    V = source.activations((model.KEYS, model.DIMENSIONS))
    job = model.Job(K, V, model.F32_ONE, model.F32_ONE, source.scale(*k_range), source.scale(*v_range))
    for _ in range(num_blocks):
        dO = source.activations((model.QUERY_ROWS, model.DIMENSIONS))
        Q = source.activations((model.QUERY_ROWS, model.DIMENSIONS))
        P = source.probabilities(model.QUERY_ROWS, model.KEYS)
        O = source.activations((model.QUERY_ROWS, model.DIMENSIONS))
        job.blocks.append(model.Block(dO, Q, P, O, source.scale(1.0, 4.0), source.scale(1e-4, 1e-2),
                                      source.scale(0.5, 2.0), f32(1.0 / 448.0)))

    # dS scale from the job's own max |dS|, as delayed scaling would set it
    amax = f32_value(model.run_job(job).amax)
    job.ds_scale = f32(amax / 448.0)
    job.ds_quant = f32(1.0 / f32_value(job.ds_scale))
    return job


# SPECIAL VALUES

def special_codes(source, shape):
    # A mix of subnormals, +-448, signed zeros, random codes and values near 1.
    kind = source.below(10, shape)
    sign = source.below(2, shape) << 7
    random_code = source.below(254, shape)
    random_code = random_code + (random_code >= model.E4M3_NAN)
    subnormal = 1 + source.below(7, shape)
    near_one = (source.below(7, shape) + 4) << 3 | source.below(8, shape)
    codes = np.select([kind < 3, kind < 5, kind < 6, kind < 7],
                      [random_code, subnormal | sign, model.E4M3_MAX | sign, sign], near_one | sign)
    return codes.astype(np.int64)


def special_job():
    source = Source(5)
    K = special_codes(source, (model.KEYS, model.DIMENSIONS))
    V = special_codes(source, (model.KEYS, model.DIMENSIONS))
    V[:4] = 1 + source.below(7, (4, model.DIMENSIONS))

    # Scales far from 1 make some dQ and dK overflow, saturate some dS and flush small dP products.
    job = model.Job(K, V, f32(2.0 ** 100), f32(2.0 ** 115), f32(2.0 ** 9), f32(2.0 ** -120))
    for _ in range(2):
        dO = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
        dO[:8] = (1 + source.below(7, (8, model.DIMENSIONS))) | (source.below(2, (8, model.DIMENSIONS)) << 7)
        Q = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
        P = special_codes(source, (model.QUERY_ROWS, model.KEYS))
        O = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
        job.blocks.append(model.Block(dO, Q, P, O, f32(2.0 ** 10), f32(0.375), f32(2.0 ** -120), f32(1.0 / 448.0)))

    # zero scale, and a NaN in P that reaches row 37 and key 16
    job.blocks[0].s_Q = model.F32_ZERO
    job.blocks[1].P[37][16] = model.E4M3_NAN
    return job


# ARITHMETIC CORNERS

def power_code(exponent, sign=0, three_halves=False):
    # E4M3 code of (-1)^sign * 2^exponent, or 1.5 times it, for exponents from -9 to 8.
    if exponent >= -6:
        code = (exponent + 7) << 3 | (4 if three_halves else 0)
    else:
        code = 1 << (exponent + 9) | ((1 << (exponent + 8)) if three_halves else 0)
    return code | sign << 7


def step_code(code, step):
    # The neighbouring code of the same sign, kept within the finite codes
    return (code & 0x80) | min(model.E4M3_MAX, max(0, (code & 0x7F) + step))


def rounding_block(source, V):
    # dV groups of 21 products of +-448 and one small product, so that the rounding to FP32 meets ties
    # with even and odd kept bits at every magnitude from 2^17 to 2^22 in every lane. Key k uses the
    # rows of half k >> 4 only, so that each dV element is one group times a unit scale.
    big_rows = 21
    small = [power_code(-2), power_code(-2, 1), power_code(-3, 0, True), power_code(-3), power_code(-3, 1),
             power_code(-4), power_code(-4, 1, True), power_code(-5), power_code(-7), power_code(-1),
             power_code(-9), power_code(-6, 1)]
    dO = np.zeros((model.QUERY_ROWS, model.DIMENSIONS), dtype=np.int64)
    P = np.zeros((model.QUERY_ROWS, model.KEYS), dtype=np.int64)
    for i in range(model.QUERY_ROWS):
        h = i >> 5
        r = i & 31
        for d in range(model.DIMENSIONS):
            negatives = (d >> 4) if h == 0 else ((d >> 4) + 4) % 8
            if r < big_rows:
                dO[i][d] = model.E4M3_MAX | (r < negatives) << 7
            else:
                dO[i][d] = small[(r + 3 * d + 5 * h) % len(small)]
    for k in range(model.KEYS):
        h = k >> 4
        sign = (k >> 2) & 1
        P[32 * h:32 * h + big_rows, k] = model.E4M3_MAX | sign << 7
        P[32 * h + big_rows + k % 11][k] = power_code(0, sign)
        dO[32 * h + big_rows + k % 11][(k & 15) + 64 * h] = power_code(-2)

    # O repeats a key of the row's own lane with one code moved by a step, so that dP - D nearly cancels.
    O = np.zeros((model.QUERY_ROWS, model.DIMENSIONS), dtype=np.int64)
    for i in range(model.QUERY_ROWS):
        O[i] = V[(i & 15) + 16 * (i >> 5)]
        d = int(source.below(model.DIMENSIONS))
        O[i][d] = step_code(O[i][d], 1 if source.below(2) else -1)
    Q = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
    one = model.F32_ONE
    return model.Block(dO, Q, P, O, one, one, one, f32(2.0 ** -9))


def range_block(source, V):
    # s_dO of 1.75 * 2^108 brings dP to the top binade and beyond, so that dP - D adds and subtracts at
    # the largest exponent with and without overflow. P lies between 1 and 448 and s_P is 2^-126, so
    # that ds stays finite and mostly within the E4M3 range, and no dS is NaN.
    dO = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
    Q = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
    P = special_codes(source, (model.QUERY_ROWS, model.KEYS))
    P = (power_code(0) + P % (model.E4M3_MAX - power_code(0) + 1)) | (source.below(2, P.shape) << 7)
    O = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
    for i in range(model.QUERY_ROWS):
        if i % 3 == 0:
            O[i] = V[(i & 15) + 16 * (i >> 5)] ^ 0x80
        else:
            O[i] = 1 + source.below(7, (model.DIMENSIONS,))
    return model.Block(dO, Q, P, O, model.F32_ONE, f32(1.75 * 2.0 ** 108), model.F32_ONE, f32(2.0 ** -126))


def conversion_block(source):
    # dO holds 1.0 in the last two dimensions only, where V is zero, so that dP is +0 and
    # t = -D[i] is the exact sum of two codes of O. With P a power of two or another code and s_P of 2^-4,
    # q is mostly exact and meets the E4M3 grid on ties, in the subnormal steps, at 448 and beyond.
    dO = np.zeros((model.QUERY_ROWS, model.DIMENSIONS), dtype=np.int64)
    dO[:, -2:] = power_code(0)
    O = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
    Q = special_codes(source, (model.QUERY_ROWS, model.DIMENSIONS))
    P = special_codes(source, (model.QUERY_ROWS, model.KEYS))

    # Rows 0 to 31 give q = (odd integer from 1 to 31) * 2^-10 in every lane, half a step off the grid.
    for i in range(32):
        O[i][-2] = model.e4m3_from_f32(f32(2 * (i & 7) + 1))
        O[i][-1] = power_code(4) if i & 8 else 0
        P[i] = power_code(-6, i >> 4)

    # The block's largest |ds| lies in lane 12 and has a dense fraction, so that a bit lost in the max tree shows.
    dO[-1][-1] = model.E4M3_MAX
    O[-1][-1] = model.E4M3_MAX
    O[-1][-2] = 0x5B
    P[-1] = power_code(0)
    P[-1][12] = 0x7D
    one = model.F32_ONE
    return model.Block(dO, Q, P, O, one, one, one, f32(2.0 ** -4))


def corners_job():
    # The keys of V differ from one base row by one to three codes each, so that dP of every key nearly
    # cancels D of a row whose O is close to the same base.
    source = Source(7)
    K = special_codes(source, (model.KEYS, model.DIMENSIONS))
    V = np.tile(special_codes(source, (model.DIMENSIONS,)), (model.KEYS, 1))
    for k in range(model.KEYS):
        for _ in range(1 + k % 3):
            d = int(source.below(model.DIMENSIONS - 2))
            V[k][d] = step_code(V[k][d], 1 if source.below(2) else -1)
    V[:, -2:] = 0
    one = model.F32_ONE
    job = model.Job(K, V, one, one, one, one)
    job.blocks.append(rounding_block(source, V))
    job.blocks.append(range_block(Source(8), V))
    job.blocks.append(conversion_block(Source(9)))
    return job


# SCALE PRODUCTS

CARRY_BITS = 22
CARRY_UNITS = 16


def rounded_significand(product):
    # Nearest 24-bit significand with ties to even, at the product's own exponent
    shift = product.bit_length() - 24
    kept = product >> shift
    rest = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    return kept + (rest > half or (rest == half and kept & 1))


def carry_scale(source, other, biased):
    # An FP32 scale with a full fraction whose significand product with the other scale lies 1 to 16 units
    # below a multiple of 2^22. The low 22 bits of a product reach the kept bits only as a carry, and this
    # product rounds differently once it is moved up to that multiple.
    other_significand = (other & model.FRACTION) | model.HIDDEN_BIT
    zeros = (other_significand & -other_significand).bit_length() - 1
    if (CARRY_UNITS >> zeros) == 0:
        return None
    modulus = 1 << (CARRY_BITS - zeros)
    inverse = pow(other_significand >> zeros, -1, modulus)
    while True:
        below = (1 + int(source.below(CARRY_UNITS >> zeros))) << zeros
        residue = (((1 << CARRY_BITS) - below) >> zeros) * inverse % modulus
        high = int(source.below(1 << (23 - CARRY_BITS + zeros))) << (CARRY_BITS - zeros)
        significand = model.HIDDEN_BIT | high | residue
        product = significand * other_significand
        if rounded_significand(product) != rounded_significand(product + CARRY_UNITS):
            return (biased << 23) | (significand & model.FRACTION)


def scales_job():
    # Every product of two scales that the engine forms has the carry property above: s_P, V_SCALE and s_O
    # against an odd s_dO, then K_SCALE and s_Q against DS_SCALE, which follows from the job's max |dS|.
    source = Source(11)
    K = source.activations((model.KEYS, model.DIMENSIONS))
    V = source.activations((model.KEYS, model.DIMENSIONS))
    dO = source.activations((model.QUERY_ROWS, model.DIMENSIONS))
    Q = source.activations((model.QUERY_ROWS, model.DIMENSIONS))
    P = source.probabilities(model.QUERY_ROWS, model.KEYS)
    O = source.activations((model.QUERY_ROWS, model.DIMENSIONS))
    s_dO = (109 << 23) | int(source.below(1 << 23)) | 1
    block = model.Block(dO, Q, P, O, f32(1.0 / 448.0), s_dO, carry_scale(source, s_dO, 118),
                        carry_scale(source, s_dO, 118))
    job = model.Job(K, V, model.F32_ONE, model.F32_ONE, model.F32_ONE, carry_scale(source, s_dO, 119), [block])

    amax = f32_value(model.run_job(job).amax)
    job.ds_scale = f32(amax / 448.0)
    job.ds_quant = f32(1.0 / f32_value(job.ds_scale))
    job.k_scale = carry_scale(source, job.ds_scale, 119) or f32(1.0 / 448.0)
    block.s_Q = carry_scale(source, job.ds_scale, 119) or f32(1.0 / 448.0)
    return job


# TINY JOB

def tiny_job():
    zeros = lambda rows, columns: np.zeros((rows, columns), dtype=np.int64)
    K = zeros(model.KEYS, model.DIMENSIONS)
    V = zeros(model.KEYS, model.DIMENSIONS)
    dO = zeros(model.QUERY_ROWS, model.DIMENSIONS)
    Q = zeros(model.QUERY_ROWS, model.DIMENSIONS)
    P = zeros(model.QUERY_ROWS, model.KEYS)
    O = zeros(model.QUERY_ROWS, model.DIMENSIONS)

    # codes 0x28 0.25, 0x30 0.5, 0x38 1.0, 0x40 2.0, 0xB8 -1.0, 0xC0 -2.0
    P[0][0] = 0x38
    P[40][21] = 0x30
    dO[0][3] = 0x38
    dO[40][21] = 0xC0
    dO[40][69] = 0x28
    V[0][3] = 0x40
    V[21][69] = 0x38
    O[0][3] = 0x30
    O[40][21] = 0x38
    K[0][10] = 0x38
    K[21][37] = 0xB8
    Q[0][7] = 0x40
    Q[40][100] = 0x38

    one = model.F32_ONE
    return model.Job(K, V, one, one, one, one, [model.Block(dO, Q, P, O, one, one, one, one)])


# FILES

def write_lines(path, lines):
    path.write_text(''.join(line + '\n' for line in lines))


def write_engine_case(out, name, job):
    result = model.run_job(job)
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    num_blocks = len(job.blocks)
    inputs = model.encode_job_input(job)
    outputs = model.words_to_bytes(model.encode_job_output([block.dQ for block in result.blocks], result.dK, result.dV))

    write_lines(folder / 'config.hex', [hex_word(value) for value in
                                        (num_blocks, job.ds_scale, job.ds_quant, job.k_scale, job.v_scale)])
    write_lines(folder / 'counts.hex', [hex_word(len(inputs)), hex_word(len(outputs)), hex_word(num_blocks)])
    write_lines(folder / 'stream_in.hex', [model.beat_hex(beat) for beat in inputs])
    write_lines(folder / 'stream_out.hex', [model.beat_hex(beat) for beat in outputs])
    write_lines(folder / 'amax.hex', [hex_word(block.amax) for block in result.blocks] + [hex_word(result.amax)])
    return result


def write_tile_case(out, name, job, result, lane, package, **shape):
    trace = lane_trace.lane_trace(job, result, lane, package, **shape)

    # The trace is run through a lane of its own before it is written.
    if lane_trace.simulate_lane(trace.records, lane, package) != trace.results:
        raise RuntimeError(f'{name}: the lane trace does not reproduce the model results')
    cycles = lane_trace.partial_cycles(trace, package)
    if len(set(cycles)) != len(cycles):
        raise RuntimeError(f'{name}: two partials fall due in one cycle')

    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / 'ops.hex', [record.hex() for record in trace.records])
    write_lines(folder / 'results.hex', [hex_word(value) for _, value in trace.results])
    write_lines(folder / 'counts.hex', [hex_word(len(trace.records)), hex_word(len(trace.results)), hex_word(lane)])


def main():
    parser = argparse.ArgumentParser(description='Write the engine and tile test vectors.')
    parser.add_argument('--out', type=Path, default=ROOT / 'tests' / 'cases')
    parser.add_argument('--package', type=Path, default=ROOT / 'rtl' / 'attnbwd_pkg.sv')
    arguments = parser.parse_args()
    package = lane_trace.read_package(arguments.package)

    jobs = {
        'single': ordinary_job(1, 1),
        'multi': ordinary_job(2, 3),
        'second': ordinary_job(3, 2, k_range=(0.25, 1.0), v_range=(4.0, 16.0)),
        'special': special_job(),
        'tiny': tiny_job(),
        'corners': corners_job(),
        'scales': scales_job(),
    }
    results = {name: write_engine_case(arguments.out, name, job) for name, job in jobs.items()}

    write_tile_case(arguments.out, 'tile_lane5', jobs['multi'], results['multi'], 5, package)
    write_tile_case(arguments.out, 'tile_lane0', jobs['special'], results['special'], 0, package)
    write_tile_case(arguments.out, 'tile_corners', jobs['corners'], results['corners'], 3, package)
    write_tile_case(arguments.out, 'tile_short_rows', jobs['single'], results['single'], 9, package, dp_steps=6,
                    row_gaps=(1, 0, 2, 0))


if __name__ == '__main__':
    main()
