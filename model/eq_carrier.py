# ----------------------------------------------------------------------------
# eq_carrier.py : bit-accurate model of the equalizer and carrier loop
# ----------------------------------------------------------------------------

import math
import random

# ----------------------------------------------------------------------------
# Formats and fixed latencies
# ----------------------------------------------------------------------------

TAP_BITS = 11
TAP_ACC_BITS = 20
TAP_FRAC = TAP_ACC_BITS - TAP_BITS
MAX_TAPS = 7
EQ_BITS = 10
ERROR_BITS = 8
PHASE_BITS = 22
DRIFT_BITS = 16
DRIFT_FRAC = 8
INTEGRATOR_BITS = DRIFT_BITS + DRIFT_FRAC
COUNT_BITS = 7

EQ_LATENCY = 6          # sh_data to eq_data
ERROR_LATENCY = 3       # eq_data to cr_error
CR_LATENCY = 3          # eq_data to cr_soft
UPDATE_STAGES = 4       # cr_error to the tap registers
WINDOW_WORDS = EQ_LATENCY + ERROR_LATENCY + 2

PHASE_MASK = (1 << PHASE_BITS) - 1

# Quarter-wave cosine, u(k) = round((511 cos((k + 0.5) pi / 256) - 1) / 2)
QUARTER_COS = (
    255, 255, 255, 255, 255, 254, 254, 254, 254, 253, 253, 252, 252, 252, 251, 250,
    250, 249, 248, 248, 247, 246, 245, 244, 244, 243, 242, 241, 240, 238, 237, 236,
    235, 234, 232, 231, 230, 228, 227, 226, 224, 223, 221, 219, 218, 216, 215, 213,
    211, 209, 207, 206, 204, 202, 200, 198, 196, 194, 192, 190, 188, 186, 183, 181,
    179, 177, 175, 172, 170, 168, 165, 163, 160, 158, 155, 153, 150, 148, 145, 143,
    140, 138, 135, 132, 130, 127, 124, 121, 119, 116, 113, 110, 107, 104, 102, 99,
    96, 93, 90, 87, 84, 81, 78, 75, 72, 69, 66, 63, 60, 57, 54, 51,
    48, 45, 42, 39, 35, 32, 29, 26, 23, 20, 17, 14, 10, 7, 4, 1,
)

TAG_FIELDS = ("valid", "first", "train", "check", "payload", "last")
IDLE_TAG = {name: 0 for name in TAG_FIELDS}


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def soft_bit(value):
    # -8 is never sent, so that a soft bit is symmetric about zero
    return max(-7, min(7, value))


def field(word, low, bits):
    return signed(word >> low, bits)


def clean_tag(tag):
    return {name: int(bool(tag.get(name, 0))) for name in TAG_FIELDS}


def sample(window, position, offset):
    # T/2 sample 2n + offset, where window[position] holds the word of symbol n
    word = window[position - (offset >> 1)]
    low = 16 * (offset & 1)
    return field(word, low, 8), field(word, low + 8, 8)


def table(phase):
    # Signed odd cosine and sine of the 9-bit phase index, in units of 1/512
    quadrant = (phase >> 20) & 3
    index = (phase >> 13) & 127
    cos_mag = 2 * QUARTER_COS[index] + 1
    sin_mag = 2 * QUARTER_COS[127 - index] + 1
    if quadrant & 1:
        cos_mag, sin_mag = sin_mag, cos_mag
    cos_neg = (quadrant >> 1) ^ (quadrant & 1)
    sin_neg = quadrant >> 1
    return (-cos_mag if cos_neg else cos_mag), (-sin_mag if sin_neg else sin_mag)


def round_shift(value, shift):
    # Arithmetic shift right with the bit below the result added
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


class Preamble:
    def __init__(self):
        self.bits = 0x1ff

    def symbol(self):
        return self.bits & 1, (self.bits >> 1) & 1

    def next(self, restart, step):
        if restart:
            return 0x1ff
        if step:
            b = self.bits
            feedback = (((b >> 0) ^ (b >> 4)) & 1) | ((((b >> 1) ^ (b >> 5)) & 1) << 1)
            return (b >> 2) | (feedback << 7)
        return self.bits


# ----------------------------------------------------------------------------
# Equalizer and carrier loop, one call a clock cycle
# ----------------------------------------------------------------------------

