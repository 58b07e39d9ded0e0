# Reference model of the nnt_slice network

import argparse
import math
from dataclasses import dataclass, field
from pathlib import Path

SEGMENTS = 9
AXIAL = (0, 2, 4, 6, 8)
STEREO = (1, 3, 5, 7)
EMBED = 8
HIDDEN = 32
OUTPUTS = 3
ROWS_PER_SET = 16
BANKS = 8
SLOTS = 8
EXPERT_SETS = 32

DEFAULT_THRESH = 0x00603010
DEFAULT_SHIFTS = 0x08767876
SHIFT_NAMES = ("emb", "q", "k", "v", "s", "h", "o")
POOL_INVERSE = (None, 4096, 2048, 1365, 1024, 819, 683, 585, 512, 455)

TANH_A_BASE = 0x8000
TANH_B_BASE = 0x8400
RECIP_BASE = 0x8800
END_OF_LIST = 0xFFFFFFFFFFFF


# Integer functions

def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, x))


def usat8(x):
    return max(0, min(255, x))


def wrap(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def rnd(x, shift):
    if shift == 0:
        return x
    return sat(x + (1 << (shift - 1)), 25) >> shift


def fin(acc, bias, shift, bits):
    return sat(rnd(sat(acc + (bias << shift), 25), shift), bits)


def accumulate(products):
    total = 0
    for product in products:
        total = wrap(total + product, 24)
    return total


def round_half_away(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


# Settings registers

@dataclass
class Settings:
    thresh: int = DEFAULT_THRESH
    shifts: int = DEFAULT_SHIFTS

    def threshold(self, i):
        return (self.thresh >> (8 * i)) & 0xFF

    def shift(self, name):
        return (self.shifts >> (4 * SHIFT_NAMES.index(name))) & 0xF

    @staticmethod
    def pack_shifts(**values):
        word = 0
        for i, name in enumerate(SHIFT_NAMES):
            word |= (values[name] & 0xF) << (4 * i)
        return word

    @staticmethod
    def pack_thresh(t0, t1, t2):
        return (t0 & 0xFF) | (t1 & 0xFF) << 8 | (t2 & 0xFF) << 16


# Track bus

@dataclass
class Segment:
    wire: int = 0
    drift: int = 0
    right: int = 0
    hit: int = 0


@dataclass
class Track:
    segments: list = field(default_factory=lambda: [Segment() for _ in range(SEGMENTS)])
    phi: int = 0
    curv: int = 0
    track_id: int = 0

    def encode(self):
        word = 0
        for s, seg in enumerate(self.segments):
            bits = (seg.wire & 0xFF) | (seg.drift & 0x3F) << 8 | (seg.right & 1) << 14 | (seg.hit & 1) << 15
            word |= bits << (16 * s)
        word |= (self.phi & 0x1FF) << 144
        word |= (self.curv & 0xFF) << 153
        word |= (self.track_id & 0x7F) << 161
        return word

    @staticmethod
    def decode(word):
        track = Track()
        for s in range(SEGMENTS):
            bits = (word >> (16 * s)) & 0xFFFF
            track.segments[s] = Segment(wrap(bits & 0xFF, 8), (bits >> 8) & 0x3F, (bits >> 14) & 1, (bits >> 15) & 1)
        track.phi = wrap((word >> 144) & 0x1FF, 9)
        track.curv = wrap((word >> 153) & 0xFF, 8)
        track.track_id = (word >> 161) & 0x7F
        return track


# Expert weights

@dataclass
class ExpertWeights:
    we: list
    be: list
    wqk: list
    wv: list
    wh: list
    bh: list
    wo: list
    bo: list

    @staticmethod
    def zeros():
        return ExpertWeights(
            we=[[0] * 3 for _ in range(EMBED)],
            be=[[0] * EMBED for _ in range(SEGMENTS)],
            wqk=[[0] * EMBED for _ in range(8)],
            wv=[[0] * EMBED for _ in range(EMBED)],
            wh=[[0] * EMBED for _ in range(HIDDEN)],
            bh=[0] * HIDDEN,
            wo=[[0] * HIDDEN for _ in range(OUTPUTS)],
            bo=[0] * OUTPUTS,
        )


def pack_rows(weights):
    """Return 16 rows of 8 banks x 8 signed bytes for one expert set."""
    rows = [[[0] * SLOTS for _ in range(BANKS)] for _ in range(ROWS_PER_SET)]

    # Pack embedding weights and biases
    for b in range(BANKS):
        for c in range(3):
            rows[0][b][c] = weights.we[b][c]
        for t in range(5):
            rows[0][b][3 + t] = weights.be[t][b]
        for t in range(4):
            rows[1][b][t] = weights.be[5 + t][b]

    # Pack query, key and value weights
    for b in range(BANKS):
        for c in range(EMBED):
            rows[2][b][c] = weights.wqk[b][c]
            rows[3][b][c] = weights.wv[b][c]

    # Pack hidden weights by half-sum
    for k in range(4):
        for b in range(BANKS):
            for s in range(SLOTS):
                rows[4 + k][b][s] = weights.wh[4 * b + s % 4][4 * (s // 4) + k]

    # Pack hidden and output biases
    for b in range(BANKS):
        for s in range(4):
            rows[8][b][s] = weights.bh[4 * b + s]
    for o in range(OUTPUTS):
        rows[8][0][4 + o] = weights.bo[o]

    # Pack output weights
    for i in range(OUTPUTS * HIDDEN):
        row, rest = divmod(i, 64)
        b, s = divmod(rest, SLOTS)
        rows[9 + row][b][s] = weights.wo[i // HIDDEN][i % HIDDEN]
    return rows


def unpack_rows(rows):
    weights = ExpertWeights.zeros()
    for b in range(BANKS):
        for c in range(3):
            weights.we[b][c] = rows[0][b][c]
        for t in range(5):
            weights.be[t][b] = rows[0][b][3 + t]
        for t in range(4):
            weights.be[5 + t][b] = rows[1][b][t]
        for c in range(EMBED):
            weights.wqk[b][c] = rows[2][b][c]
            weights.wv[b][c] = rows[3][b][c]
        for s in range(4):
            weights.bh[4 * b + s] = rows[8][b][s]
    for k in range(4):
        for b in range(BANKS):
            for s in range(SLOTS):
                weights.wh[4 * b + s % 4][4 * (s // 4) + k] = rows[4 + k][b][s]
    for o in range(OUTPUTS):
        weights.bo[o] = rows[8][0][4 + o]
    for i in range(OUTPUTS * HIDDEN):
        row, rest = divmod(i, 64)
        b, s = divmod(rest, SLOTS)
        weights.wo[i // HIDDEN][i % HIDDEN] = rows[9 + row][b][s]
    return weights


def weight_writes(expert, weights):
    """AHB writes (byte address, 32-bit data) that load one expert set."""
    writes = []
    rows = pack_rows(weights)
    for k in range(ROWS_PER_SET):
        for b in range(BANKS):
            for half in range(2):
                address = ((ROWS_PER_SET * expert + k) << 6) | (b << 3) | (half << 2)
                data = 0
                for i in range(4):
                    data |= (rows[k][b][4 * half + i] & 0xFF) << (8 * i)
                writes.append((address, data))
    return writes


# Default tables

def default_recip():
    return [min(65535, round_half_away(524288 / (16 * i + 8))) for i in range(256)]


def default_tanh():
    table = []
    for a in range(256):
        sa = wrap(a, 8)
        low = round_half_away(2047 * math.tanh(16 * sa / 512))
        high = round_half_away(2047 * math.tanh((16 * sa + 16) / 512))
        slope = max(0, min(15, round_half_away((high - low) / 4)))
        table.append((slope << 12) | (low & 0xFFF))
    return table


def table_writes(tanh, recip):
    writes = []
    for base, table in ((TANH_A_BASE, tanh), (TANH_B_BASE, tanh), (RECIP_BASE, recip)):
        for entry, value in enumerate(table):
            writes.append((base + 4 * entry, value & 0xFFFF))
    return writes


# Memory image

class Memory:
    def __init__(self):
        self.words = {}
        self.tanh_a = [0] * 256
        self.tanh_b = [0] * 256
        self.recip = [0] * 256

    def write(self, address, data):
        if address < 0x8000:
            self.words[address & ~3] = data & 0xFFFFFFFF
        elif address < 0x8C00:
            table = (self.tanh_a, self.tanh_b, self.recip)[(address >> 10) & 3]
            table[(address >> 2) & 0xFF] = data & 0xFFFF
        else:
            raise ValueError(f"address {address:#06x} is not a memory")

    def expert_rows(self, expert):
        rows = []
        for k in range(ROWS_PER_SET):
            row = []
            for b in range(BANKS):
                slots = []
                for half in range(2):
                    address = ((ROWS_PER_SET * expert + k) << 6) | (b << 3) | (half << 2)
                    data = self.words.get(address, 0)
                    slots += [wrap((data >> (8 * i)) & 0xFF, 8) for i in range(4)]
                row.append(slots)
            rows.append(row)
        return rows


# Preprocessing

def preprocess(track, settings):
    features = []
    for s, seg in enumerate(track.segments):
        k_s = 16 + 6 * s
        crossing = rnd(track.curv * k_s + 16 * track.phi, 6)
        d = 4 * (seg.wire - crossing)
        f1 = 8 * seg.drift if seg.right else -8 * seg.drift
        features.append([sat(d, 10), f1, sat(d + f1, 10)])
    hit = [seg.hit for seg in track.segments]

    # Select the expert by hit pattern and curvature
    pa = 1 if any(hit[s] == 0 for s in AXIAL) else 0
    ps = min(3, sum(1 for s in STEREO if hit[s] == 0))
    magnitude = abs(track.curv)
    cc = sum(1 for i in range(3) if magnitude >= settings.threshold(i))
    expert = 16 * pa + 4 * ps + cc
    return features, hit, expert


# Network

def exponent(d):
    i, f = d >> 4, d & 15
    return rnd(256 - 8 * f, i) if i < 9 else 0


def softmax_row(scores, hit, recip):
    keys = [u for u in range(SEGMENTS) if hit[u]]
    peak = max(scores[u] for u in keys)
    ex = [0] * SEGMENTS
    for u in keys:
        d = peak - scores[u]
        ex[u] = exponent(d)
    total = sum(ex)
    r = recip[total >> 4]
    p = [min(127, (ex[u] * r + 2048) >> 12) if hit[u] else 0 for u in range(SEGMENTS)]
    return p, total, r


def tanh_lookup(hp, table):
    entry = table[(hp >> 4) & 0xFF]
    value = wrap(entry & 0xFFF, 12)
    slope = entry >> 12
    fraction = hp & 15
    return sat(value + ((slope * fraction + 2) >> 2), 12)


def infer(track, memory, settings):
    """Run one track; return the result fields and every intermediate value."""
    trace = {}
    x, hit, expert = preprocess(track, settings)
    weights = unpack_rows(memory.expert_rows(expert))
    tokens = [t for t in range(SEGMENTS) if hit[t]]
    n = len(tokens)
    shift = settings.shift
    trace.update(features=x, hit=hit, expert=expert)

    # Compute the embedding
    e = [[0] * EMBED for _ in range(SEGMENTS)]
    for t in tokens:
        for j in range(EMBED):
            acc = accumulate(weights.we[j][c] * x[t][c] for c in range(3))
            e[t][j] = fin(acc, weights.be[t][j], shift("emb"), 12)

    # Compute queries, keys and values
    q = [[0] * 4 for _ in range(SEGMENTS)]
    k = [[0] * 4 for _ in range(SEGMENTS)]
    v = [[0] * EMBED for _ in range(SEGMENTS)]
    for t in tokens:
        for o in range(4):
            q[t][o] = fin(accumulate(weights.wqk[o][c] * e[t][c] for c in range(EMBED)), 0, shift("q"), 8)
            k[t][o] = fin(accumulate(weights.wqk[4 + o][c] * e[t][c] for c in range(EMBED)), 0, shift("k"), 12)
        for j in range(EMBED):
            v[t][j] = fin(accumulate(weights.wv[j][c] * e[t][c] for c in range(EMBED)), 0, shift("v"), 12)

    # Compute scores and softmax
    sc = [[0] * SEGMENTS for _ in range(SEGMENTS)]
    p = [[0] * SEGMENTS for _ in range(SEGMENTS)]
    sums = [0] * SEGMENTS
    for t in tokens:
        for u in tokens:
            sc[t][u] = fin(accumulate(q[t][o] * k[u][o] for o in range(4)), 0, shift("s"), 12)
        p[t], sums[t], _ = softmax_row(sc[t], hit, memory.recip)

    # Add attention to the residual
    a = [[0] * EMBED for _ in range(SEGMENTS)]
    for t in tokens:
        for j in range(EMBED):
            acc = accumulate([e[t][j] << 7] + [p[t][u] * v[u][j] for u in tokens])
            a[t][j] = fin(acc, 0, 7, 12)

    # Pool over hit tokens
    pooled = [0] * EMBED
    if n:
        for j in range(EMBED):
            total = sum(a[t][j] for t in tokens)
            pooled[j] = sat((total * POOL_INVERSE[n] + 2048) >> 12, 12)

    # Compute hidden nodes and tanh
    hp = [0] * HIDDEN
    y = [0] * HIDDEN
    for node in range(HIDDEN):
        h0 = accumulate(weights.wh[node][i] * pooled[i] for i in range(4))
        h1 = accumulate(weights.wh[node][i] * pooled[i] for i in range(4, 8))
        hp[node] = fin(sat(h0 + h1, 25), weights.bh[node], shift("h"), 12)
        table = memory.tanh_a if node % 2 == 0 else memory.tanh_b
        y[node] = tanh_lookup(hp[node], table)

    # Compute the output layer
    out = [0] * OUTPUTS
    for o in range(OUTPUTS):
        even = accumulate(weights.wo[o][2 * m] * y[2 * m] for m in range(16))
        odd = accumulate(weights.wo[o][2 * m + 1] * y[2 * m + 1] for m in range(16))
        s_o = shift("o")
        out[o] = rnd(sat(sat(even + odd, 25) + (weights.bo[o] << s_o), 25), s_o)
    result = Result(track.track_id, expert, sat(out[0], 12), sat(out[1], 10), usat8(out[2]))

    trace.update(e=e, q=q, k=k, v=v, sc=sc, softmax_sum=sums, p=p, a=a, pooled=pooled, hp=hp, y=y, out=out)
    return result, trace


@dataclass
class Result:
    track_id: int
    expert: int
    z: int
    theta: int
    fake: int

    def encode(self):
        return ((self.track_id & 0x7F) << 35 | (self.expert & 0x1F) << 30 | (self.z & 0xFFF) << 18
                | (self.theta & 0x3FF) << 8 | (self.fake & 0xFF))

    @staticmethod
    def decode(word):
        return Result((word >> 35) & 0x7F, (word >> 30) & 0x1F, wrap((word >> 18) & 0xFFF, 12),
                      wrap((word >> 8) & 0x3FF, 10), word & 0xFF)


# Vector files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    memory = Memory()
    for word in read_hex(folder / "mem.hex"):
        if word == END_OF_LIST:
            break
        memory.write(word >> 32, word & 0xFFFFFFFF)
    thresh, shifts = read_hex(folder / "cfg.hex")
    tracks = [Track.decode(word) for word in read_hex(folder / "tracks.hex")]
    expected = [Result.decode(word) for word in read_hex(folder / "expect.hex")]
    return memory, Settings(thresh, shifts), tracks, expected


def main():
    parser = argparse.ArgumentParser(description="Print the intermediate values of one track of a vector set.")
    parser.add_argument("case", help="folder holding mem.hex, cfg.hex, tracks.hex and expect.hex")
    parser.add_argument("index", type=int, help="line number of the track in tracks.hex, from 0")
    args = parser.parse_args()

    memory, settings, tracks, expected = load_case(args.case)
    result, trace = infer(tracks[args.index], memory, settings)
    for name, value in trace.items():
        print(f"{name}: {value}")
    print(f"result: {result}")
    print(f"expected: {expected[args.index]}")
    return 0 if result == expected[args.index] else 1


if __name__ == "__main__":
    raise SystemExit(main())
