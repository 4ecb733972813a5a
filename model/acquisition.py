# ----------------------------------------------------------------------------
# acquisition.py : bit-accurate model of front end, estimator, shifter
# ----------------------------------------------------------------------------
"""Cycle-accurate integer models of brx_frontend, brx_ifest and brx_shifter.

Every step() call is one clock cycle. It takes the inputs of that cycle and
returns the outputs that the registers show in that cycle, so an input
reaches the output only in a later call. Words are returned as unsigned bit
patterns of their width. Datapath registers that the RTL does not reset start
from zero here, so outputs agree with the RTL only once the pipeline has been
filled after reset (7 cycles in the front end, 4 in the shifter).
"""

import math
import random

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

# Hilbert filter, odd taps h(1), h(3), h(5), h(7) in units of 2^-8
HILBERT = (159, 44, 17, 6)

# Estimator lag and window
EST_LAG = 4
EST_LAST = 127
EST_DONE_CYCLE = 142

# CORDIC angles atan(2^-i) in units of 2^-16 turn
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# Quarter-wave sine, round(256 sin(2 pi k / 256)) for k = 0 to 64
SINE = (
    0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92,
    98, 104, 109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167, 172, 177,
    181, 185, 190, 194, 198, 202, 206, 209, 213, 216, 220, 223, 226, 229, 231, 234,
    237, 239, 241, 243, 245, 247, 248, 250, 251, 252, 253, 254, 255, 255, 256, 256,
    256,
)

# Shifter phase, units of 2^-17 turn, starting half a table step up
PHASE_BITS = 17
PHASE_MASK = (1 << PHASE_BITS) - 1
PHASE_START = 256

TAG_FIELDS = ("valid", "first", "train", "check", "payload", "last")


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def byte(word, index):
    return signed(word >> (8 * index), 8)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def idle_tag():
    return {name: False for name in TAG_FIELDS}


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

