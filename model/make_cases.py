#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py : input and expected-output files of the testbench
# ----------------------------------------------------------------------------
"""Writes tests/cases/<run>.*.hex for every run of tb/brx_tb.sv.

Usage: python3 model/make_cases.py [run ...]   (from the project root)
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brx_model as bm  # noqa: E402

CASES = os.path.join(bm.ROOT, "tests", "cases")
COMMAND = "python3 model/make_cases.py"

# Bench reset: rst_n low in cycles 0 to 69, the set descriptor from cycle 80 and
# grants from cycle 90 on; later resets of rst_n last its minimum of 64 cycles
RESET_CYCLES = 70
FIRST_OFFER = 80
GO = 90
RESET_LENGTH = 64

# A descriptor that finds the input register empty is checked two cycles after
# its transfer, against the counter of that cycle
CHECK_DELAY = 2
LEAD_FLOOR = bm.LEAD_FLOOR

# Port 0's stage issues slot 0 in the first cycle after the reset ends inside
# the block, on the fifth clk edge after rst_n rises
SLOT_START = RESET_CYCLES + 4

# Cycles after fec_tready was last low from which the bench reads a beat's
# slot from its cycle
SETTLE = 16

# One LSB of an IF offset, 2^-16 turn a symbol
OFFSET_LSB_MHZ = bm.BAUD / 65536 / 1e6

# Beats a port's FIFO holds, and beats held past the FIFOs when fec_tready
# falls (the output registers, the two entries of the output queue, and port
# 0's beat on its way along the bus)
FIFO_BEATS = 6
OUTPUT_BEATS = 4

# ----------------------------------------------------------------------------
# Info words, shared with the bench
# ----------------------------------------------------------------------------

INFO_M0 = 0
INFO_SEGMENTS = 1
INFO_BEATS = 2
INFO_BURSTS = 3
INFO_DESCS = 4
INFO_REGS = 5
INFO_RECS = 6
INFO_FLAGS = 7
INFO_WINDOW_START = 8
INFO_WINDOW_LENGTH = 9
INFO_END = 10
INFO_WATCHDOG = 11
INFO_CTRL = 12
INFO_TAPS = 13
INFO_PARAM = 16
INFO_WORDS = 64

FLAG_DATA = 1
FLAG_LOCK = 2

BEAT_LAST = 1
BEAT_USER = 2
BEAT_HEADER = 4
BEAT_CUT = 8
BEAT_DATA = 16
BEAT_LOCK = 32

DESC_PLAIN = 0
DESC_SET = 1
DESC_PAUSE = 2

TOP = 8


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    """One run: descriptors, ADC streams, events and what the bench checks."""

    def __init__(self, name, m0, seed):
        self.name = name
        self.m0 = m0
        self.rng = np.random.default_rng(seed)
        self.grants = bm.GrantModel()
        self.descs = []
        self.plans = [[] for _ in range(8)]
        self.transmissions = [[] for _ in range(8)]
        self.bursts = []
        self.events = [[] for _ in range(8)]
        self.params = {}
        self.regs = []
        self.recs = []
        self.window = (0, 0)
        self.end = 0
        self.watchdog = 0
        self.onus = {}
        self.port_counters = []
        self.after_build = None
        self.slots = None

    def t(self, cycle):
        """Counter value of a bench cycle, as long as the time base follows the bench."""
        return bm.wrap(self.m0 + cycle)

    def cycle(self, time):
        return bm.wrap(time - self.m0)

    def onu(self, number, offset_mhz, **options):
        key = (number, options.get("silent", False), options.get("corrupt", 0))
        if key not in self.onus:
            self.onus[key] = bm.Onu(number, offset_mhz * 1e6, **options)
        return self.onus[key]

    # descriptors, offered in bench cycles; the checks use the cycle after the offer
    def _advance(self, cycle):
        self.grants.advance(self.t(cycle))

    def set_time(self, cycle):
        self._advance(cycle + CHECK_DELAY)
        self.descs.append((DESC_SET, cycle, 0))
        return self.grants.offer(bm.set_desc(self.t(cycle)), self.t(cycle + CHECK_DELAY))

    def raw(self, cycle, desc, check_cycle=None):
        if self.descs and cycle < self.descs[-1][1]:
            raise ValueError(f"{self.name}: descriptor offered at {cycle} after one at "
                             f"{self.descs[-1][1]}, but the bench plays them in order")
        check = cycle + CHECK_DELAY if check_cycle is None else check_cycle
        self._advance(check)
        self.descs.append((DESC_PLAIN, cycle, desc))
        return self.grants.offer(desc, self.t(check))

    def grant(self, cycle, port, start_cycle, length, onu, check_cycle=None):
        desc = bm.grant_desc(self.t(start_cycle), length, onu.number, port)
        result = self.raw(cycle, desc, check_cycle)
        if isinstance(result, tuple) and result[0] == "grant":
            burst = bm.Burst(port, self.t(start_cycle), length, onu.number, len(self.bursts))
            burst.source = onu
            self.bursts.append(burst)
            self.plans[port].append(burst)
            wave = (burst.start, length, onu)
            if wave not in self.transmissions[port]:
                self.transmissions[port].append(wave)
        return result

    def pause(self, cycle):
        self.descs.append((DESC_PAUSE, cycle, 0))

    def flush_dropped(self, cycle):
        """Remove bursts that a set descriptor or a reset dropped before they started.

        Their ONUs still transmit, so their signal stays on the ADC bus.
        """
        for burst in list(self.bursts):
            if bm.before(self.t(cycle), burst.start):
                self.bursts.remove(burst)
                self.plans[burst.port].remove(burst)

    def reset(self, cycle):
        """rst_n falls at this bench cycle for the minimum length."""
        self.flush_dropped(cycle)
        self.grants.reset()
        for port in range(8):
            self.events[port].append((self.t(cycle), "reset", RESET_LENGTH))

    def record_write(self, cycle, port, onu, record):
        self.events[port].append((self.t(cycle), "record", (onu, record)))

    def ctrl(self, cycle, port, cfg):
        self.events[port].append((self.t(cycle), "ctrl", dict(cfg)))

    def expect_reg(self, check, unit, addr, value):
        self.regs.append((check, unit, addr, value))

    def expect_counters(self, check, names=bm.COUNTERS):
        for name in names:
            self.expect_reg(check, TOP, bm.COUNTER_ADDR[name], self.grants.counters[name])

    def expect_record(self, check, cycle, port, onu):
        """Record of the ONU as the port holds it at that bench cycle."""
        self.recs.append([check, port, onu, cycle, None])

    # ADC streams and the model
    def build(self):
        self.segments = []
        self.words = []
        self.data_known = True
        for port in range(8):
            plan = sorted(self.plans[port], key=lambda b: self.cycle(b.start))
            waves = self.transmissions[port]
            if not waves:
                continue
            first = max(RESET_CYCLES + 8, min(self.cycle(w[0]) for w in waves) - 48)
            last = max(self.cycle(w[0]) + w[1] for w in waves) + 32
            begin = self.t(first)
            words = bm.port_samples(begin, last - first, waves, self.rng)
            self.segments.append((port, begin, len(words), len(self.words)))
            for burst in plan:
                burst.segment_begin = begin
            self.words += words
            model = bm.PortModel(port)
            model.run(begin, words, plan, list(self.events[port]))
            if not model.have_units:
                self.data_known = False
            for rec in self.recs:
                if rec[1] == port:
                    rec[4] = self._record_at(plan, rec)
        for rec in self.recs:
            if rec[4] is None:
                rec[4] = self._record_at(self.plans[rec[1]], rec)

    def _record_at(self, plan, rec):
        """Replay the write-backs and ring events up to the check's cycle."""
        check, port, onu, cycle, _ = rec
        when = self.t(cycle)
        state = None
        entries = []
        for burst in plan:
            if getattr(burst, "written", False) and burst.passed() and burst.onu == onu:
                entries.append((bm.wrap(burst.start + bm.REPLAY_DELAY + burst.length + 40),
                                "write", burst.final_record()))
        for time, kind, value in self.events[port]:
            if kind == "record" and value[0] == onu:
                entries.append((time, "write", value[1]))
            elif kind == "reset":
                entries.append((time, "clear", None))
        entries.sort(key=lambda e: self.cycle(e[0]))
        for time, kind, record in entries:
            if bm.before(when, time):
                break
            state = record if kind == "write" else None
        return (1, state) if state is not None else (0, bm.Record())

    # files
    def expect_port_counters(self, check, port, last=False):
        self.port_counters.append((check, port, last))

    def write(self):
        self.build()
        for check, port, last in self.port_counters:
            plan = self.plans[port]
            passes = sum(1 for b in plan if b.passed())
            self.expect_reg(check, port, 0x02, len(plan))
            if self.data_known:
                self.expect_reg(check, port, 0x03, passes)
                self.expect_reg(check, port, 0x04, len(plan) - passes)
            if last and self.data_known:
                final = plan[-1]
                self.expect_reg(check, port, 0x05, final.est_offset | final.final_drift << 16)
        if self.after_build:
            self.after_build(self)
        stem = os.path.join(CASES, self.name)
        header = f"// generated by {COMMAND} {self.name}, do not edit\n"
        info = [0] * INFO_WORDS
        beats = []
        for burst in sorted(self.bursts, key=lambda b: (b.port, self.cycle(b.start))):
            flags = BEAT_CUT if burst.cut or getattr(burst, "cuttable", False) else 0
            if burst.decisions is not None:
                flags |= BEAT_DATA | BEAT_LOCK
            clips = bm.burst_clips(burst)
            for (data, keep, last, user, head), clip in zip(bm.burst_beats(burst, burst.port), clips):
                beat_flags = flags | last * BEAT_LAST | user * BEAT_USER | head * BEAT_HEADER
                beats.append((burst.index, burst.port, beat_flags, keep, data, clip))
        order = {b.index: i for i, b in enumerate(self.bursts)}
        info[INFO_M0] = self.m0
        info[INFO_SEGMENTS] = len(self.segments)
        info[INFO_BEATS] = len(beats)
        info[INFO_BURSTS] = len(self.bursts)
        info[INFO_DESCS] = len(self.descs)
        info[INFO_REGS] = len(self.regs)
        info[INFO_RECS] = len(self.recs)
        info[INFO_FLAGS] = (FLAG_DATA | FLAG_LOCK) if self.data_known else 0
        info[INFO_WINDOW_START] = self.window[0]
        info[INFO_WINDOW_LENGTH] = self.window[1]
        info[INFO_END] = self.end
        info[INFO_WATCHDOG] = self.watchdog
        info[INFO_CTRL] = bm.ctrl_word(bm.DEFAULT_CFG)
        info[INFO_TAPS] = bm.TAPS
        for index, value in self.params.items():
            info[INFO_PARAM + index] = bm.wrap(value)
        with open(stem + ".info.hex", "w") as out:
            out.write(header)
            out.writelines(f"{w:08x}\n" for w in info)
        with open(stem + ".seg.hex", "w") as out:
            out.write(header)
            for port, begin, length, offset in self.segments:
                out.write(f"{port:08x}{begin:08x}{length:08x}{offset:08x}\n")
        with open(stem + ".adc.hex", "w") as out:
            out.write(header)
            out.writelines(f"{w:08x}\n" for w in self.words)
        with open(stem + ".desc.hex", "w") as out:
            out.write(header)
            for kind, cycle, desc in self.descs:
                out.write(f"{kind:02x}000000{self.t(cycle):08x}{desc:016x}\n")
        with open(stem + ".beat.hex", "w") as out:
            out.write(header)
            for index, port, flags, keep, data, _ in beats:
                out.write(f"{order[index]:04x}{port:02x}{flags:02x}{keep:04x}{data:032x}\n")
        with open(stem + ".clip.hex", "w") as out:
            out.write(header)
            for *_, (below, above) in beats:
                out.write(f"{below:08x}{above:08x}\n")
        if self.slots is not None:
            with open(stem + ".slot.hex", "w") as out:
                out.write(header)
                for counts in self.slots:
                    out.write("".join(f"{count:02x}" for count in reversed(counts)) + "\n")
        with open(stem + ".burst.hex", "w") as out:
            out.write(header)
            for burst in self.bursts:
                out.write(f"{burst.start:08x}{burst.length:04x}{burst.onu:02x}{burst.port:02x}\n")
        with open(stem + ".reg.hex", "w") as out:
            out.write(header)
            for check, unit, addr, value in self.regs:
                out.write(f"{check:02x}{unit:02x}{addr:02x}00{bm.wrap(value):08x}\n")
        with open(stem + ".rec.hex", "w") as out:
            out.write(header)
            for check, port, onu, _, (valid, record) in self.recs:
                words = "".join(f"{w:08x}" for w in reversed(record.words()))
                out.write(f"{check:02x}{port:02x}{onu:02x}{valid:02x}{words}\n")
        lost = sum(1 for b in self.bursts if b.decisions is not None and b.lock is False)
        for burst in self.bursts:
            if burst.check_errors:
                print(f"{self.name}: port {burst.port} ONU {burst.onu} has {burst.check_errors} "
                      f"preamble decision errors, lock {burst.lock}")
        print(f"{self.name}: {len(self.bursts)} bursts, {len(beats)} beats, "
              f"{len(self.words)} ADC words, {lost} without lock, "
              f"data {'modelled' if self.data_known else 'NOT modelled'}")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