class EqCarrier:
    def __init__(self, taps=5):
        if not 3 <= taps <= MAX_TAPS:
            raise ValueError("taps must lie from 3 to 7")
        self.taps = taps
        self.center = (taps - 1) // 2
        self.reset()

    def reset(self):
        taps = self.taps

        # Equalizer
        self.window = [0] * WINDOW_WORDS
        self.eq_tags = [dict(IDLE_TAG) for _ in range(EQ_LATENCY + ERROR_LATENCY + UPDATE_STAGES - 1)]
        self.tap_acc = [[0, 0] for _ in range(taps)]
        self.fir = [(0, 0)] * (EQ_LATENCY - 2)
        self.gradient = [[(0, 0)] * taps, [(0, 0)] * taps]
        self.increment = [(0, 0)] * taps
        self.eq_done = 0

        # Carrier
        self.rot_tags = [dict(IDLE_TAG), dict(IDLE_TAG)]
        self.rotated = [(0, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 0)]
        self.trig = (0, 0)
        self.preamble = Preamble()
        self.cr_tag = dict(IDLE_TAG)
        self.cr_soft = 0
        self.cr_raw = (0, 0)
        self.cr_lock = 0
        self.cr_error = (0, 0)
        self.phase_error = 0
        self.count = 0
        self.integrator = 0
        self.phase_step = 0
        self.phase = 0
        self.cr_done = 0

    # ------------------------------------------------------------------------
    # Outputs from the current registers
    # ------------------------------------------------------------------------

    def outputs(self):
        eq_taps = 0
        for k, (tap_i, tap_q) in enumerate(self.tap_acc):
            word = ((tap_q >> TAP_FRAC) & 0x7ff) << 11 | ((tap_i >> TAP_FRAC) & 0x7ff)
            eq_taps |= word << (22 * k)
        return {
            "cr_soft": self.cr_soft,
            "cr_raw": self.cr_raw,
            "cr_tag": dict(self.cr_tag),
            "cr_lock": self.cr_lock,
            "cr_drift": (self.integrator >> DRIFT_FRAC) & 0xffff,
            "cr_done": self.cr_done,
            "eq_taps": eq_taps,
            "eq_done": self.eq_done,
        }

    # ------------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------------

    def step(self, sh_word, tag, seed_taps, seed_drift, cfg):
        result = self.outputs()
        tag = clean_tag(tag)
        taps = self.taps
        center = self.center

        # Equalizer filter, symbol n with word n + 1 in window[0]
        acc_i = 0
        acc_q = 0
        for k in range(taps):
            x_i, x_q = sample(self.window, 1, center - k)
            tap_i = self.tap_acc[k][0] >> TAP_FRAC
            tap_q = self.tap_acc[k][1] >> TAP_FRAC
            acc_i += tap_i * x_i - tap_q * x_q
            acc_q += tap_i * x_q + tap_q * x_i
        fir_next = (saturate((acc_i + 128) >> 8, EQ_BITS), saturate((acc_q + 128) >> 8, EQ_BITS))

        # Update stage 0, gradient of the symbol whose error is on cr_error
        error_i, error_q = self.cr_error
        gradient_next = []
        for k in range(taps):
            x_i, x_q = sample(self.window, EQ_LATENCY + ERROR_LATENCY - 1, center - k)
            gradient_next.append((error_i * x_i + error_q * x_q, error_q * x_i - error_i * x_q))

        # Update stage 2, step size
        shift_tag = self.eq_tags[-2]
        mu = cfg["mu_train"] if shift_tag["train"] else cfg["mu_track"]
        increment_next = [(round_shift(g_i << 5, mu), round_shift(g_q << 5, mu))
                          for g_i, g_q in self.gradient[-1]]

        # Update stage 3, tap accumulators or the seed
        write_tag = self.eq_tags[-1]
        tap_next = [list(pair) for pair in self.tap_acc]
        if tag["first"]:
            for k in range(taps):
                word = seed_taps >> (22 * k)
                tap_next[k] = [field(word, 0, TAP_BITS) << TAP_FRAC,
                               field(word, TAP_BITS, TAP_BITS) << TAP_FRAC]
        elif write_tag["valid"] and cfg["adapt"]:
            for k in range(taps):
                for rail in range(2):
                    total = self.tap_acc[k][rail] + self.increment[k][rail]
                    tap_next[k][rail] = saturate(total, TAP_ACC_BITS)
        eq_done_next = write_tag["valid"] & write_tag["last"]

        # Carrier rotator
        y_i, y_q = self.fir[-1]
        in_tag = self.eq_tags[EQ_LATENCY - 1]
        cos_v, sin_v = table(0) if in_tag["first"] else self.trig
        z_i = saturate((y_i * cos_v + y_q * sin_v + 256) >> 9, EQ_BITS)
        z_q = saturate((y_q * cos_v - y_i * sin_v + 256) >> 9, EQ_BITS)
        rotated_next = (z_i, z_q, y_i, y_q, cos_v, sin_v)

        # Decision, phase error, equalizer error, soft bits and pass count
        z_i, z_q, y_i, y_q, cos_v, sin_v = self.rotated[-1]
        decision_tag = self.rot_tags[-1]
        neg_i, neg_q = self.preamble.symbol()
        hard_i = int(z_i < 0)
        hard_q = int(z_q < 0)
        if decision_tag["train"]:
            ref_i, ref_q = neg_i, neg_q
        else:
            ref_i, ref_q = hard_i, hard_q
        sign_i = -1 if ref_i else 1
        sign_q = -1 if ref_q else 1
        phase_error_next = sign_i * z_q - sign_q * z_i
        wide_i = sign_i * cos_v - sign_q * sin_v - 4 * y_i
        wide_q = sign_i * sin_v + sign_q * cos_v - 4 * y_q
        error_next = (saturate(wide_i >> 2, ERROR_BITS), saturate(wide_q >> 2, ERROR_BITS))
        raw_next = (z_i >> 5, z_q >> 5)
        soft_next = ((soft_bit(raw_next[1]) & 15) << 4) | (soft_bit(raw_next[0]) & 15)
        mismatch = decision_tag["check"] and (hard_i != neg_i or hard_q != neg_q)
        limit = cfg["pass_limit"]
        if decision_tag["first"]:
            count_next = 0
            lock_next = 1
        elif mismatch:
            count_next = min(self.count + 1, (1 << COUNT_BITS) - 1)
            lock_next = int(self.count < limit)
        else:
            count_next = self.count
            lock_next = int(self.count <= limit)
        preamble_next = self.preamble.next(self.rot_tags[0]["first"], decision_tag["valid"])

        # Loop filter
        filter_tag = self.cr_tag
        if filter_tag["valid"]:
            proportional = (self.phase_error << 11) >> cfg["kp"]
            integral = self.phase_error << (19 - cfg["ki"])
        else:
            proportional = 0
            integral = 0
        phase_step_next = ((self.integrator >> DRIFT_FRAC) + proportional) & PHASE_MASK
        integrator_next = saturate(self.integrator + integral, INTEGRATOR_BITS)
        cr_done_next = filter_tag["valid"] & filter_tag["last"]

        # Phase accumulator and table
        phase_next = (self.phase + self.phase_step) & PHASE_MASK
        trig_next = table(self.phase)

        # Burst start, phase 0 for symbol 0 and the seed drift from then on
        if in_tag["first"]:
            seed = signed(seed_drift, DRIFT_BITS)
            integrator_next = seed << DRIFT_FRAC
            phase_step_next = seed & PHASE_MASK
            phase_next = (2 * seed) & PHASE_MASK
            trig_next = table(seed & PHASE_MASK)

        # Registers
        self.window = [sh_word & 0xffffffff] + self.window[:-1]
        self.eq_tags = [tag] + self.eq_tags[:-1]
        self.fir = [fir_next] + self.fir[:-1]
        self.gradient = [gradient_next] + self.gradient[:-1]
        self.increment = increment_next
        self.tap_acc = tap_next
        self.eq_done = eq_done_next

        self.rot_tags = [dict(in_tag)] + self.rot_tags[:-1]
        self.rotated = [rotated_next] + self.rotated[:-1]
        self.cr_tag = dict(decision_tag)
        self.cr_soft = soft_next
        self.cr_raw = raw_next
        self.cr_lock = lock_next
        self.cr_error = error_next
        self.phase_error = phase_error_next
        self.count = count_next
        self.preamble.bits = preamble_next
        self.integrator = integrator_next
        self.phase_step = phase_step_next
        self.phase = phase_next
        self.trig = trig_next
        self.cr_done = cr_done_next
        return result

    def probe(self):
        # Internal ports between the two units, for the unit testbench
        y_i, y_q = self.fir[-1]
        e_i, e_q = self.cr_error
        return {
            "eq_data": ((y_q & 0x3ff) << 10) | (y_i & 0x3ff),
            "eq_tag": dict(self.eq_tags[EQ_LATENCY - 1]),
            "cr_error": ((e_q & 0xff) << 8) | (e_i & 0xff),
        }


