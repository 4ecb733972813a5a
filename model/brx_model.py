# ----------------------------------------------------------------------------
# brx_model.py : reference model of a port, grants and the packer
# ----------------------------------------------------------------------------
"""Cycle-accurate model of one brx_port and the shared units around it.

Times are values of the block's 32-bit cycle counter. Symbol n of a burst that
starts at time S is on the ADC bus at time S + n. The unit models are stepped
once a cycle in the order of the data flow, with the delays of the partition
between them (front end 7 from its input, replay 160, shifter 4 and the
equalizer and carrier loop as their model gives).
"""

import math
import os
import re

import numpy as np

try:
    from acquisition import Frontend, IfEstimator, Shifter
except ImportError:
    Frontend = IfEstimator = Shifter = None

try:
    from eq_carrier import EqCarrier
except ImportError:
    EqCarrier = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Shared sizes
# ----------------------------------------------------------------------------


def package_constants(path=os.path.join(ROOT, "rtl", "brx_pkg.sv")):
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for name, text in pattern.findall(handle.read()):
            text = text.strip()
            sized = re.fullmatch(r"\d+'d(\d+)", text)
            if sized:
                values[name] = int(sized.group(1))
            elif re.fullmatch(r"\d+", text):
                values[name] = int(text)
            else:
                try:
                    values[name] = int(eval(text, {}, dict(values)))
                except Exception:
                    pass
    return values


PKG = package_constants()
TAPS = PKG["TAPS"]
MAX_TAPS = PKG["MAX_TAPS"]
TAP_BITS = PKG["TAP_BITS"]
CENTER = (TAPS - 1) // 2
PREAMBLE_LEN = PKG["PREAMBLE_LEN"]
CHECK_FIRST = PKG["CHECK_FIRST"]
MIN_BURST_LEN = PKG["MIN_BURST_LEN"]
MIN_BURST_GAP = PKG["MIN_BURST_GAP"]
FE_LATENCY = PKG["FE_LATENCY"]
REPLAY_DELAY = PKG["REPLAY_DELAY"]

# Front end model latency from its own input (the partition register adds one)
FE_MODEL_LATENCY = FE_LATENCY - 1

# Burst control holds the seeds from this many cycles before tag.first
SEED_LEAD = 8

MASK32 = 0xFFFFFFFF

DEFAULT_CFG = {
    "mu_train": PKG["MU_TRAIN_RESET"],
    "mu_track": PKG["MU_TRACK_RESET"],
    "kp": PKG["KP_RESET"],
    "ki": PKG["KI_RESET"],
    "pass_limit": PKG["PASS_LIMIT_RESET"],
    "adapt": 1,
}


def ctrl_word(cfg):
    return ((cfg["mu_train"] & 15) | (cfg["mu_track"] & 15) << 4 | (cfg["kp"] & 15) << 8
            | (cfg["ki"] & 15) << 12 | (cfg["pass_limit"] & 127) << 16 | (cfg["adapt"] & 1) << 24)


def cfg_from_ctrl(word):
    return {"mu_train": word & 15, "mu_track": word >> 4 & 15, "kp": word >> 8 & 15,
            "ki": word >> 12 & 15, "pass_limit": word >> 16 & 127, "adapt": word >> 24 & 1}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value):
    return value & MASK32


def before(a, b):
    """a is earlier than b, modulo 2^32."""
    return wrap(a - b) >= 1 << 31


# ----------------------------------------------------------------------------
# Preamble
# ----------------------------------------------------------------------------


def preamble_bits(count=2 * PREAMBLE_LEN):
    bits = [1] * 9
    while len(bits) < count:
        bits.append(bits[-9] ^ bits[-5])
    return bits[:count]


