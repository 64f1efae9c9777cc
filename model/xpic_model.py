# XPIC reference model

import math
import sys

HEADER_CHIPS = 1024
SEGMENT_CHIPS = 64
SEGMENTS = 16
SLOTS = 32
PASS_CYCLES = 2048
PASS_COMPLETE_MARGIN = 400
PASS_ABANDON_MARGIN = 100
PAIR_MARGIN = 40

ADDR_CTRL = 0x000
ADDR_CODE = 0x004
ADDR_MIN_SLOTS = 0x008
ADDR_FLOOR = 0x00C
ADDR_SLOT_MASK = 0x010
ADDR_SOLVES = 0x014
ADDR_SKIPS = 0x018
ADDR_ABANDONED = 0x01C
ADDR_W0 = 0x020
ADDR_W1 = 0x024
ADDR_CLEAR = 0x028
ADDR_PILOT = 0x800

QUARTER_WAVE = [round(32767 * math.sin((2 * k + 1) * math.pi / 1024)) for k in range(256)]


class TimingMarginError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, 12)


def spreading_factor(sf_field):
    return (1, 2, 4, 4)[sf_field & 3]


# Despreader

def despread(chips, factor, code):
    sums = [0, 0, 0, 0]
    for i in range(factor):
        sign = -1 if (code >> i) & 1 else 1
        for part in range(4):
            sums[part] += sign * chips[i][part]
    return tuple(wrap(value, 13) for value in sums)


# Canceller

def cancel_part(x, w, x_other):
    # complex w times x_other, full width
    product_re = w[0] * x_other[0] - w[1] * x_other[1]
    product_im = w[0] * x_other[1] + w[1] * x_other[0]
    y_re = (x[0] * (1 << 14) - product_re + (1 << 13)) >> 14
    y_im = (x[1] * (1 << 14) - product_im + (1 << 13)) >> 14
    return sat12(y_re), sat12(y_im)


def cancel(symbol, w0, w1):
    x0 = (symbol[0], symbol[1])
    x1 = (symbol[2], symbol[3])
    y0 = cancel_part(x0, w0, x1)
    y1 = cancel_part(x1, w1, x0)
    return y0 + y1


# Correlator

def pilot_chip(word, j):
    a = -1 if (word >> (2 * j)) & 1 else 1
    b = -1 if (word >> (2 * j + 1)) & 1 else 1
    return a, b


def correlate_segment(chips, pilots):
    """Return the four stored terms (re, im) of one 64-chip segment.

    chips: 64 tuples (i0, q0, i1, q1); pilots: per pilot store, 64 tuples (a, b).
    """
    terms = []
    for p in range(2):
        for q in range(2):
            sum_re = 0
            sum_im = 0
            for n in range(SEGMENT_CHIPS):
                i_chip = chips[n][2 * p]
                q_chip = chips[n][2 * p + 1]
                a, b = pilots[q][n]
                sum_re += i_chip * a + q_chip * b
                sum_im += q_chip * a - i_chip * b
            sum_re = wrap(sum_re, 18)
            sum_im = wrap(sum_im, 18)
            terms.append((saturate((sum_re + 2) >> 2, 16), saturate((sum_im + 2) >> 2, 16)))
    return terms


def pack_term(term):
    return (term[0] & 0xFFFF) | ((term[1] & 0xFFFF) << 16)


# Averager

def phasor(angle):
    angle &= 0xFFFF
    quadrant = angle >> 14
    k = (angle >> 6) & 0xFF
    low = QUARTER_WAVE[k]
    high = QUARTER_WAVE[255 - k]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def derotate(term, angle):
    cos, sin = phasor(angle)
    c_re, c_im = term
    d_re = (c_re * cos + c_im * sin + (1 << 14)) >> 15
    d_im = (c_im * cos - c_re * sin + (1 << 14)) >> 15
    return d_re, d_im


# Estimator

def divide_part(numerator, denominator):
    magnitude = (abs(numerator) * (1 << 15) + denominator) // (2 * denominator)
    return saturate(-magnitude if numerator < 0 else magnitude, 16)