# ----------------------------------------------------------------------------
# Self-test, one QPSK burst with ISI, residual offset and noise
# ----------------------------------------------------------------------------

def preamble_bits(count):
    bits = [1] * 9
    while len(bits) < 2 * count:
        bits.append(bits[-9] ^ bits[-5])
    return bits[:2 * count]


def burst_words(symbols, rng, offset, snr_db, amplitude, channel):
    rolloff = 0.3
    span = 8
    pulse = []
    for m in range(-2 * span, 2 * span + 1):
        t = m / 2
        if t == 0:
            value = 1.0
        elif abs(abs(2 * rolloff * t) - 1) < 1e-9:
            value = math.pi / 4 * math.sin(math.pi * t) / (math.pi * t)
        else:
            value = (math.sin(math.pi * t) / (math.pi * t)
                     * math.cos(math.pi * rolloff * t) / (1 - (2 * rolloff * t) ** 2))
        pulse.append(value)
    response = [0j] * (len(pulse) + len(channel) - 1)
    for i, p in enumerate(pulse):
        for j, h in enumerate(channel):
            response[i + j] += p * h
    delay = 2 * span + 2
    count = 2 * len(symbols)
    signal = [0j] * count
    for n, a in enumerate(symbols):
        for i, r in enumerate(response):
            m = 2 * n + i - delay
            if 0 <= m < count:
                signal[m] += a * r
    sigma = math.sqrt(2 / 10 ** (snr_db / 10) / 2)
    start = rng.uniform(0, 2 * math.pi)
    words = []
    for n in range(len(symbols)):
        word = 0
        for h in range(2):
            m = 2 * n + h
            angle = start + math.pi * offset * m
            value = signal[m] * complex(math.cos(angle), math.sin(angle))
            value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            for part, shift in ((value.real, 0), (value.imag, 8)):
                code = saturate(int(math.floor(part * amplitude + 0.5)), 8)
                word |= (code & 0xff) << (16 * h + shift)
        words.append(word)
    return words