def preamble_symbols():
    """Complex preamble, a bit of 1 sends -1."""
    bits = preamble_bits()
    return [complex(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(PREAMBLE_LEN)]


# ----------------------------------------------------------------------------
# ONU record
# ----------------------------------------------------------------------------

OFFSET_LO = PKG["REC_OFFSET_LO"]
TAPS_HI = PKG["REC_TAPS_HI"]
DRIFT_LO = PKG["REC_DRIFT_LO"]


class Record:
    """IF offset, taps and drift of one ONU, 192 bits."""

    def __init__(self, offset=0, taps=None, drift=0):
        self.offset = offset & 0xFFFF
        self.taps = list(taps) if taps is not None else default_taps()
        self.drift = drift & 0xFFFF

    def seed_taps(self):
        word = 0
        for k, tap in enumerate(self.taps):
            word |= (tap & 0x3FFFFF) << (22 * k)
        return word

    def pack(self):
        word = 0
        for k, tap in enumerate(self.taps):
            word |= (tap & 0x3FFFFF) << tap_position(k)
        word |= self.offset << OFFSET_LO
        word |= self.drift << DRIFT_LO
        return word

    @classmethod
    def unpack(cls, word, count=TAPS):
        taps = [word >> tap_position(k) & 0x3FFFFF for k in range(count)]
        return cls(word >> OFFSET_LO & 0xFFFF, taps, word >> DRIFT_LO & 0xFFFF)

    @classmethod
    def from_seed_taps(cls, offset, seed_taps, drift, count=TAPS):
        return cls(offset, [seed_taps >> (22 * k) & 0x3FFFFF for k in range(count)], drift)

    def words(self):
        word = self.pack()
        return [word >> (32 * i) & MASK32 for i in range(6)]

    def __eq__(self, other):
        return self.pack() == other.pack()

    def __repr__(self):
        return f"Record(offset={self.offset:#x}, drift={self.drift:#x}, taps={self.taps})"


def tap_position(k):
    """Taps 0 to 4 lie in the 256x128 memory, taps 5 and 6 in the 256x64."""
    return 22 * k if k < 5 else TAPS_HI + 22 * (k - 5)


def tap_word(re_part, im_part):
    return (re_part & 0x7FF) | (im_part & 0x7FF) << 11


def default_taps(count=TAPS):
    center = (count - 1) // 2
    return [tap_word(512, 0) if k == center else 0 for k in range(count)]


# ----------------------------------------------------------------------------
# Signal
# ----------------------------------------------------------------------------

FS = 4.0e9
BAUD = 1.0e9
OVER = 4


class Onu:
    """Transmitter and channel of one ONU as seen by one port."""

    def __init__(self, number, offset_hz, amplitude=44.0, isi=0.12 - 0.08j,
                 timing=0.3, linewidth_hz=100e3, silent=False, corrupt=0, payload_gain=1.0):
        self.number = number
        self.offset_hz = offset_hz
        self.amplitude = amplitude
        self.isi = isi
        self.timing = timing
        self.linewidth_hz = linewidth_hz
        self.silent = silent
        self.corrupt = corrupt
        self.payload_gain = payload_gain


def raised_cosine(rolloff=0.25, span=8, shift=0.0):
    t = (np.arange(-span * OVER, span * OVER + 1) - shift) / OVER
    numerator = np.sinc(t) * np.cos(np.pi * rolloff * t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    near = np.abs(denominator) < 1e-9
    denominator[near] = 1.0
    pulse = numerator / denominator
    pulse[near] = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff))
    return pulse


def burst_symbols(length, rng, corrupt=0):
    """corrupt: preamble symbols from CHECK_FIRST on that are sent inverted."""
    pre = preamble_symbols()
    for n in range(CHECK_FIRST, CHECK_FIRST + corrupt):
        pre[n] = -pre[n]
    payload = rng.choice([-1.0, 1.0], size=(length - PREAMBLE_LEN, 2))
    return np.array(pre + [complex(i, q) for i, q in payload])


def port_samples(t0, count, bursts, rng, noise=3.0):
    """ADC words of one port for times t0 to t0 + count - 1.

    bursts: (start, length, Onu) with start a counter value.
    """
    samples = np.zeros(OVER * count)
    for start, length, onu in bursts:
        if onu.silent:
            continue
        first = wrap(start - t0)
        symbols = burst_symbols(length, rng, onu.corrupt)
        symbols[PREAMBLE_LEN:] *= onu.payload_gain
        pulse = raised_cosine(shift=onu.timing)
        half = (len(pulse) - 1) // 2
        impulses = np.zeros(OVER * length, dtype=complex)
        impulses[::OVER] = symbols
        base = np.convolve(impulses, pulse)
        base = base + onu.isi * np.concatenate((np.zeros(2), base[:-2]))
        sample0 = OVER * first - half
        m = np.arange(len(base))
        steps = rng.normal(0.0, math.sqrt(2 * math.pi * onu.linewidth_hz / FS), len(base))
        theta = (2 * math.pi * (FS / 4 + onu.offset_hz) / FS * (m + sample0)
                 + rng.uniform(0, 2 * math.pi) + np.cumsum(steps))
        real = onu.amplitude * np.real(base * np.exp(1j * theta))
        low, high = max(0, sample0), min(len(samples), sample0 + len(base))
        samples[low:high] += real[low - sample0:high - sample0]
    samples += rng.normal(0.0, noise, len(samples))
    quantized = np.clip(np.round(samples), -128, 127).astype(np.int64) & 0xFF
    quantized = quantized.reshape(count, OVER)
    words = quantized[:, 0] | quantized[:, 1] << 8 | quantized[:, 2] << 16 | quantized[:, 3] << 24
    return [int(w) for w in words]