# The bench's checks rest on which bursts fail their preamble test
def planned_locks(case):
    for burst in case.bursts:
        planned = burst.source.silent or burst.source.corrupt > 0
        if bool(burst.lock) == planned:
            raise RuntimeError(f"{case.name}: port {burst.port} ONU {burst.onu} has lock "
                               f"{burst.lock} after {burst.check_errors} preamble errors")


# Payload beats of each port in each slot that the bench counts: those sent
# from the window's first cycle on, once fec_tready has been high for more
# than SETTLE cycles. Only fec_tready's low stretches are given, so up to the
# window's end the run must hold no reset and no stall that a beat starts.
def slot_counts(case, lows, window):
    if any(kind == "reset" for events in case.events for _, kind, _ in events):
        raise RuntimeError(f"{case.name}: the slot model does not follow a reset")
    pushes = {}
    for number, burst in enumerate(case.bursts):
        header = case.cycle(burst.start) + bm.PREAMBLE_LEN + bm.HEADER_DELAY
        pushes.setdefault(header, {})[burst.port] = ((burst.port, number, -1), bool(burst.lock))
        if burst.lock:
            beats = -(-(burst.length - bm.PREAMBLE_LEN) // bm.BEAT_SYMBOLS)
            for beat in range(beats):
                pushes.setdefault(header + 15 + 16 * beat, {})[burst.port] = ((burst.port, number, beat), None)

    packer = bm.PackerModel()
    counts = [[0] * 16 for _ in range(8)]
    last_low = None
    first, length = window
    for cycle in range(SLOT_START, first + length):
        ready = not any(start <= cycle < start + cycles for start, cycles in lows)
        if not ready:
            last_low = cycle
        entries = pushes.get(cycle, {})
        sent = packer.step([entries.get(port) for port in range(8)], ready)
        if sent is None or cycle < first or (last_low is not None and cycle - last_low <= SETTLE):
            continue
        (port, _, beat), slot = sent
        if beat >= 0:
            counts[port][slot] += 1
    return counts


def workload():
    case = Case("workload", 0xFFFFF000, 1)
    case.set_time(FIRST_OFFER)
    long_length = 4800
    for port in range(8):
        onu = case.onu(16 + port, (-60 + 17 * port))
        case.grant(GO + 2 * port, port, 400 + 7 * port, long_length, onu)
    for port in range(8):
        start = 400 + 7 * port + long_length + 64 + 3 * port
        onu = case.onu(16 + port if port % 2 == 0 else 40 + port, 25 - 9 * port)
        case.grant(400 + 2 * port, port, start, 600, onu)

    # After the window, a burst on every port whose payload arrives 2.5 times
    # as strong as its preamble, so that its soft bits pass -7 and +7 before
    # the clip. A loud ONU alone does not do it, since training scales the
    # equalizer's output to the preamble's level.
    for port in range(8):
        start = 400 + 7 * port + long_length + 64 + 3 * port + 600 + 64
        case.grant(420 + 2 * port, port, start, 512, case.onu(48 + port, 30 - 7 * port, payload_gain=2.5))
    case.window = (case.t(1008), 4352)
    case.end = case.t(400 + 70 + long_length + 64 + 600 + 64 + 512 + 400)
    case.watchdog = case.cycle(case.end) + 2000
    return case


def min_gap():
    case = Case("min_gap", 0x00010000, 2)
    case.set_time(FIRST_OFFER)
    port = 3
    plan = [(5, 35, 600), (6, -50, 512), (5, 35, 700), (6, -50, 520), (7, 80, 512), (5, 35, 560),
            (8, 10, 520)]
    start = 200
    for number, offset, length in plan:
        options = {"amplitude": 5.5} if number == 8 else {}
        case.grant(max(GO, start - 400), port, start, length, case.onu(number, offset, **options))
        start += length + bm.MIN_BURST_GAP
    case.end = case.t(start + 400)
    case.watchdog = case.cycle(case.end) + 2000
    return case


def same_onu():
    case = Case("same_onu", 0x7FFFFF00, 3)
    case.set_time(FIRST_OFFER)
    port = 5
    x, y = case.onu(9, -30), case.onu(10, 45)

    # A burst of 33,000 symbols on port 0 beside them, whose length sets bit
    # 15 of the header's length field and of the replay count
    long_start, long_length = 220, 33000
    case.grant(GO, 0, long_start, long_length, case.onu(11, 15))
    start = 200
    for onu, length in ((x, 600), (y, 512), (x, 640), (x, 600)):
        case.grant(max(GO, start - 400), port, start, length, onu)
        start += length + bm.MIN_BURST_GAP
    read = start + 400
    case.params[0] = case.t(read)
    case.expect_record(1, read, port, 9)
    case.expect_record(1, read, port, 10)

    # ONU 12 on port 2: A passes, B comes 8,000 LSB above A with its test
    # symbols inverted and fails, and C, 500 LSB below A, passes only if it
    # is seeded with B's own seed. B's estimate lies beyond the estimator's
    # reach from C, so a seed taken from it aliases C's offset. Each burst is
    # its own transmitter, since the case keeps one offset an ONU.
    seed_port, offset = 2, -40
    start = 2000
    for shift, options in ((0, {}), (8000, {"corrupt": 64}), (-500, {})):
        onu = bm.Onu(12, (offset + shift * OFFSET_LSB_MHZ) * 1e6, **options)
        case.grant(1750 + 2 * len(case.plans[seed_port]), seed_port, start, 600, onu)
        start += 600 + bm.MIN_BURST_GAP
    case.params[1] = seed_port
    case.end = case.t(long_start + long_length + 400)
    case.expect_port_counters(2, 0, last=True)
    case.expect_port_counters(2, seed_port, last=True)
    case.expect_record(2, case.cycle(case.end), 0, 11)
    case.expect_record(2, case.cycle(case.end), seed_port, 12)
    case.watchdog = case.cycle(case.end) + 30000

    def seeds(case):
        planned_locks(case)
        a, b, c = case.plans[seed_port]
        reach = bm.signed(b.est_offset - c.est_offset, 16)
        print(f"same_onu: port {seed_port} estimates A {bm.signed(a.est_offset, 16)}, "
              f"B {bm.signed(b.est_offset, 16)}, C {bm.signed(c.est_offset, 16)} LSB, "
              f"C seeded with {bm.signed(c.est_seed, 16)}")
        if c.est_seed != b.est_seed or abs(reach) < 1 << 13:
            raise RuntimeError(f"same_onu: C lies {reach} LSB from B's estimate, within the "
                               "estimator's reach, or is not seeded with B's own seed")

    case.after_build = seeds
    return case


def after_reset():
    case = Case("after_reset", 0x12345678, 4)
    case.set_time(FIRST_OFFER)
    onu = case.onu(7, 20)
    case.grant(GO, 0, 150, 512, onu)
    case.grant(GO + 2, 6, 160, 512, case.onu(8, -25))
    case.grant(GO + 4, 3, 170, 512, case.onu(9, 45))
    case.pause(GO + 6)
    reset = 170 + 512 + 300
    case.reset(reset)
    release = reset + RESET_LENGTH
    case.set_time(release)
    case.grant(release + 8, 0, release + 60, 512, onu)
    case.grant(release + 10, 6, release + 70, 600, case.onu(8, -25))
    case.params[0] = case.t(reset)
    case.params[2] = case.t(release + 700)
    case.expect_record(1, release + 700, 3, 9)
    case.end = case.t(release + 70 + 600 + 400)
    case.expect_record(2, case.cycle(case.end), 0, 7)
    case.watchdog = release + 12000
    return case


def grants():
    case = Case("grants", 0x00000100, 5)
    window, lead_min = 2500, 48
    case.params[0] = window
    case.params[1] = lead_min
    case.params[2] = case.t(1300)
    a = 1300
    case.raw(a, bm.grant_desc(case.t(a + 500), 512, 1, 0))
    case.set_time(a + 10)
    case.grants.window, case.grants.lead_min = window, lead_min
    case.raw(a + 20, 2 << 62 | 0x1234)
    case.raw(a + 22, 3 << 62 | 0x5678)
    case.raw(a + 24, bm.grant_desc(case.t(a + 400), 511, 1, 0))
    case.grant(a + 26, 0, 1500, 512, case.onu(1, 10))

    # leads of exactly LEAD_MIN - 1, WINDOW, WINDOW - 1 and LEAD_MIN
    case.raw(a + 28, bm.grant_desc(case.t(a + 28 + CHECK_DELAY + lead_min - 1), 512, 2, 1))
    case.raw(a + 30, bm.grant_desc(case.t(a + 30 - 100), 512, 2, 1))
    case.raw(a + 32, bm.grant_desc(case.t(a + 32 + CHECK_DELAY + window), 512, 2, 1))
    case.grant(a + 34, 1, a + 34 + CHECK_DELAY + window - 1, 512, case.onu(2, -20))
    case.raw(a + 36, bm.grant_desc(case.t(2012 + 63), 512, 3, 0))
    case.grant(a + 38, 0, 2076, 520, case.onu(3, 40))
    case.grant(a + 40, 2, 1600, 512, case.onu(4, -40))
    case.grant(a + 42, 3, a + 42 + CHECK_DELAY + lead_min, 512, case.onu(13, 25))

    # full queue on port 4, then a set that waits behind it
    b = 3850
    port4 = case.onu(5, 15)
    first_start = 4000
    starts = [first_start + 576 * i for i in range(5)]
    for i in range(4):
        case.grant(b + i, 4, starts[i], 512, port4)
    case.params[3] = len(case.descs)
    case.params[4] = case.t(first_start)
    case.grant(b + 4, 4, starts[4], 512, port4, check_cycle=first_start + 2)
    case.set_time(first_start + 3)
    case.descs[-1] = (DESC_SET, b + 5, 0)
    case.flush_dropped(first_start + 3)
    case.grant(4010, 7, 4100, 512, case.onu(6, 30))
    case.grant(4012, 4, 4576, 512, case.onu(5, 15))

    # set with bursts queued, the stream goes on
    c = 4700
    case.grant(c - 60, 1, c + 4, 512, case.onu(14, -25))
    case.grant(c - 58, 2, c + 4 + CHECK_DELAY, 512, case.onu(15, 35))
    case.grant(c, 5, 5000, 512, case.onu(9, -10))
    case.grant(c + 2, 6, 5100, 512, case.onu(10, 50))

    # the set loads the counter in its check cycle, where the port 2 burst
    # starts; that burst and the one of port 1 run, the other two are dropped
    case.set_time(c + 4)
    case.flush_dropped(c + 4 + CHECK_DELAY)
    case.params[5] = len(case.descs)
    case.grant(c + 6, 5, 5000, 512, case.onu(9, -10))
    case.pause(c + 8)

    # checkpoint 1, then rst_n alone and a set descriptor
    check1 = 5800
    case.params[6] = case.t(check1)
    case.expect_counters(1)
    case.expect_reg(1, TOP, 0x04, 1)
    reset = 12000
    case.params[7] = case.t(reset)
    case.reset(reset)
    release = reset + RESET_LENGTH
    case.raw(release + 40, bm.grant_desc(case.t(release + 400), 512, 1, 3))
    case.set_time(release + 600)
    case.grant(release + 610, 3, release + 760, 512, case.onu(11, 5))
    case.pause(release + 620)
    check2 = release + 1600
    case.params[8] = case.t(check2)
    case.expect_reg(2, TOP, 0x02, bm.LEAD_MIN_RESET)
    case.expect_reg(2, TOP, 0x03, bm.WINDOW_RESET)
    case.expect_reg(2, TOP, 0x04, 1)
    case.expect_counters(2, ("DROP_NOTIME", "DROP_FLUSH", "DROP_LATE"))

    # a lead below the floor is late with LEAD_MIN at 0
    d = release + 3600
    case.params[9] = case.t(d - 20)
    case.grants.lead_min = 0
    case.raw(d, bm.grant_desc(case.t(d + CHECK_DELAY + LEAD_FLOOR - 1), 512, 12, 2))
    case.grant(d + 10, 2, d + 10 + CHECK_DELAY + LEAD_FLOOR, 512, case.onu(12, -15))
    check3 = d + 800
    case.params[10] = case.t(check3)
    case.expect_counters(3, ("DROP_LATE",))
    case.end = case.t(d + 100 + 512 + 400)
    case.watchdog = check3 + 8000
    return case


def stall():
    case = Case("stall", 0x40000000, 6)
    case.set_time(FIRST_OFFER)
    length = 2600
    for port in range(8):
        case.grant(GO + 2 * port, port, 300 + 5 * port, length, case.onu(50 + port, 30 - 8 * port))
    long_stall = (2300, 200)
    for burst in case.bursts:
        burst.cuttable = True
    for port in range(8):
        case.grant(2200 + 2 * port, port, 300 + 5 * port + length + 200, 600,
                   case.onu(60 + port, -20 + 6 * port))
    case.params[0] = case.t(700)
    case.params[1] = case.t(2200)
    case.params[2] = 1024
    case.params[3] = 64
    case.params[4] = case.t(long_stall[0])
    case.params[5] = long_stall[1]

    # A stall from the transfer of A's payload beat that leaves exactly its
    # last five beats in the FIFO, with the header of B, once the beats held
    # past the FIFOs are filled, so B's first payload beat finds the FIFO full
    # and the header carries the cut mark
    port = 0
    a_start = 4100
    a_beats = 20
    case.grant(3900, port, a_start, bm.PREAMBLE_LEN + 16 * a_beats, case.onu(70, 18))
    b_start = a_start + bm.PREAMBLE_LEN + 16 * a_beats + bm.MIN_BURST_GAP
    case.grant(3902, port, b_start, 512, case.onu(71, -26))
    case.bursts[-1].cuttable = True
    case.params[7] = len(case.bursts) - 2
    case.params[8] = a_beats - FIFO_BEATS - OUTPUT_BEATS
    case.params[9] = 520
    case.params[10] = port
    case.params[11] = len(case.bursts) - 1
    for k in range(8):
        case.expect_reg(1, TOP, 0x10 + k, 2 if k == port else 1)
    case.end = case.t(b_start + 512 + 400)
    case.params[6] = case.end
    case.watchdog = case.cycle(case.end) + 12000
    return case


def reset_core():
    case = Case("reset_core", 0x00001000, 7)
    case.set_time(FIRST_OFFER)

    # Ports 2 and 5 wait on silent ONUs and port 6 gets a corrupted preamble,
    # so their headers leave alone before the reset and it falls in what would
    # have been their payloads
    failed = {2: {"silent": True}, 5: {"silent": True}, 6: {"corrupt": 16}}
    for port in range(8):
        onu = case.onu(70 + port, 12 * port - 40, **failed.get(port, {}))
        case.grant(GO + 2 * port, port, 300 + 10 * port, 1200, onu)
    case.grant(GO + 20, 0, 1600, 600, case.onu(80, 5))
    reset = 1000
    for burst in case.bursts:
        if case.cycle(burst.start) < reset + RESET_LENGTH:
            burst.cuttable = True
    case.reset(reset)
    case.pause(reset - 20)
    release = reset + RESET_LENGTH
    case.params[0] = case.t(reset)
    case.raw(release, bm.grant_desc(case.t(release + 300), 512, 1, 2), check_cycle=release + 5)
    case.set_time(release + 30)
    for port in range(8):
        start = 2300 if port == 0 else 1600 + 9 * port
        case.grant(release + 40 + 2 * port, port, start, 700, case.onu(70 + port, 12 * port - 40))
    case.expect_counters(1, ("DROP_NOTIME",))
    case.end = case.t(2300 + 700 + 400)
    case.params[1] = case.end
    case.params[2] = sum(1 << port for port in failed)
    case.watchdog = case.cycle(case.end) + 10000
    case.after_build = planned_locks
    return case


def reset_ring():
    case = Case("reset_ring", 0x00002000, 8)
    case.set_time(FIRST_OFFER)

    # per port: A, a weak B, A from its record, A silent, A from the failed burst
    plans = []
    for port in range(8):
        a = case.onu(90 + port, 7 * port - 25)
        b = case.onu(100 + port, 20 - 6 * port, amplitude=5.5)
        silent = case.onu(90 + port, 7 * port - 25, silent=True)
        start = 300 + 11 * port
        plan = []
        for onu, length in ((a, 1100), (b, 1100), (a, 1100), (silent, 512), (a, 1100)):
            plan.append((start, length, onu))
            start += length + 64 + 5 * port
        plans.append(plan)
    for i in range(5):
        for port in range(8):
            start, length, onu = plans[port][i]
            offer = GO + 20 * i + 2 * port if i < 4 else plans[0][0][0] + 100 + 2 * port
            case.grant(offer, port, start, length, onu)
    for port in range(8):
        case.expect_port_counters(1, port, last=True)
    case.params[0] = case.t(400)
    case.end = case.t(300 + 77 + 4 * (1164 + 35) + 576 + 35 + 400)
    case.watchdog = case.cycle(case.end) + 20000
    return case


def reset_both():
    case = Case("reset_both", 0x00003000, 9)
    case.set_time(FIRST_OFFER)
    case.grant(GO, 2, 200, 600, case.onu(3, 60))
    case.end = case.t(200 + 600 + 400)
    case.watchdog = 400000
    return case


def registers():
    case = Case("registers", 0x00004000, 10)
    case.set_time(FIRST_OFFER)
    port = 3
    written = bm.Record(0x0123, [bm.tap_word(480 - 9 * k, 7 * k - 11) for k in range(bm.TAPS)],
                        0x0040)
    case.params[0] = 0x00AB
    case.params[1] = case.t(200)
    case.record_write(9000, port, 0xAB, written)
    case.expect_record(1, 9000, port, 0xAB)

    # the same ONU on two more ports, each with a record of its own
    for other in (1, 6):
        record = bm.Record(0x0123 + 0x1111 * other,
                           [bm.tap_word(400 + 11 * k + other, other - 3 * k) for k in range(bm.TAPS)],
                           0x0040 ^ (0x0F0F * other))
        case.record_write(9000, other, 0xAB, record)
        case.expect_record(1, 9000, other, 0xAB)
    cfg = dict(bm.DEFAULT_CFG, mu_train=5, kp=4, pass_limit=12)
    case.params[2] = bm.ctrl_word(cfg)
    case.ctrl(9000, port, cfg)
    start = 42000
    case.params[3] = case.t(start - 2000)
    case.grant(start - 600, port, start, 600, case.onu(0xAB, 15))
    race = start + 600 + 64
    case.grant(start - 100, port, race, 600, case.onu(0x21, -35))
    case.params[4] = case.t(race)
    later = race + 600 + 4400
    case.params[8] = case.t(later - 200)
    case.grant(later - 400, port, later, 520, case.onu(0x21, -35))
    case.end = case.t(later + 520 + 400)
    case.params[5] = case.end
    case.expect_record(2, case.cycle(case.end), port, 0xAB)
    case.expect_record(2, case.cycle(case.end), port, 0x21)
    case.expect_record(3, race + 600 + 600, port, 0x21)
    case.expect_port_counters(2, port, last=True)
    case.params[7] = 0x21
    case.watchdog = case.cycle(case.end) + 40000

    def race_time(case):
        race_burst = case.plans[port][1]
        done = getattr(race_burst, "done_step", None)
        if done is None:
            done = case.cycle(race_burst.end) + bm.REPLAY_DELAY + 30 - case.cycle(race_burst.segment_begin)
        case.params[6] = bm.wrap(race_burst.segment_begin + done)

    case.after_build = race_time
    return case


def lock_fail():
    case = Case("lock_fail", 0x00005000, 11)
    case.set_time(FIRST_OFFER)
    port = 6
    good = case.onu(30, 22)
    case.grant(GO, port, 200, 600, good)
    case.grant(GO + 10, port, 200 + 600 + 64, 512, case.onu(30, 22, silent=True))
    case.grant(GO + 12, port, 200 + 600 + 64 + 512 + 64, 600, good)

    # a failed burst hands its own seeds to the next burst of the same ONU
    case.grant(GO + 20, 2, 210, 600, case.onu(40, -18))
    case.grant(GO + 30, 2, 210 + 600 + 64, 512, case.onu(40, -18, silent=True))
    case.grant(GO + 40, 2, 210 + 600 + 64 + 512 + 64, 600, case.onu(40, -18))
    case.expect_port_counters(2, 2)
    check = 200 + 600 + 64 + 512 + 400
    case.params[0] = case.t(check)
    case.expect_record(1, check, port, 30)

    # A preamble corrupted past pass_limit on port 2 and an unanswered grant
    # on port 4, while a stall leaves a backlog on the ports around them. The
    # payloads ending in partial beats of both fill parities stand in for
    # those of min_gap's bench bursts, which fail their preamble test.
    start = 2600
    failed = {2: case.onu(82, 30, corrupt=16), 4: case.onu(84, -35, silent=True)}
    lengths = {0: 2097, 1: 2105, 3: 2098, 5: 2111, 7: 2100}
    for k, length in lengths.items():
        case.grant(start - 400 + 2 * k, k, start + 3 * k, length,
                   case.onu(80 + k, 40 - 13 * k))
    for k, onu in failed.items():
        case.grant(start - 380 + 2 * k, k, start + 400 + 5 * k, 512, onu)

    # Port 6's last beat of nine decisions closes by its position count, which
    # would be held by a failed burst of min_gap on that port if its payload were sent
    case.grant(start - 370, 6, start + 18, 2105, case.onu(89, -38))
    stall = (start + 920, 64)
    window = (stall[0], 200)
    case.params[3] = case.t(stall[0])
    case.params[4] = stall[1]
    case.params[5] = 2
    case.params[6] = 4
    case.params[7] = window[1]
    for k in (3, 4, 5):
        case.expect_port_counters(2, k, last=k in failed)

    # A stall from the transfer of A's payload beat that leaves exactly its
    # last six beats in port 0's FIFO, once the beats held past the FIFOs are
    # filled. The header of B, which has no lock, then finds the FIFO full, so
    # B is lost whole and counted once, and A's last beat leaves unmarked.
    port = 0
    a_start = 6000
    a_beats = 20
    case.grant(a_start - 200, port, a_start, bm.PREAMBLE_LEN + 16 * a_beats, case.onu(86, 18))
    b_start = a_start + bm.PREAMBLE_LEN + 16 * a_beats + bm.MIN_BURST_GAP
    case.grant(a_start - 198, port, b_start, 512, case.onu(87, -26, silent=True))
    case.grant(a_start - 196, port, b_start + 1200, 512, case.onu(86, 18))
    case.params[8] = len(case.bursts) - 3
    case.params[9] = a_beats - FIFO_BEATS - OUTPUT_BEATS - 1
    case.params[10] = 520
    case.params[11] = len(case.bursts) - 2
    case.expect_port_counters(2, port)
    for k in range(8):
        case.expect_reg(2, TOP, 0x10 + k, 1 if k == port else 0)

    later = check + 8000
    case.params[1] = case.t(later - 500)
    case.grant(later - 300, port, later, 512, case.onu(31, -33))
    case.grant(later - 280, port, later + 512 + 64, 600, good)
    case.end = case.t(later + 512 + 64 + 600 + 400)
    case.params[2] = case.end
    case.expect_record(2, case.cycle(case.end), port, 30)
    for k, onu in ((2, 82), (3, 83), (4, 84)):
        case.expect_record(2, case.cycle(case.end), k, onu)
    case.expect_port_counters(2, port)
    case.watchdog = case.cycle(case.end) + 30000

    # Beats of each port in each slot after the stall, from the slot model
    def reference(case):
        planned_locks(case)
        case.slots = slot_counts(case, [stall], window)

    case.after_build = reference
    return case


def counters():
    case = Case("counters", 0x00006000, 12)
    case.set_time(FIRST_OFFER)
    port = 1

    # loud ONUs drive the Hilbert filters into saturation on both sides
    case.grant(GO, port, 200, 600, case.onu(20, 12, amplitude=80.0))
    case.grant(GO + 2, 5, 210, 512, case.onu(21, -8, silent=True))
    case.grant(GO + 4, 7, 220, 600, case.onu(22, -37, amplitude=85.0))
    for number in (port, 5, 7):
        case.expect_port_counters(1, number, last=True)
    case.params[0] = port
    case.params[1] = 5
    case.end = case.t(220 + 600 + 400)
    case.watchdog = case.cycle(case.end) + 190000
    return case


RUNS = {
    "workload": workload, "min_gap": min_gap, "same_onu": same_onu, "after_reset": after_reset,
    "grants": grants, "stall": stall, "reset_core": reset_core, "reset_ring": reset_ring,
    "reset_both": reset_both, "registers": registers, "lock_fail": lock_fail,
    "counters": counters,
}


def main(names):
    os.makedirs(CASES, exist_ok=True)
    for name in names or RUNS:
        case = RUNS[name]()
        case.write()
    return 0


if __name__ == "__main__":
    raise SystemExit(main(sys.argv[1:]))