class Frontend:
    """Hilbert filter, quarter-rate mix and decimation, latency 7."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = [0] * 5
        self.diff = [[0] * 4, [0] * 4]
        self.real_d = [0, 0]
        self.prod = [[0] * 4, [0] * 4]
        self.real_p = [0, 0]
        self.total = [0, 0]
        self.real_s = [0, 0]
        self.out = 0

    @staticmethod
    def _differences(words):
        w1, w2, w3, w4, w5 = words

        def odd(word, slot):
            return byte(word, slot)

        # taps 1, 3, 5, 7 around sample 0 and sample 2 of word t (w3)
        before0 = (odd(w4, 3), odd(w4, 1), odd(w5, 3), odd(w5, 1))
        after0 = (odd(w3, 1), odd(w3, 3), odd(w2, 1), odd(w2, 3))
        before1 = (odd(w3, 1), odd(w4, 3), odd(w4, 1), odd(w5, 3))
        after1 = (odd(w3, 3), odd(w2, 1), odd(w2, 3), odd(w1, 1))
        diff0 = [b - a for b, a in zip(before0, after0)]
        diff1 = [a - b for b, a in zip(before1, after1)]
        return [diff0, diff1]

    def step(self, adc_word):
        out = self.out

        # output: round, saturate
        self.out = pack_bytes((
            self.real_s[0],
            saturate((self.total[0] + 128) >> 8, 8),
            self.real_s[1],
            saturate((self.total[1] + 128) >> 8, 8),
        ))

        # sum of tap products
        self.total = [sum(self.prod[k]) for k in range(2)]
        self.real_s = list(self.real_p)

        # tap products
        self.prod = [[h * d for h, d in zip(HILBERT, self.diff[k])] for k in range(2)]
        self.real_p = list(self.real_d)

        # differences and real part, s1 negated by the mix
        self.diff = self._differences(self.words)
        self.real_d = [byte(self.words[2], 0), saturate(-byte(self.words[2], 2), 8)]

        # sample history
        self.words = [adc_word & 0xFFFFFFFF] + self.words[:4]
        return out


# ----------------------------------------------------------------------------
# Preamble
# ----------------------------------------------------------------------------

class Preamble:
    """brx_preamble: two bits of x^9 + x^5 + 1 a symbol."""

    def __init__(self):
        self.bits = 0x1FF

    def signs(self):
        return self.bits & 1, (self.bits >> 1) & 1

    def step(self, restart, advance):
        if restart:
            self.bits = 0x1FF
        elif advance:
            b = self.bits
            new7 = (b ^ (b >> 4)) & 1
            new8 = ((b >> 1) ^ (b >> 5)) & 1
            self.bits = (b >> 2) | (new7 << 7) | (new8 << 8)


def preamble_symbols(count=256):
    """Signs (neg_i, neg_q) of the preamble symbols, 1 for -1."""
    gen = Preamble()
    symbols = []
    for _ in range(count):
        symbols.append(gen.signs())
        gen.step(False, True)
    return symbols


def quadrant(neg_i, neg_q):
    return (neg_q << 1) | (neg_i ^ neg_q)


# ----------------------------------------------------------------------------
# IF estimator
# ----------------------------------------------------------------------------

def normalize_shift(acc_x, acc_y):
    ones_x = acc_x ^ (-1 if acc_x < 0 else 0)
    ones_y = acc_y ^ (-1 if acc_y < 0 else 0)
    top = (ones_x | ones_y).bit_length() - 1
    return max(0, top - 12)


def cordic_step(x, y, z, i):
    if y >= 0:
        return x + (y >> i), y - (x >> i), (z + CORDIC_ANGLES[i]) & 0xFFFF
    return x - (y >> i), y + (x >> i), (z - CORDIC_ANGLES[i]) & 0xFFFF


class IfEstimator:
    """Data-aided lag-4 correlation over preamble symbols 0 to 127."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.busy = False
        self.count = 0
        self.pre = Preamble()
        self.sample = (0, 0)
        self.history = [((0, 0), 0)] * EST_LAG
        self.products = (0, 0, 0, 0, 0)
        self.terms = (0, 0, 0)
        self.acc = (0, 0)
        self.shift = 0
        self.cordic = [(0, 0, 0)] * (len(CORDIC_ANGLES) // 2 + 1)
        self.residual = 0
        self.done = False
        self.offset = 0

    def step(self, fe_word, est_start, est_seed):
        outputs = (self.done, self.offset)
        seed = est_seed & 0xFFFF
        count = self.count

        # result
        self.done = self.busy and count == EST_DONE_CYCLE - 1
        if self.done:
            self.offset = (seed + signed(self.residual, 14)) & 0xFFFF

        # residual against the seed, modulo 2^14
        self.residual = ((self.cordic[-1][2] >> 2) - seed) & 0x3FFF

        # CORDIC iterations, two a cycle
        stages = [None] * len(self.cordic)
        for k in range(len(self.cordic) - 1):
            stages[k + 1] = cordic_step(*cordic_step(*self.cordic[k], 2 * k), 2 * k + 1)

        # normalize and fold into the right half plane
        x = self.acc[0] >> self.shift
        y = self.acc[1] >> self.shift
        if x < 0:
            stages[0] = (-x, -y, 0x8002)
        else:
            stages[0] = (x, y, 0x0002)
        self.cordic = stages
        self.shift = normalize_shift(*self.acc)

        # accumulate
        re, im, rot = self.terms
        term = ((re, im), (-im, re), (-re, -im), (im, -re))[rot]
        if count == 3 + EST_LAG:
            self.acc = term
        elif 3 + EST_LAG < count <= 3 + EST_LAST:
            self.acc = (self.acc[0] + term[0], self.acc[1] + term[1])

        # sum of products, s(n) conj(s(n - L))
        a, b, c, d, rot = self.products
        self.terms = (a + b, c - d, rot)

        # products and preamble rotation
        (si, sq), quad = self.sample, quadrant(*self.pre.signs())
        (mi, mq), mquad = self.history[-1]
        self.products = (si * mi, sq * mq, sq * mi, si * mq, (mquad - quad) & 3)
        self.history = [(self.sample, quad)] + self.history[:-1]

        # symbol count and preamble
        if est_start:
            self.busy = True
            self.count = 1
        elif self.busy:
            self.busy = count != EST_DONE_CYCLE - 1
            self.count = (count + 1) & 0xFF
        self.pre.step(est_start, True)
        self.sample = (byte(fe_word, 0), byte(fe_word, 1))
        return outputs


# ----------------------------------------------------------------------------
# Frequency shifter
# ----------------------------------------------------------------------------

def sine_cosine(index):
    """Magnitudes and signs of cos and sin at index * 2 pi / 256."""
    quarter, angle = index >> 6, index & 63
    low, high = SINE[angle], SINE[64 - angle]
    if quarter & 1:
        mag_cos, mag_sin = low, high
    else:
        mag_cos, mag_sin = high, low
    neg_cos = ((quarter >> 1) ^ quarter) & 1
    neg_sin = quarter >> 1
    return mag_cos, neg_cos, mag_sin, neg_sin


class Shifter:
    """NCO and two complex rotators, latency 4."""

    LATENCY = 4

    def __init__(self):
        self.reset()

    def reset(self):
        self.offset = 0
        self.phase = [0, 0]
        self.start1 = 0
        self.stage_a = (0, ((0, 0, 0, 0), (0, 0, 0, 0)))
        self.stage_b = (0, ((0, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 0)))
        self.stage_c = ((0, 0), (0, 0))
        self.out = 0
        self.tags = [idle_tag() for _ in range(self.LATENCY)]

    def step(self, pb_word, pb_tag, sh_offset):
        outputs = (self.out, dict(self.tags[-1]))
        tag = {name: bool(pb_tag.get(name, False)) for name in TAG_FIELDS}
        first = tag["first"]
        sh_offset &= 0xFFFF

        # stage D: round and saturate
        parts = []
        for re, im in self.stage_c:
            parts += [saturate(re >> 8, 8), saturate(im >> 8, 8)]
        self.out = pack_bytes(parts)

        # stage C: signed sums with the rounding constant
        word, products = self.stage_b
        sums = []
        for ci, sq_ms, si_ms, cq, neg_cos, neg_sin in products:
            cos_i = -ci if neg_cos else ci
            cos_q = -cq if neg_cos else cq
            sin_q = -sq_ms if neg_sin else sq_ms
            sin_i = -si_ms if neg_sin else si_ms
            sums.append((cos_i - sin_q + 128, sin_i + cos_q + 128))
        self.stage_c = tuple(sums)

        # stage B: products
        word, trig = self.stage_a
        products = []
        for k in range(2):
            si, sq = byte(word, 2 * k), byte(word, 2 * k + 1)
            mag_cos, neg_cos, mag_sin, neg_sin = trig[k]
            products.append((si * mag_cos, sq * mag_sin, si * mag_sin, sq * mag_cos,
                             neg_cos, neg_sin))
        self.stage_b = (word, tuple(products))

        # stage A: phase select, table, NCO
        offset = sh_offset if first else self.offset
        phase0 = PHASE_START if first else self.phase[0]
        phase1 = self.start1 if first else self.phase[1]
        self.stage_a = (pb_word & 0xFFFFFFFF,
                        (sine_cosine(phase0 >> 9), sine_cosine(phase1 >> 9)))
        step = (2 * signed(offset, 16)) & PHASE_MASK
        self.phase = [(phase0 - step) & PHASE_MASK, (phase1 - step) & PHASE_MASK]
        self.offset = offset
        self.start1 = (PHASE_START - signed(sh_offset, 16)) & PHASE_MASK

        self.tags = [tag] + self.tags[:-1]
        return outputs


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def heterodyne(symbols, offset_hz, noise, amplitude, rng, rolloff=0.2, span=8):
    """Real 8-bit samples, four a symbol, IF at fs/4 plus offset_hz."""
    fs = 4.0e9
    over = 4
    taps = []
    for k in range(-span * over, span * over + 1):
        t = k / over
        if abs(t) < 1e-12:
            value = 1.0
        elif abs(abs(2 * rolloff * t) - 1.0) < 1e-9:
            value = math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
        else:
            value = (math.sin(math.pi * t) / (math.pi * t)
                     * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2))
        taps.append(value)
    length = len(symbols) * over
    base_i = [0.0] * (length + len(taps))
    base_q = [0.0] * (length + len(taps))
    for n, (si, sq) in enumerate(symbols):
        for k, h in enumerate(taps):
            base_i[n * over + k] += si * h
            base_q[n * over + k] += sq * h
    delay = span * over
    phase0 = rng.uniform(0, 2 * math.pi)
    samples = []
    for m in range(length):
        theta = 2 * math.pi * (fs / 4 + offset_hz) * m / fs + phase0
        value = base_i[m + delay] * math.cos(theta) - base_q[m + delay] * math.sin(theta)
        value = amplitude * value + rng.gauss(0.0, noise)
        samples.append(saturate(int(round(value)), 8))
    return samples