# ----------------------------------------------------------------------------
# Port
# ----------------------------------------------------------------------------


class Burst:
    """One burst of a port, with what the model finds for it."""

    def __init__(self, port, start, length, onu, index=0):
        self.port = port
        self.start = wrap(start)
        self.length = length
        self.onu = onu
        self.index = index
        self.est_seed = None
        self.seed = None
        self.est_offset = None
        self.decisions = []
        self.unclipped = []
        self.lock = None
        self.final_taps = None
        self.final_drift = None
        self.cut = False
        self.written = False
        self.check_errors = None

    @property
    def end(self):
        return wrap(self.start + self.length)

    def passed(self):
        return bool(self.lock)

    def final_record(self):
        return Record.from_seed_taps(self.est_offset, self.final_taps, self.final_drift)


def tag_of(index, length):
    if index is None:
        return {"valid": False, "first": False, "train": False, "check": False,
                "payload": False, "last": False}
    return {"valid": True, "first": index == 0, "train": index < PREAMBLE_LEN,
            "check": CHECK_FIRST <= index < PREAMBLE_LEN, "payload": index >= PREAMBLE_LEN,
            "last": index == length - 1}


class PortModel:
    """One partition from its ADC pins to its decisions, with its records.

    events: (time, kind, value) with kind 'reset' (rst_n falls for value
    cycles, and the partition is in reset until 6 cycles after it rises), 'record' (ring write of (onu, Record)),
    'invalidate' (onu) or 'ctrl' (cfg dict).
    """

    def __init__(self, port, cfg=None):
        self.port = port
        self.cfg = dict(cfg or DEFAULT_CFG)
        self.records = {}
        self.have_units = None not in (Frontend, IfEstimator, Shifter, EqCarrier)

    def run(self, t0, words, bursts, events=()):
        """Step every cycle from t0 while words last, then flush the pipeline."""
        if not self.have_units:
            for burst in bursts:
                burst.decisions = None
            return bursts
        frontend, estimator, shifter, eqc = Frontend(), IfEstimator(), Shifter(), EqCarrier(TAPS)
        bursts = sorted(bursts, key=lambda b: wrap(b.start - t0))
        events = sorted(events, key=lambda e: signed(e[0] - t0, 32))
        starts = {wrap(b.start - t0): b for b in bursts}
        replay = {}
        for burst in bursts:
            for n in range(burst.length):
                replay[wrap(burst.start - t0) + n] = (burst, n)
        fe_history = {}
        previous = None
        estimating = None
        cr_queue = []
        done_queue = []
        quiet_until = -1
        self.last = (0, 0)

        for step in range(len(words) + REPLAY_DELAY + 400):

            # events of this cycle
            while events and signed(events[0][0] - t0, 32) <= step:
                when, kind, value = events.pop(0)
                if kind == "reset":
                    quiet_until = signed(when - t0, 32) + value + 6 + 2
                    self.records.clear()
                    self.cfg = dict(DEFAULT_CFG)
                    previous = estimating = None
                    for burst in bursts:
                        if wrap(burst.start - t0) < quiet_until and not burst.written:
                            burst.cut = True
                    cr_queue, done_queue = [], []
                    estimator.reset()
                    shifter.reset()
                    eqc.reset()
                elif kind == "record":
                    onu, record = value
                    self.records[onu] = record
                elif kind == "invalidate":
                    self.records.pop(value, None)
                elif kind == "ctrl":
                    self.cfg = dict(value)

            # grant: record read, or the previous burst's values for the same ONU.
            # A previous burst that failed wrote nothing back, so it passes on
            # its own estimator seed and not its estimate. Its test result is
            # taken at this burst's start.
            burst = starts.get(step)
            if burst is not None and not burst.cut:
                if previous is not None and previous.onu == burst.onu:
                    burst.forwarded_from = previous
                    if previous.lock is None:
                        raise RuntimeError(f"port {self.port}: burst at {burst.start:#x} starts "
                                           f"before the test result of the burst at {previous.start:#x}")
                    if previous.passed():
                        burst.est_seed = previous.est_offset
                    else:
                        burst.est_seed = previous.est_seed
                else:
                    burst.forwarded_from = None
                    record = self.records.get(burst.onu)
                    burst.seed = record if record is not None else Record()
                    burst.est_seed = burst.seed.offset
                previous = burst

            # front end
            fe_word = frontend.step(words[step] if step < len(words) else 0)
            symbol_step = step - FE_MODEL_LATENCY
            fe_history[symbol_step] = fe_word
            fe_history.pop(symbol_step - REPLAY_DELAY - 8, None)

            # estimator
            entering = starts.get(symbol_step)
            est_start = entering is not None and not entering.cut
            if est_start:
                estimating = entering
                if entering.est_seed is None:
                    raise RuntimeError(f"port {self.port}: estimator seed of the burst at "
                                       f"{entering.start:#x} is not ready")
            seed = estimating.est_seed if estimating is not None else 0
            est_done, est_offset = estimator.step(fe_word, est_start, seed)
            if est_done and estimating is not None:
                estimating.est_offset = est_offset

            # replay buffer and shifter
            replay_step = symbol_step - REPLAY_DELAY
            owner = replay.get(replay_step)
            if owner is not None and (owner[0].cut or step < quiet_until):
                owner = None
            tag = tag_of(owner[1], owner[0].length) if owner else tag_of(None, 0)
            held = self._held_burst(bursts, replay_step, t0)
            if held is not None and held.seed is None and held.forwarded_from is not None:
                source = held.forwarded_from
                if source.final_taps is None or source.final_drift is None:
                    raise RuntimeError(f"port {self.port}: burst at {held.start:#x} needs "
                                       "the previous burst's finals too early")
                if source.passed():
                    held.seed = Record.from_seed_taps(0, source.final_taps, source.final_drift)
                else:
                    held.seed = Record(0, source.seed.taps, source.seed.drift)
            if held is not None and held.est_offset is None:
                raise RuntimeError(f"port {self.port}: estimate late for {held.start:#x}")
            sh_offset = held.est_offset if held is not None else 0
            if owner is not None and owner[1] == 0:
                cr_queue.append(owner[0])
                done_queue.append(owner[0])
            sh_word, sh_tag = shifter.step(fe_history.get(replay_step, 0), tag, sh_offset)

            # equalizer and carrier loop
            seed_taps = held.seed.seed_taps() if held is not None else 0
            seed_drift = held.seed.drift if held is not None else 0
            out = eqc.step(sh_word, sh_tag, seed_taps, seed_drift, self.cfg)
            cr_tag = out["cr_tag"]
            if cr_tag.get("valid") and cr_queue:
                current = cr_queue[0]
                if cr_tag.get("payload"):
                    if not current.decisions:
                        current.lock = bool(out["cr_lock"])
                        current.check_errors = getattr(eqc, "count", None)
                    current.decisions.append(out["cr_soft"] & 0xFF)
                    current.unclipped.append(out["cr_raw"])
                if cr_tag.get("last"):
                    cr_queue.pop(0)

            # finals and write-back
            if out.get("eq_done"):
                target = next((b for b in done_queue if b.final_taps is None), None)
                if target is not None:
                    target.final_taps = out["eq_taps"]
            if out.get("cr_done"):
                target = next((b for b in done_queue if b.final_drift is None), None)
                if target is not None:
                    target.final_drift = out["cr_drift"] & 0xFFFF
            while done_queue and done_queue[0].final_taps is not None \
                    and done_queue[0].final_drift is not None:
                finished = done_queue.pop(0)
                finished.written = True
                finished.done_step = step
                self.last = (finished.est_offset, finished.final_drift)
                if finished.passed():
                    self.records[finished.onu] = finished.final_record()
        return bursts

    @staticmethod
    def _held_burst(bursts, replay_step, t0):
        held = None
        for burst in bursts:
            if burst.cut:
                continue
            if wrap(burst.start - t0) - SEED_LEAD <= replay_step:
                held = burst
        return held


