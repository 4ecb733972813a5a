#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eq_carrier_vectors.py : unit test vectors for the equalizer and carrier
# ----------------------------------------------------------------------------

import argparse
import os
import random

from eq_carrier import (IDLE_TAG, TAG_FIELDS, EqCarrier, burst_words,
                        preamble_bits, saturate)

DEFAULT_CFG = {"mu_train": 6, "mu_track": 8, "adapt": 1, "kp": 3, "ki": 8, "pass_limit": 8}


def pack_tag(tag):
    value = 0
    for name in TAG_FIELDS:
        value = (value << 1) | int(bool(tag[name]))
    return value


def pack_cfg(cfg):
    return (cfg["pass_limit"] << 17 | cfg["ki"] << 13 | cfg["kp"] << 9 | cfg["adapt"] << 8
            | cfg["mu_track"] << 4 | cfg["mu_train"])


def noise_word(rng, sigma):
    word = 0
    for lane in range(4):
        word |= (saturate(int(round(rng.gauss(0, sigma))), 8) & 0xff) << (8 * lane)
    return word


class Scenario:
    def __init__(self, taps, seed):
        self.rng = random.Random(seed)
        self.model = EqCarrier(taps)
        self.taps = taps
        self.cycles = []
        self.seed_taps = 512 << (22 * self.model.center)
        self.seed_drift = 0
        self.cfg = dict(DEFAULT_CFG)
        self.final_taps = None
        self.final_drift = None
        self.first_burst = None

    def idle(self, count):
        for _ in range(count):
            self.cycles.append((noise_word(self.rng, 20), dict(IDLE_TAG)))

    def burst(self, length, offset=1.5e-4, snr_db=16, amplitude=44, channel=None, silent=False):
        payload = length - 256
        bits = preamble_bits(256) + [self.rng.getrandbits(1) for _ in range(2 * payload)]
        symbols = [complex(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(length)]
        if silent:
            symbols = [0j] * length
        channel = channel or [0.06 + 0.03j, -0.18, 1.0, 0.32 + 0.12j, -0.1j, 0.05]
        words = burst_words(symbols, self.rng, offset, snr_db, amplitude, channel)
        if self.first_burst is None:
            self.first_burst = len(self.cycles)
        for index, word in enumerate(words):
            tag = {"valid": 1, "first": int(index == 0), "train": int(index < 256),
                   "check": int(192 <= index < 256), "payload": int(index >= 256),
                   "last": int(index == length - 1)}
            self.cycles.append((word, tag))

    def run(self, plan):
        stimulus = []
        expected = []
        settle = self.first_burst + 9
        for cycle, (word, tag) in enumerate(self.cycles):
            seed_taps, seed_drift, cfg = plan(cycle)
            probe = self.model.probe()
            out = self.model.step(word, tag, seed_taps, seed_drift, cfg)
            stimulus.append(pack_cfg(cfg) << 208 | seed_drift << 192 | seed_taps << 38
                            | pack_tag(tag) << 32 | word)
            value = int(cycle >= settle)
            value = value << 1 | out["eq_done"]
            value = value << 154 | out["eq_taps"]
            value = value << 1 | out["cr_done"]
            value = value << 16 | out["cr_drift"]
            value = value << 1 | out["cr_lock"]
            value = value << 6 | pack_tag(out["cr_tag"])
            value = value << 8 | out["cr_soft"]
            value = value << 20 | probe["eq_data"]
            value = value << 6 | pack_tag(probe["eq_tag"])
            value = value << 16 | probe["cr_error"]
            expected.append(value)
            if out["eq_done"]:
                self.final_taps = out["eq_taps"]
            if out["cr_done"]:
                self.final_drift = out["cr_drift"]
        return stimulus, expected


def build(taps, seed):
    scenario = Scenario(taps, seed)
    rng = scenario.rng
    segments = []

    def mark(seed_taps, seed_drift, cfg):
        segments.append((len(scenario.cycles), seed_taps, seed_drift, cfg))

    center_tap = 512 << (22 * scenario.model.center)

    # Ordinary burst from the default record
    mark(center_tap, 0, dict(DEFAULT_CFG))
    scenario.idle(30)
    scenario.burst(600)

    # Settings change once the previous burst has left the pipeline
    def gap(cycles, seed_taps, seed_drift, cfg):
        scenario.idle(30)
        mark(seed_taps, seed_drift, cfg)
        scenario.idle(cycles - 30)

    # Second burst at the minimum gap, other channel and gains
    gap(64, None, None, {"mu_train": 5, "mu_track": 9, "adapt": 1, "kp": 2, "ki": 9, "pass_limit": 4})
    scenario.burst(540, offset=-3e-4, snr_db=20, amplitude=36,
                   channel=[0.1j, 0.2, 0.9 + 0.2j, -0.25, 0.08])

    # Silent ONU, adaptation off
    gap(70, center_tap, 1000, {"mu_train": 6, "mu_track": 8, "adapt": 0, "kp": 3, "ki": 8, "pass_limit": 8})
    scenario.burst(520, silent=True, snr_db=0)

    # Overdriven input with extreme gains, to reach every saturation
    gap(64, center_tap, 0x7ff0, {"mu_train": 0, "mu_track": 1, "adapt": 1, "kp": 0, "ki": 0, "pass_limit": 127})
    scenario.burst(530, offset=2e-3, snr_db=10, amplitude=120)

    # Random seeds and settings
    random_taps = 0
    for k in range(7):
        random_taps |= rng.getrandbits(22) << (22 * k)
    cfg = {"mu_train": rng.randrange(16), "mu_track": rng.randrange(16), "adapt": 1,
           "kp": rng.randrange(16), "ki": rng.randrange(16), "pass_limit": rng.randrange(128)}
    gap(64, random_taps, rng.getrandbits(16), cfg)
    scenario.burst(512, offset=-1e-3, snr_db=14, amplitude=50)
    scenario.idle(40)

    # A segment without seeds takes the final taps and drift of the burst
    # before it, as burst control does for the same ONU twice in a row.
    def plan(cycle):
        chosen = segments[0]
        for segment in segments:
            if segment[0] <= cycle:
                chosen = segment
        start, seed_taps, seed_drift, cfg = chosen
        if seed_taps is None:
            seed_taps = scenario.final_taps if scenario.final_taps is not None else center_tap
            seed_drift = scenario.final_drift if scenario.final_drift is not None else 0
        return seed_taps, seed_drift, cfg

    return scenario.run(plan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stimulus, expected = build(args.taps, args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as handle:
        for value in stimulus:
            handle.write(f"{value:058x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for value in expected:
            handle.write(f"{value:058x}\n")
    with open(os.path.join(args.out, "cycles.hex"), "w") as handle:
        handle.write(f"{len(stimulus):08x}\n")
    print(f"{len(stimulus)} cycles, TAPS {args.taps}, written to {args.out}")


if __name__ == "__main__":
    main()