def run_acquisition(offset_hz, seed_value, rng, noise=6.0, amplitude=45.0):
    preamble = [(1 - 2 * i, 1 - 2 * q) for i, q in preamble_symbols()]
    payload = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(64)]
    lead = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(16)]
    symbols = lead + preamble + payload
    samples = heterodyne(symbols, offset_hz, noise, amplitude, rng)
    words = [pack_bytes(samples[4 * n:4 * n + 4]) for n in range(len(symbols))]

    frontend, estimator = Frontend(), IfEstimator()
    start = len(lead) + 7
    result = None
    for cycle, word in enumerate(words + [0] * 200):
        fe_word = frontend.step(word)
        done, offset = estimator.step(fe_word, cycle == start, seed_value)
        if done:
            result = (cycle - start, signed(offset, 16))
    return result


def main():
    rng = random.Random(7)
    print("true MHz   seed   estimate   estimate MHz   done cycle")
    worst = 0.0
    for offset_hz, seed_mhz in ((30e6, 0.0), (-45e6, 0.0), (80e6, 60.0),
                                (-170e6, -150.0), (12e6, 20.0), (-60e6, 0.0)):
        seed_value = int(round(seed_mhz * 1e6 / 1e9 * 65536))
        cycle, estimate = run_acquisition(offset_hz, seed_value, rng)
        estimate_hz = estimate / 65536 * 1e9
        worst = max(worst, abs(estimate_hz - offset_hz))
        print(f"{offset_hz / 1e6:8.1f}   {seed_value:5d}   {estimate:8d}   "
              f"{estimate_hz / 1e6:12.2f}   {cycle:10d}")
    print(f"largest error {worst / 1e6:.2f} MHz")
    return 0 if worst < 3e6 else 1


if __name__ == "__main__":
    raise SystemExit(main())