# ----------------------------------------------------------------------------
# Grant scheduler
# ----------------------------------------------------------------------------

QUEUE_DEPTH = 4
LEAD_MIN_RESET = 0x20
# A lead below this is late whatever LEAD_MIN holds (interface
# specification, section Grant rules)
LEAD_FLOOR = 4
WINDOW_RESET = 0x01000000

COUNTERS = ("DROP_LATE", "DROP_WINDOW", "DROP_OVERLAP", "DROP_LENGTH", "DROP_NOTIME",
            "DROP_FLUSH", "DROP_TYPE")
COUNTER_ADDR = {"DROP_LATE": 0x08, "DROP_WINDOW": 0x09, "DROP_OVERLAP": 0x0A,
                "DROP_LENGTH": 0x0B, "DROP_NOTIME": 0x0C, "DROP_FLUSH": 0x0D,
                "DROP_TYPE": 0x0E}


def grant_desc(start, length, onu, port):
    return (wrap(start) | (length & 0xFFFF) << 32 | (onu & 0xFF) << 48 | (port & 7) << 56)


def set_desc(time):
    return 1 << 62 | wrap(time)


class GrantModel:
    """Checks, queues and counters of the grant scheduler.

    Every descriptor is given with the counter value at which it is checked.
    The caller keeps those times away from every boundary by a margin, so the
    outcome does not depend on the few cycles a descriptor spends inside.
    """

    def __init__(self):
        self.lead_min = LEAD_MIN_RESET
        self.window = WINDOW_RESET
        self.reset()

    def reset(self):
        self.time_set = False
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.queues = [[] for _ in range(8)]
        self.previous_end = [None] * 8
        self.lead_min = LEAD_MIN_RESET
        self.window = WINDOW_RESET

    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def advance(self, now):
        """Start every queued burst whose time has come by now."""
        started = []
        for port, queue in enumerate(self.queues):
            while queue and not before(now, queue[0][0]):
                started.append((port,) + queue.pop(0))
        return started

    def queue_full(self, port):
        return len(self.queues[port]) >= QUEUE_DEPTH

    def offer(self, desc, now):
        """Return ('grant', port, start, length, onu), ('set',), or a drop name."""
        kind = desc >> 62 & 3
        if kind == 1:
            flushed = sum(len(q) for q in self.queues)
            for _ in range(flushed):
                self._count("DROP_FLUSH")
            self.queues = [[] for _ in range(8)]
            self.previous_end = [None] * 8
            self.time_set = True
            return ("set", flushed)
        if kind > 1:
            self._count("DROP_TYPE")
            return "DROP_TYPE"
        start, length = desc & MASK32, desc >> 32 & 0xFFFF
        onu, port = desc >> 48 & 0xFF, desc >> 56 & 7
        if not self.time_set:
            self._count("DROP_NOTIME")
            return "DROP_NOTIME"
        if length < MIN_BURST_LEN:
            self._count("DROP_LENGTH")
            return "DROP_LENGTH"
        lead = wrap(start - now)
        if lead < max(self.lead_min, LEAD_FLOOR) or lead >= 1 << 31:
            self._count("DROP_LATE")
            return "DROP_LATE"
        if lead >= self.window:
            self._count("DROP_WINDOW")
            return "DROP_WINDOW"
        end = self.previous_end[port]
        if end is not None and before(start, wrap(end + MIN_BURST_GAP)):
            self._count("DROP_OVERLAP")
            return "DROP_OVERLAP"
        assert not self.queue_full(port)
        self.queues[port].append((start, length, onu))
        self.previous_end[port] = wrap(start + length)
        return ("grant", port, start, length, onu)