def self_test():
    rng = random.Random(7)
    payload = 3000
    gap = 80
    bits = preamble_bits(256) + [rng.getrandbits(1) for _ in range(2 * payload)]
    symbols = [complex(1 - 2 * bits[2 * n], 1 - 2 * bits[2 * n + 1]) for n in range(256 + payload)]
    channel = [0.06 + 0.03j, -0.18, 1.0, 0.32 + 0.12j, -0.1j, 0.05]
    idle = [0j] * gap
    words = burst_words(idle + symbols + idle, rng, offset=1.5e-4, snr_db=16,
                        amplitude=44, channel=channel)

    cfg = {"mu_train": 6, "mu_track": 8, "adapt": 1, "kp": 3, "ki": 8, "pass_limit": 8}
    model = EqCarrier(5)
    seed_taps = 512 << (22 * model.center)
    decisions = []
    lock = None
    for cycle in range(len(words) + 40):
        index = cycle - gap
        tag = dict(IDLE_TAG)
        if 0 <= index < len(symbols):
            tag.update(valid=1, first=int(index == 0), train=int(index < 256),
                       check=int(192 <= index < 256), payload=int(index >= 256),
                       last=int(index == len(symbols) - 1))
        word = words[cycle] if cycle < len(words) else 0
        out = model.step(word, tag, seed_taps, 0, cfg)
        if out["cr_tag"]["payload"]:
            decisions.append((out["cr_soft"] >> 3 & 1, out["cr_soft"] >> 7 & 1))
            lock = out["cr_lock"]
        if out["cr_done"]:
            drift = signed(out["cr_drift"], 16)
    errors = sum(1 for n, (b_i, b_q) in enumerate(decisions)
                 if b_i != bits[512 + 2 * n] or b_q != bits[513 + 2 * n])
    later = sum(1 for n, (b_i, b_q) in enumerate(decisions)
                if n >= 500 and (b_i != bits[512 + 2 * n] or b_q != bits[513 + 2 * n]))
    print(f"payload symbols {len(decisions)}, decision errors {errors}, after 500 symbols {later}")
    print(f"preamble pass count {model.count}, lock {lock}, final drift {drift} (true {1.5e-4 * 2 ** 22:.0f})")
    print("taps", [(t_i >> TAP_FRAC, t_q >> TAP_FRAC) for t_i, t_q in model.tap_acc])


if __name__ == "__main__":
    self_test()
