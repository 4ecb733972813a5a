#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acquisition_vectors.py : unit test vectors from the acquisition model
# ----------------------------------------------------------------------------
"""Write frontend.hex, ifest.hex and shifter.hex for the unit testbenches.

Each line is one clock cycle: the inputs of that cycle and the outputs the
model shows in it, with a check flag that is 0 in reset cycles.

usage: acquisition_vectors.py OUTPUT_DIR
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import acquisition as acq  # noqa: E402

FRONTEND_CYCLES = 3000
IFEST_CYCLES = 6400
SHIFTER_CYCLES = 3000


# ----------------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------------

def frontend_stimulus(rng):
    rows = [(0, 0)] * 10

    symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(1200)]
    samples = acq.heterodyne(symbols, 40e6, 4.0, 60.0, rng)
    rows += [(1, acq.pack_bytes(samples[4 * n:4 * n + 4])) for n in range(len(symbols))]

    rows += [(1, rng.getrandbits(32)) for _ in range(800)]

    # full-scale tones at the IF and near the band edges
    for freq in (0.25, 0.08, 0.42):
        for n in range(150):
            values = [int(round(127.4 * math.cos(2 * math.pi * freq * (4 * n + k)))) for k in range(4)]
            rows.append((1, acq.pack_bytes([acq.saturate(v, 8) for v in values])))

    # extremes that drive every sum to saturation
    for n in range(100):
        word = 0x80808080 if (n // 2) % 2 else 0x7F7F7F7F
        rows.append((1, word ^ (0xFF00FF00 if n % 3 == 0 else 0)))

    rows += [(0, 0)] * 8
    while len(rows) < FRONTEND_CYCLES:
        rows.append((1, rng.getrandbits(32)))
    return rows[:FRONTEND_CYCLES]


def frontend_vectors(rng):
    model = acq.Frontend()
    lines = []
    previous_rst = 0
    for rst_n, adc in frontend_stimulus(rng):
        if rst_n and not previous_rst:
            model.reset()
        if rst_n:
            expected = model.step(adc)
            lines.append(f"1{rst_n:1x}{adc:08x}{expected:08x}")
        else:
            lines.append(f"0{rst_n:1x}{adc:08x}{0:08x}")
        previous_rst = rst_n
    return lines


# ----------------------------------------------------------------------------
# IF estimator
# ----------------------------------------------------------------------------

def synthetic_fe(symbol_signs, offset, amplitude, noise, rng, phase=None):
    """Sample words with s0 = A p(n) exp(j 2 pi f n) plus noise."""
    phase = rng.uniform(0, 2 * math.pi) if phase is None else phase
    words = []
    for n, (neg_i, neg_q) in enumerate(symbol_signs):
        value = complex(1 - 2 * neg_i, 1 - 2 * neg_q) * amplitude
        value *= complex(math.cos(2 * math.pi * offset * n + phase),
                         math.sin(2 * math.pi * offset * n + phase))
        s0_i = acq.saturate(int(round(value.real + rng.gauss(0, noise))), 8)
        s0_q = acq.saturate(int(round(value.imag + rng.gauss(0, noise))), 8)
        words.append(acq.pack_bytes((s0_i, s0_q, rng.randrange(-128, 128), rng.randrange(-128, 128))))
    return words


def frontend_fe(offset_hz, amplitude, rng, lead):
    """Sample words through the front end model from a heterodyne signal."""
    preamble = [(1 - 2 * i, 1 - 2 * q) for i, q in acq.preamble_symbols()]
    symbols = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(lead)] + preamble[:160]
    samples = acq.heterodyne(symbols, offset_hz, 3.0, amplitude, rng)
    model = acq.Frontend()
    words = [model.step(acq.pack_bytes(samples[4 * n:4 * n + 4])) for n in range(len(symbols))]
    return words[lead + 7:]


def ifest_stimulus(rng):
    signs = acq.preamble_symbols()[:160]
    rows = [(0, 0, 0, 0)] * 8

    def idle(count, seed):
        for _ in range(count):
            rows.append((1, 0, seed, rng.getrandbits(32)))

    def burst(words, seed, restart_at=None):
        for n, word in enumerate(words):
            start = 1 if n == 0 else 0
            rows.append((1, start, seed, word))
            if restart_at is not None and n == restart_at:
                return

    def seed_of(hz):
        return int(round(hz / 1e9 * 65536)) & 0xFFFF

    cases = [
        (frontend_fe(30e6, 45.0, rng, 20), 0),
        (synthetic_fe(signs, -100e6 / 1e9, 20.0, 3.0, rng), seed_of(-90e6)),
        (synthetic_fe(signs, 7e6 / 1e9, 2.0, 0.5, rng), 0),
        (synthetic_fe(signs, 0.2, 127.0, 0.0, rng), seed_of(190e6)),
        (synthetic_fe(signs, 0.49, 90.0, 2.0, rng), 0x7F00),
        ([0] * 160, 0x1234),
        (synthetic_fe(signs, -0.3, 60.0, 5.0, rng), 0xB400),
    ]
    for _ in range(22):
        offset = rng.uniform(-0.5, 0.5)
        seed = int(round((offset + rng.uniform(-0.1, 0.1)) * 65536)) & 0xFFFF
        amplitude = rng.choice((3.0, 12.0, 40.0, 100.0))
        cases.append((synthetic_fe(signs, offset, amplitude, amplitude / 10, rng), seed))
    for words, seed in cases:
        idle(rng.randrange(5, 40), seed)
        burst(words, seed)
        idle(10, seed)

    # restart in the middle of an estimate
    words = synthetic_fe(signs, 0.05, 50.0, 2.0, rng)
    idle(12, 0)
    burst(words, 0, restart_at=70)
    burst(synthetic_fe(signs, -0.02, 50.0, 2.0, rng), 0x0100)
    idle(10, 0x0100)

    # reset in the middle of an estimate, then a full one
    idle(5, 0)
    burst(synthetic_fe(signs, 0.01, 50.0, 2.0, rng), 0, restart_at=90)
    rows += [(0, 0, 0, 0)] * 16
    burst(synthetic_fe(signs, 0.03, 40.0, 2.0, rng), seed_of(25e6))
    while len(rows) < IFEST_CYCLES:
        rows.append((1, 0, 0, rng.getrandbits(32)))
    return rows[:IFEST_CYCLES]


def ifest_vectors(rng):
    model = acq.IfEstimator()
    lines = []
    previous_rst = 0
    done_count = 0
    for rst_n, start, seed, word in ifest_stimulus(rng):
        if rst_n and not previous_rst:
            model.reset()
        check = 1 if rst_n else 0
        done, offset = model.step(word, bool(start), seed) if rst_n else (False, 0)
        done_count += done
        lines.append(f"{check:1x}{rst_n:1x}{start:1x}{seed:04x}{word:08x}{int(done):1x}{offset:04x}")
        previous_rst = rst_n
    return lines, done_count


# ----------------------------------------------------------------------------
# Frequency shifter
# ----------------------------------------------------------------------------

def tag_byte(tag):
    value = 0
    for name in acq.TAG_FIELDS:
        value = (value << 1) | int(tag[name])
    return value


def tag_of(value):
    return {name: bool((value >> (5 - k)) & 1) for k, name in enumerate(acq.TAG_FIELDS)}


def shifter_stimulus(rng):
    rows = [(0, 0, 0, 0)] * 8
    offsets = [0x0000, 0x0001, 0xFFFF, 0x7FFF, 0x8000, 0x0CCD, 0xF333, 0x4000, 0x2000]
    offsets += [rng.getrandbits(16) for _ in range(4)]
    offset = 0
    for burst, value in enumerate(offsets):
        gap = rng.randrange(12, 40)
        for k in range(gap):
            if k == gap - 9:
                offset = value
            elif k < gap - 9 and rng.random() < 0.2:
                offset = rng.getrandbits(16)
            rows.append((1, rng.getrandbits(6) & 0b011111 if rng.random() < 0.1 else 0, offset,
                         rng.getrandbits(32)))
        length = rng.randrange(120, 200)
        for n in range(length):
            tag = 0b100000 | (0b010000 if n == 0 else 0) | (0b000001 if n == length - 1 else 0)
            tag |= 0b001000 if n < 100 else 0b000010
            word = rng.getrandbits(32)
            if burst == 3 and n % 5 == 0:
                word = 0x80808080
            rows.append((1, tag, offset, word))
        if burst == 6:
            rows += [(0, 0, offset, 0)] * 6
    while len(rows) < SHIFTER_CYCLES:
        rows.append((1, 0, offset, rng.getrandbits(32)))
    return rows[:SHIFTER_CYCLES]


def shifter_vectors(rng):
    model = acq.Shifter()
    lines = []
    previous_rst = 0
    for rst_n, tag, offset, word in shifter_stimulus(rng):
        if rst_n and not previous_rst:
            model.reset()
        if rst_n:
            out, out_tag = model.step(word, tag_of(tag), offset)
            check = 1
        else:
            out, out_tag, check = 0, acq.idle_tag(), 0
        lines.append(f"{check:1x}{rst_n:1x}{tag:02x}{offset:04x}{word:08x}{out:08x}{tag_byte(out_tag):02x}")
        previous_rst = rst_n
    return lines


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(2026)

    ifest_lines, estimates = ifest_vectors(rng)
    outputs = {
        "frontend.hex": frontend_vectors(rng),
        "ifest.hex": ifest_lines,
        "shifter.hex": shifter_vectors(rng),
    }
    for name, lines in outputs.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{name}: {len(lines)} cycles")
    print(f"ifest.hex: {estimates} estimates")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