# ----------------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------------

BEAT_SYMBOLS = 16


def header_beat(burst, port):
    return (burst.onu & 0xFF) | (burst.length & 0xFFFF) << 8 | (1 if burst.lock else 0) << 24 \
        | (port & 7) << 25


def burst_beats(burst, port):
    """(tdata, tkeep, tlast, tuser, header) for every beat of a burst."""

    # A burst that failed its preamble test leaves as its header alone
    if burst.lock is False:
        return [(header_beat(burst, port), 0xFFFF, 1, 1, 1)]

    beats = [(header_beat(burst, port), 0xFFFF, 0, 1, 1)]
    count = burst.length - PREAMBLE_LEN
    decisions = burst.decisions if burst.decisions is not None else [0] * count
    for first in range(0, count, BEAT_SYMBOLS):
        chunk = decisions[first:first + BEAT_SYMBOLS]
        data = 0
        for j, value in enumerate(chunk):
            data |= (value & 0xFF) << (8 * j)
        keep = (1 << len(chunk)) - 1
        beats.append((data, keep, int(first + BEAT_SYMBOLS >= count), 0, 0))
    return beats


# ----------------------------------------------------------------------------
# Packer, slot by slot
# ----------------------------------------------------------------------------

# A burst's header is written into its lane's FIFO this many cycles after
# symbol 256 was on the ADC bus, and payload beat b 15 + 16b cycles after
# the header. The specification bounds this delay but does not give it, so
# the value is the partition's decision path as the RTL has it.
HEADER_DELAY = 183
FIFO_DEPTH = 6