def divide(a, b):
    denominator = b[0] * b[0] + b[1] * b[1]
    num_re = a[0] * b[0] + a[1] * b[1]
    num_im = a[1] * b[0] - a[0] * b[1]
    return divide_part(num_re, denominator), divide_part(num_im, denominator)


def pack_coefficient(w):
    return (w[0] & 0xFFFF) | ((w[1] & 0xFFFF) << 16)


def unpack_lane_chips(beat_data, lanes):
    chips = []
    for lane in range(lanes):
        word = beat_data >> (40 * lane)
        chips.append(tuple(wrap(word >> (10 * part), 10) for part in range(4)))
    return chips


def pack_output_lane(y):
    word = 0
    for part in range(4):
        word |= (y[part] & 0xFFF) << (12 * part)
    return word


class XpicModel:

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.pilot0 = [0] * 512
        self.pilot1 = [0] * 512
        self.ctrl = 0
        self.code = 0
        self.min_slots = 8
        self.floor = 0x10
        self.segment_store = [[[(0, 0)] * 4 for _ in range(SEGMENTS)] for _ in range(SLOTS)]
        self.theta = [0] * SLOTS
        self.delta = 0
        self.mask = 0
        self.slot = 0
        self.previous_enabled = False
        self.w0 = (0, 0)
        self.w1 = (0, 0)
        self.pending = None
        self.solves = 0
        self.skips = 0
        self.abandoned = 0
        self.pass_running = False
        self.log = []

    # Register access

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 1
        elif address == ADDR_CODE:
            self.code = data & 0xF
        elif address == ADDR_MIN_SLOTS:
            self.min_slots = data & 0x3F
        elif address == ADDR_FLOOR:
            self.floor = data
        elif address == ADDR_CLEAR:
            if data & 1:
                self.solves = 0
                self.skips = 0
                self.abandoned = 0
        elif address >= ADDR_PILOT:
            # A pilot write cancels the pass, the solve and the pending coefficients
            index = (address - ADDR_PILOT) >> 2
            self.pilot0[index] = data & 0xFFFF
            self.pilot1[index] = data >> 16
            self.mask = 0
            self.pending = None

    def read(self, address):
        address &= 0xFFC
        values = {
            ADDR_CTRL: self.ctrl,
            ADDR_CODE: self.code,
            ADDR_MIN_SLOTS: self.min_slots,
            ADDR_FLOOR: self.floor,
            ADDR_SLOT_MASK: self.mask,
            ADDR_SOLVES: self.solves,
            ADDR_SKIPS: self.skips,
            ADDR_ABANDONED: self.abandoned,
            ADDR_W0: pack_coefficient(self.w0),
            ADDR_W1: pack_coefficient(self.w1),
        }
        if address >= ADDR_PILOT:
            index = (address - ADDR_PILOT) >> 2
            return self.pilot0[index] | (self.pilot1[index] << 16)
        return values.get(address, 0)

    def registers(self):
        return [self.read(address) for address in
                (ADDR_W0, ADDR_W1, ADDR_SOLVES, ADDR_SKIPS, ADDR_ABANDONED, ADDR_SLOT_MASK)]

    # Stream

    def run(self, beats, pairs, changes):
        """Run a stream and return the output beats.

        beats: tuples (tdata, tuser, send_pair, change_write); pairs: (theta, delta);
        changes: (address, data). Output beats are (tdata, tkeep, tuser).
        """
        frames = []
        pair_index = 0
        for index, beat in enumerate(beats):
            if beat[1] & 1:
                frames.append([])
            if frames:
                frames[-1].append(beat)
                continue

            # Drop beats ahead of the first start of frame
            if beat[3]:
                raise ValueError("change write on beat %d before the first start of frame" % index)
            pair_index += beat[2]

        change_index = 0
        output = []
        for number, frame in enumerate(frames):
            if frame[0][3]:
                # The bench waits 1,000 ns here, which could let an abandoned pass finish
                if self.pass_running:
                    raise TimingMarginError("change write at frame %d after an abandoned pass" % number)
                self.write(*changes[change_index])
                change_index += 1
            self.pass_running = False
            frame_pairs = []
            for k, beat in enumerate(frame):
                if beat[2]:
                    frame_pairs.append((k,) + tuple(pairs[pair_index]))
                    pair_index += 1
            last = number == len(frames) - 1
            output.extend(self.run_frame(number, frame, frame_pairs, last))
        return output

    def run_frame(self, number, frame, frame_pairs, last):
        lanes = self.lanes
        tuser = frame[0][1]
        variant = (tuser >> 1) & 3
        factor = spreading_factor(tuser >> 3)
        enabled = bool(self.ctrl)
        code = self.code
        min_slots = self.min_slots
        floor = self.floor
        record = {"frame": number, "beats": len(frame), "enabled": enabled, "factor": factor}

        # Apply the start of frame
        if enabled:
            if not self.previous_enabled:
                self.mask = 0
                self.slot = 0
            else:
                self.slot = (self.slot + 1) % SLOTS
            if self.pending is not None:
                self.w0, self.w1 = self.pending
                self.pending = None
        else:
            self.w0 = (0, 0)
            self.w1 = (0, 0)
            self.pending = None
        self.previous_enabled = enabled
        slot = self.slot
        record["slot"] = slot if enabled else None
        record["w"] = (self.w0, self.w1)

        # Despread and cancel
        chips = []
        for beat in frame:
            chips.extend(unpack_lane_chips(beat[0], lanes))
        symbols = []
        for k in range(len(chips) // factor):
            symbol = despread(chips[k * factor:(k + 1) * factor], factor, code)
            symbols.append(cancel(symbol, self.w0, self.w1))
        header_symbols = HEADER_CHIPS // factor
        per_beat = 2 if (lanes == 2 and factor == 1) else 1
        output = []
        for first in range(0, len(symbols), per_beat):
            group = symbols[first:first + per_beat]
            tdata = 0
            tkeep = 0
            for lane, y in enumerate(group):
                tdata |= pack_output_lane(y) << (48 * lane)
                tkeep |= 0x3F << (6 * lane)
            out_user = (1 if first == 0 else 0) | (2 if first < header_symbols else 0)
            output.append((tdata, tkeep, out_user))

        if not enabled:
            record["pairs"] = "ignored" if frame_pairs else "none"
            self.log.append(record)
            return output

        # Correlate the header
        self.mask &= ~(1 << slot)
        segments_done = min(SEGMENTS, len(chips) // SEGMENT_CHIPS)
        for g in range(segments_done):
            base = g * SEGMENT_CHIPS
            pilots = []
            for store in (self.pilot0, self.pilot1):
                pilots.append([pilot_chip(store[variant * 128 + (base + n) // 8], (base + n) % 8)
                               for n in range(SEGMENT_CHIPS)])
            self.segment_store[slot][g] = correlate_segment(chips[base:base + SEGMENT_CHIPS], pilots)
        header_done = segments_done == SEGMENTS

        # Take the carrier-recovery pairs
        header_end = HEADER_CHIPS // lanes - 1
        pass_start = None
        if frame_pairs and header_done:
            pass_start = max(header_end, frame_pairs[0][0])
            for pair in frame_pairs[1:]:
                if abs(pair[0] - pass_start) < PAIR_MARGIN:
                    raise TimingMarginError("frame %d: pair after beat %d is %d beats from the pass start %d"
                                            % (number, pair[0], abs(pair[0] - pass_start), pass_start))
            counted = [pair for pair in frame_pairs if pair[0] <= pass_start]
        else:
            counted = frame_pairs
        for pair in counted:
            self.theta[slot] = pair[1] & 0xFFFF
            self.delta = pair[2] & 0xFFFF
        record["pairs"] = "%d of %d" % (len(counted), len(frame_pairs))
        record["pass_start"] = pass_start
        if pass_start is None:
            record["outcome"] = "no pass"
            self.log.append(record)
            return output

        # Run the pass
        self.mask |= 1 << slot
        latched_mask = self.mask
        after_start = len(frame) - 1 - pass_start
        if last or after_start >= PASS_CYCLES + PASS_COMPLETE_MARGIN:
            completed = True
        elif after_start < PASS_CYCLES - PASS_ABANDON_MARGIN:
            completed = False
        else:
            raise TimingMarginError("frame %d: %d beats after the pass start" % (number, after_start))
        record["mask"] = latched_mask
        if not completed:
            self.abandoned = min(self.abandoned + 1, 0xFFFF)
            self.pass_running = True
            record["outcome"] = "abandoned"
            self.log.append(record)
            return output
        h = self.accumulate(latched_mask, self.delta)
        valid_slots = bin(latched_mask).count("1")
        record["h"] = h
        self.estimate(h, valid_slots, min_slots, floor, record)
        self.log.append(record)
        return output

    def accumulate(self, latched_mask, delta):
        h = [[0, 0] for _ in range(4)]
        for slot in range(SLOTS):
            if not (latched_mask >> slot) & 1:
                continue
            for g in range(SEGMENTS):
                angle = (self.theta[slot] + g * delta) & 0xFFFF
                for t in range(4):
                    d_re, d_im = derotate(self.segment_store[slot][g][t], angle)
                    h[t][0] = wrap(h[t][0] + d_re, 27)
                    h[t][1] = wrap(h[t][1] + d_im, 27)
        return [tuple(term) for term in h]

    def estimate(self, h, valid_slots, min_slots, floor, record):
        power00 = (h[0][0] ** 2 + h[0][1] ** 2) >> 22
        power11 = (h[3][0] ** 2 + h[3][1] ** 2) >> 22
        if valid_slots < min_slots or power00 <= floor or power11 <= floor:
            self.skips = min(self.skips + 1, 0xFFFF)
            record["outcome"] = "skipped (%d slots, powers %d and %d)" % (valid_slots, power00, power11)
            return
        w0 = divide(h[1], h[3])
        w1 = divide(h[2], h[0])
        self.pending = (w0, w1)
        self.solves = min(self.solves + 1, 0xFFFF)
        record["outcome"] = "solved (%d slots)" % valid_slots
        record["solution"] = (w0, w1)

# Self-test

def self_test():
    failures = 0

    def check(name, got, want):
        nonlocal failures
        status = "ok" if got == want else "MISMATCH"
        if got != want:
            failures += 1
        print("%-34s %-8s got %s, want %s" % (name, status, got, want))

    # Check one despread symbol
    chips = [(100, 0, 0, 0), (-50, 0, 0, 0), (7, 0, 0, 0), (300, 0, 0, 0)]
    check("despread, factor 4, code 1010", despread(chips, 4, 0b1010)[0], -143)

    # Check one correlation word
    chips = [(511, -512, 0, 0)] * 64
    pilots = [[pilot_chip(0xAAAA, n % 8) for n in range(64)], [(1, 1)] * 64]
    word = pack_term(correlate_segment(chips, pilots)[0])
    check("correlation word, term 0", "%08x" % word, "fff03ff0")

    # Check the derotation
    check("derotation at angle 0", derotate((1000, -2000), 0x0000), (994, -2003))
    check("derotation at angle 0x8000", derotate((1000, -2000), 0x8000), (-994, 2003))

    # Check the division
    check("division, halves away from zero", divide((-3, 5), (32768, 0)), (-2, 3))
    check("division, saturated", divide((4000, -5000), (1000, 0)), (32767, -32768))

    # Check sat12 and the canceller rounding
    check("canceller, w 0, x 2048", cancel((2048, -2048, 0, 0), (0, 0), (0, 0))[0:2], (2047, -2048))
    check("canceller, saturated low", cancel((-2048, 0, 2047, 0), (8192, 0), (0, 0))[0], -2048)
    check("canceller, rounding below half", cancel((0, 0, 8193, 0), (1, 0), (0, 0))[0], -1)
    check("canceller, rounding at half", cancel((0, 0, 8192, 0), (1, 0), (0, 0))[0], 0)

    if failures:
        print("SELF-TEST FAIL: %d mismatches" % failures)
        return 1
    print("SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: python3 model/xpic_model.py --self-test")
    sys.exit(2)
