import re
from dataclasses import dataclass, field

import numpy as np

import attnbwd_model as model

PRELOAD_CYCLES = 64
PASSES = 8
OPS_PER_PASS = 64
OPS_PER_ROW = 8
PHASE_C_PAIRS = 512

FIELD_WIDTHS = {'OP_VALID': 1, 'OP_KIND': 3, 'ACC_START': 2, 'ACC_LAST': 1, 'P_COPY': 1, 'INDEX': 8,
                'BYTE_VALID': 1, 'DO_SWAP': 1}

PARTIAL_SHIFT = 256
BYTE_SHIFT = 288
CTRL_SHIFT = 296
RECORD_DIGITS = 80


def read_package(path):
    # Integer localparams of the shared package, sized literals included.
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*(?:\d+'d)?(\d+)\s*;")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            values[match.group(1)] = int(match.group(2))
    return values


class Control:
    def __init__(self, package):
        self.positions = {name: package['CTRL_' + name] for name in FIELD_WIDTHS}
        self.kinds = {name: package['OP_' + name] for name in ('DV', 'DP', 'DK', 'DQ', 'KV_LOAD', 'CONFIG', 'MAX_READ')}
        self.starts = {name: package['START_' + name] for name in ('ZERO', 'RUNNING', 'PARTIAL')}
        self.names = {code: name for name, code in self.kinds.items()}

    def pack(self, **fields):
        word = 0
        for name, value in fields.items():
            if value >> FIELD_WIDTHS[name]:
                raise ValueError(f'{name} = {value} does not fit')
            word |= value << self.positions[name]
        return word

    def field(self, word, name):
        return (word >> self.positions[name]) & ((1 << FIELD_WIDTHS[name]) - 1)


@dataclass
class Record:
    ctrl: int
    data: int = 0
    partial: int = 0
    byte: int = 0

    def hex(self):
        word = self.data | (self.partial << PARTIAL_SHIFT) | (self.byte << BYTE_SHIFT) | (self.ctrl << CTRL_SHIFT)
        return format(word, f'0{RECORD_DIGITS}x')


@dataclass
class Trace:
    records: list = field(default_factory=list)
    results: list = field(default_factory=list)  # (cycle due, value)


def word(beat):
    return int.from_bytes(bytes(np.asarray(beat, dtype=np.uint8)), 'little')


def words_from_f32(values):
    return sum(int(value) << (32 * position) for position, value in enumerate(values))


class TraceBuilder:
    def __init__(self, package):
        self.package = package
        self.control = Control(package)
        self.trace = Trace()

    def idle(self, byte=None):
        ctrl = self.control.pack(BYTE_VALID=int(byte is not None))
        self.trace.records.append(Record(ctrl, byte=byte or 0))

    def op(self, kind, data=0, index=0, start='ZERO', last=False, p_copy=False, swap=False, partial=0, byte=None,
           result=None, latency=None):
        ctrl = self.control.pack(OP_VALID=1, OP_KIND=self.control.kinds[kind], ACC_START=self.control.starts[start],
                                 ACC_LAST=int(last), P_COPY=int(p_copy), INDEX=index,
                                 BYTE_VALID=int(byte is not None), DO_SWAP=int(swap))
        if result is not None:
            self.trace.results.append((len(self.trace.records) + self.package[latency], int(result)))
        self.trace.records.append(Record(ctrl, data, int(partial), byte or 0))

    def finish(self):
        latest = max(cycle for cycle, _ in self.trace.results)
        for _ in range(max(self.package['TILE_DRAIN'], latest + 1 - len(self.trace.records))):
            self.idle()
        self.trace.results.sort()
        cycles = [cycle for cycle, _ in self.trace.results]
        if len(set(cycles)) != len(cycles):
            raise ValueError('two results fall due in one cycle')
        return self.trace


def lane_trace(job, result, lane, package, dp_steps=OPS_PER_ROW, row_gaps=(0,)):
    builder = TraceBuilder(package)
    drain = package['TILE_DRAIN']
    keys = (lane, lane + model.LANES)

    # LANE LOAD
    for r, beat in enumerate(model.kv_beats(job.K, job.V)):
        builder.op('KV_LOAD', word(beat), index=r)

    for n, (block, outcome) in enumerate(zip(job.blocks, result.blocks)):
        resume = 'ZERO' if n == 0 else 'PARTIAL'
        dV_start = result.blocks[n - 1].dV if n else np.zeros_like(outcome.dV)
        dK_start = result.blocks[n - 1].dK if n else np.zeros_like(outcome.dK)
        p_words = [word(beat) for beat in model.p_beats(block.P)]
        dO_words = [word(beat) for beat in model.dO_beats(block.dO)]

        # dO PRELOAD
        for _ in range(max(0, drain - PRELOAD_CYCLES)):
            builder.idle()
        for i in range(PRELOAD_CYCLES):
            builder.idle(byte=int(block.dO[i][lane]))

        # CONFIG
        scales = [outcome.scale_dv, outcome.scale_dp, outcome.scale_dq, outcome.scale_dk, block.s_P, job.ds_quant]
        builder.op('CONFIG', words_from_f32(scales))

        # PHASE A
        for m in range(PASSES):
            dimension = lane + model.LANES * m
            for t in range(OPS_PER_PASS):
                k = 2 * (t >> 2) + (t & 1)
                h = (t >> 1) & 1
                byte = int(block.dO[t][dimension + model.LANES]) if m < PASSES - 1 else None
                builder.op('DV', p_words[2 * k + h], index=2 * k + h, start=resume if h == 0 else 'RUNNING',
                           last=h == 1, p_copy=m == 0, swap=t == 0, partial=dV_start[k][dimension] if h == 0 else 0,
                           byte=byte, result=outcome.dV[k][dimension] if h == 1 else None, latency='TILE_RESULT_LAT')

        # PHASE B
        for i in range(model.QUERY_ROWS):
            for _ in range(row_gaps[i % len(row_gaps)]):
                builder.idle()
            for step in range(dp_steps):
                w = step >> 1
                select = step & 1
                last = step >= dp_steps - 2
                builder.op('DP', dO_words[4 * i + w], index=i | (select << 6), start='ZERO' if w == 0 else 'RUNNING',
                           last=last, partial=outcome.D[i] if last else 0,
                           result=outcome.dS[i][keys[select]] if last else None, latency='TILE_DS_LAT')

        # DRAIN AND MAX READ
        for _ in range(drain):
            builder.idle()
        builder.op('MAX_READ', result=outcome.lane_amax[lane], latency='TILE_MAX_LAT')

        # PHASE C
        q_words = [word(beat) for beat in model.q_beats(block.Q)]
        dS_words = [word(row) for row in outcome.dS]
        for pair in range(PHASE_C_PAIRS):
            d = pair >> 2
            select = (pair >> 1) & 1
            h = pair & 1
            key = keys[select]
            builder.op('DK', q_words[2 * d + h], index=h | (select << 1), start=resume if h == 0 else 'RUNNING',
                       last=h == 1, partial=dK_start[key][d] if h == 0 else 0,
                       result=outcome.dK[key][d] if h == 1 else None, latency='TILE_RESULT_LAT')

            i = pair >> 3
            m = pair & 7
            builder.op('DQ', dS_words[i], index=m, last=True, result=outcome.dQ[i][lane + model.LANES * m],
                       latency='TILE_RESULT_LAT')

    trace = builder.finish()

    # Rows with fewer groups than the schedule's have no engine result, so the lane model gives their values.
    if dp_steps != OPS_PER_ROW:
        results = simulate_lane(trace.records, lane, package)
        if [cycle for cycle, _ in results] != [cycle for cycle, _ in trace.results]:
            raise ValueError('the lane model gives results in other cycles than the trace')
        trace.results = results
    return trace


def partial_cycles(trace, package):
    # Cycles in which partial_in must hold a stored partial or D.
    control = Control(package)
    cycles = []
    for cycle, record in enumerate(trace.records):
        if not control.field(record.ctrl, 'OP_VALID'):
            continue
        kind = control.names[control.field(record.ctrl, 'OP_KIND')]
        if control.field(record.ctrl, 'ACC_START') == control.starts['PARTIAL']:
            cycles.append(cycle + package['TILE_PARTIAL_LAT'])
        elif kind == 'DP' and control.field(record.ctrl, 'ACC_LAST'):
            cycles.append(cycle + package['TILE_D_LAT'])
    return cycles


# LANE SIMULATION

def _bytes(data):
    return np.frombuffer(data.to_bytes(model.BEAT_BYTES, 'little'), dtype=np.uint8).astype(np.int64)


def simulate_lane(records, lane, package):
    # Executes a trace as the tile interface describes a lane, and returns (cycle due, value) of its results.
    control = Control(package)
    k_ring = np.zeros((8, model.GROUP), dtype=np.int64)
    v_ring = np.zeros((8, model.GROUP), dtype=np.int64)
    store = np.zeros((4, model.GROUP), dtype=np.int64)
    dO_current = np.zeros(model.QUERY_ROWS, dtype=np.int64)
    dO_next = np.zeros(model.QUERY_ROWS, dtype=np.int64)
    fill = 0
    k_head = v_head = store_head = 0
    scale = {}
    lane_max = 0
    sums = {}
    results = []

    for cycle, record in enumerate(records):
        field_of = lambda name: control.field(record.ctrl, name)
        if field_of('OP_VALID'):
            kind = control.names[field_of('OP_KIND')]
            index = field_of('INDEX')
            data = _bytes(record.data)
            operand = None

            if field_of('DO_SWAP'):
                dO_current, dO_next = dO_next, dO_current
                fill = 0

            if kind == 'KV_LOAD':
                dimension = index >> 1
                if dimension % model.LANES == lane:
                    k_ring[dimension >> 4, 16 * (index & 1):16 * (index & 1) + 16] = data[:16]
                key = index >> 3
                if key in (lane, lane + model.LANES):
                    entry = 2 * ((index & 7) >> 1) + (key >= model.LANES)
                    offset = 16 * (index & 1)
                    v_ring[entry, offset:offset + 16] = data[16:]
            elif kind == 'CONFIG':
                words = model.bytes_to_words(data.astype(np.uint8))[0]
                scale = {'DV': words[0], 'DP': words[1], 'DQ': words[2], 'DK': words[3], 's_P': words[4],
                         'quant': words[5]}
                lane_max = 0
            elif kind == 'MAX_READ':
                results.append((cycle + package['TILE_MAX_LAT'], lane_max))
            elif kind == 'DV':
                k = index >> 1
                h = index & 1
                if field_of('P_COPY') and k in (lane, lane + model.LANES):
                    store[2 * (k >= model.LANES) + h] = data
                operand = dO_current[model.GROUP * h:model.GROUP * (h + 1)]
            elif kind == 'DP':
                if (v_head & 1) != (index >> 6) & 1:
                    raise ValueError(f'cycle {cycle}: DP key select does not match the V ring')
                operand = v_ring[v_head]
                v_head = (v_head + 1) % 8
            elif kind == 'DK':
                if store_head != 2 * ((index >> 1) & 1) + (index & 1):
                    raise ValueError(f'cycle {cycle}: DK index does not match the P/dS store')
                operand = store[store_head]
                store_head = (store_head + 1) % 4
            elif kind == 'DQ':
                if k_head != index & 7:
                    raise ValueError(f'cycle {cycle}: DQ index does not match the K ring')
                operand = k_ring[k_head]
                k_head = (k_head + 1) % 8

            if operand is not None:
                start = field_of('ACC_START')
                if start == control.starts['ZERO']:
                    total = model.F32_ZERO
                elif start == control.starts['PARTIAL']:
                    total = record.partial
                else:
                    if (cycle - 2) not in sums or sums[cycle - 2][0] != kind:
                        raise ValueError(f'cycle {cycle}: no running {kind} sum two cycles earlier')
                    total = sums[cycle - 2][1]
                group = model.group_sum(data, operand)
                total = int(model.f32_add(total, model.f32_mul(group, scale[kind])))
                if not field_of('ACC_LAST'):
                    sums[cycle] = (kind, total)
                elif kind == 'DP':
                    i = index & 63
                    entry = 2 * ((index >> 6) & 1) + (i >> 5)
                    t = model.f32_add(total, model.f32_neg(record.partial))
                    v = model.f32_mul(model.e4m3_to_f32(store[entry][i & 31]), scale['s_P'])
                    ds = int(model.f32_mul(v, t))
                    code = int(model.e4m3_from_f32(model.f32_mul(ds, scale['quant'])))
                    store[entry][i & 31] = code
                    lane_max = max(lane_max, ds & model.MAGNITUDE)
                    results.append((cycle + package['TILE_DS_LAT'], code))
                else:
                    results.append((cycle + package['TILE_RESULT_LAT'], total))

        if field_of('BYTE_VALID'):
            dO_next[fill] = record.byte
            fill += 1

    return sorted(results)