class PackerModel:
    """Lanes, bus and output queue of the packer, one call a cycle.

    Follows the slot rules of the interface specification, section Slots and
    latency. A beat is (port, burst index, payload beat or -1 for the header);
    it leaves with the slot that it was put in.
    """

    def __init__(self):
        self.count = [0] * 8
        self.fifo = [[] for _ in range(8)]
        self.dropping = [False] * 8
        self.stage = [None] * 8
        self.slot = [15 - k for k in range(8)]
        self.advance = True
        self.queue = []
        self.out = None
        self.issue = 0

    def step(self, pushes, ready):
        """pushes[k]: (beat, lock) for a header, (beat, None) for a payload
        beat, or None. Returns (beat, slot) transferred in this cycle."""
        sent = self.out if self.out is not None and ready else None

        # lanes, west to east
        stage_next = list(self.stage)
        slot_next = list(self.slot)
        for k in range(8):
            push = pushes[k]
            header = push is not None and push[1] is not None
            request = header or (push is not None and not self.dropping[k])
            west = self.stage[k - 1] if k else None
            west_slot = self.slot[k - 1] if k else self.issue
            own = west_slot == 2 * k
            spare = west_slot % 2 == 1 or west_slot // 2 < k
            has_one = self.count[k] > 0
            has_two = self.count[k] >= 2 or (self.count[k] == 1 and request)
            take = self.advance and west is None and ((own and has_one) or (spare and has_two))
            full = self.count[k] == FIFO_DEPTH and not take
            taken = self.fifo[k].pop(0) if take else None
            if request and not full:
                self.fifo[k].append(push[0])
            self.count[k] = len(self.fifo[k])
            if header:
                self.dropping[k] = full or not push[1]
            elif request and full:
                self.dropping[k] = True
            if self.advance:
                stage_next[k] = west if west is not None else ((taken, west_slot) if take else None)
                slot_next[k] = west_slot

        # output queue of two beats and the registers at the pins
        arrive = self.stage[7] if self.advance else None
        load = self.out is None or ready
        advance_next = not self.queue or (len(self.queue) == 1 and not self.advance)
        if load:
            if self.queue:
                self.out = self.queue.pop(0)
                if arrive is not None:
                    self.queue.append(arrive)
            else:
                self.out = arrive
        elif arrive is not None:
            self.queue.append(arrive)
        self.stage, self.slot = stage_next, slot_next
        self.advance = advance_next
        self.issue = (self.issue + 1) % 16
        return sent


def burst_clips(burst):
    """(below, above) for every beat of burst_beats: soft bit m of a beat, in
    bits 4m+3:4m of its data, has bit m set where its value before the clip
    lay below -7 or above +7."""
    clips = [(0, 0)]
    if burst.lock is False or burst.decisions is None:
        return clips * len(burst_beats(burst, burst.port))
    count = burst.length - PREAMBLE_LEN
    for first in range(0, count, BEAT_SYMBOLS):
        below = above = 0
        for j, pair in enumerate(burst.unclipped[first:first + BEAT_SYMBOLS]):
            for rail, value in enumerate(pair):
                below |= int(value < -7) << (2 * j + rail)
                above |= int(value > 7) << (2 * j + rail)
        clips.append((below, above))
    return clips


# ----------------------------------------------------------------------------
# Self-test of the record map at every equalizer length
# ----------------------------------------------------------------------------


def check_record_map():
    spare = (3 << 126) | (0xF << 188)
    for count in range(3, MAX_TAPS + 1):
        taps = [tap_word(100 * k - 300, 7 - 5 * k) for k in range(count)]
        record = Record(0xBEEF, taps, 0x1234)
        word = record.pack()
        assert word >> 192 == 0 and word & spare == 0, count
        assert word >> 110 & 0xFFFF == 0xBEEF and word >> 172 & 0xFFFF == 0x1234, count
        for k in range(MAX_TAPS):
            field = word >> tap_position(k) & 0x3FFFFF
            assert field == (taps[k] & 0x3FFFFF if k < count else 0), (count, k)
        assert Record.unpack(word, count) == record, count
        assert default_taps(count)[(count - 1) // 2] == 512, count
    print(f"record map holds for 3 to {MAX_TAPS} taps")


if __name__ == "__main__":
    check_record_map()
