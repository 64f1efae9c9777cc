# XPIC test case generator

import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import xpic_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

HEADER_AMPLITUDE = 300
CLIPPED_HEADER_AMPLITUDE = 420
DATA_AMPLITUDE = 250
NOISE_SIGMA = 6.0
FULL_SCALE_HIGH = 511
FULL_SCALE_LOW = -512
WALSH_ODD_CHIPS = 0xCCCC

FLAG_STALLS = 1
FLAG_ABANDON = 2

MAX_CASE_BEATS = 45000

# Earliest pair beat by lane count
# Pairs at one lane start at beat 30 for the testbench, and the two-lane cases keep their
# original draw from beat 20.
FIRST_PAIR_BEAT = {1: 30, 2: 20}


def clip10(value):
    return max(FULL_SCALE_LOW, min(FULL_SCALE_HIGH, value))


def full_scale(value):
    return FULL_SCALE_HIGH if value > 0 else FULL_SCALE_LOW


def make_pilots(rng):
    # Polarization 1 takes polarization 0 times an alternating Walsh sequence, so the two
    # pilots of a segment are orthogonal and the estimate carries no cross-correlation bias
    pilot0 = [rng.getrandbits(16) for _ in range(512)]
    return pilot0, [word ^ WALSH_ODD_CHIPS for word in pilot0]


class Frame:

    def __init__(self, beats, variant=0, sf=0, theta=0, pairs=(), change=None,
                 header="normal", data="qpsk"):
        self.beats = beats
        self.variant = variant
        self.sf = sf
        self.theta = theta
        self.pairs = list(pairs)
        self.change = change
        self.header = header
        self.data = data


class Case:

    def __init__(self, name, seed, lanes=2, flags=FLAG_STALLS, delta=300,
                 c01=0.2 * cmath.exp(0.7j), c10=0.15 * cmath.exp(-1.1j)):
        self.name = name
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.flags = flags
        self.delta = delta
        self.c01 = c01
        self.c10 = c10
        self.pilot0, self.pilot1 = make_pilots(self.rng)
        self.setup = []
        self.frames = []
        self.junk_user = False

    def header_end(self):
        return model.HEADER_CHIPS // self.lanes - 1

    def header_beat(self, beat):
        # Scale a two-lane header beat to the same chip
        return beat * 2 // self.lanes

    def past_header(self, beats):
        return self.header_end() + 1 + beats

    def random_theta(self):
        return self.rng.randrange(1 << 16)

    def header_pair_beat(self):
        return self.rng.randrange(FIRST_PAIR_BEAT[self.lanes], self.header_end() - 60)

    def good_pair(self, frame_theta, beat):
        return (beat, frame_theta, self.delta)


# Chip synthesis

def pilot_symbol(words, variant, n):
    a, b = model.pilot_chip(words[variant * 128 + n // 8], n % 8)
    return complex(a, b)


def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1)))


def frame_chips(case, frame, code):
    rng = case.rng
    lanes = case.lanes
    factor = model.spreading_factor(frame.sf)
    total = frame.beats * lanes
    chips = []

    # Draw the data symbols
    symbols = []
    for _ in range(-(-total // factor)):
        if frame.data == "full":
            symbols.append(tuple(rng.choice((FULL_SCALE_LOW, FULL_SCALE_HIGH)) for _ in range(4)))
        else:
            symbols.append((qpsk(rng), qpsk(rng)))

    for n in range(total):
        if n < model.HEADER_CHIPS and frame.header in ("full_positive", "full_negative"):
            sign = 1 if frame.header == "full_positive" else -1
            p0 = sign * pilot_symbol(case.pilot0, frame.variant, n)
            p1 = sign * pilot_symbol(case.pilot1, frame.variant, n)
            chips.append((full_scale(p0.real), full_scale(p0.imag), full_scale(p1.real), full_scale(p1.imag)))
            continue
        if n >= model.HEADER_CHIPS and frame.data == "full":
            chips.append(symbols[n // factor])
            continue

        # Transmit header or spread data
        if n < model.HEADER_CHIPS:
            amplitude = CLIPPED_HEADER_AMPLITUDE if frame.header == "coupled_clipped" else HEADER_AMPLITUDE
            s0 = amplitude * pilot_symbol(case.pilot0, frame.variant, n)
            s1 = amplitude * pilot_symbol(case.pilot1, frame.variant, n)
            if frame.header == "silent_pol1":
                s1 = 0
        else:
            sign = -1 if (code >> (n % factor)) & 1 else 1
            d0, d1 = symbols[n // factor]
            s0 = sign * DATA_AMPLITUDE * d0
            s1 = sign * DATA_AMPLITUDE * d1

        # Couple, rotate, add noise and clip
        angle = (frame.theta + case.delta * n / model.SEGMENT_CHIPS) * 2 * math.pi / 65536
        rotation = cmath.exp(1j * angle)
        r0 = rotation * (s0 + case.c01 * s1)
        r1 = rotation * (s1 + case.c10 * s0)
        noise = [rng.gauss(0, NOISE_SIGMA) for _ in range(4)]
        chips.append((clip10(round(r0.real + noise[0])), clip10(round(r0.imag + noise[1])),
                      clip10(round(r1.real + noise[2])), clip10(round(r1.imag + noise[3]))))
    return chips


def pack_chip(chip):
    word = 0
    for part in range(4):
        word |= (chip[part] & 0x3FF) << (10 * part)
    return word


# Stream assembly

def build_stream(case):
    beats = []
    pairs = []
    changes = []
    code = 0
    for address, data in case.setup:
        if address == model.ADDR_CODE:
            code = data & 0xF

    # Check the case against the testbench limits
    total = sum(frame.beats for frame in case.frames)
    if total > MAX_CASE_BEATS:
        raise ValueError("%s: %d beats, more than %d" % (case.name, total, MAX_CASE_BEATS))
    for number, frame in enumerate(case.frames):
        if (frame.beats * case.lanes) % model.spreading_factor(frame.sf):
            raise ValueError("%s: frame %d holds a partial symbol" % (case.name, number))
        for pair in frame.pairs:
            if pair[0] < FIRST_PAIR_BEAT[case.lanes]:
                raise ValueError("%s: frame %d has a pair after beat %d, earlier than beat %d"
                                 % (case.name, number, pair[0], FIRST_PAIR_BEAT[case.lanes]))

    for frame in case.frames:
        if frame.change is not None:
            address, data = frame.change
            changes.append(frame.change)
            if address == model.ADDR_CODE:
                code = data & 0xF
            if address >= model.ADDR_PILOT:
                index = (address - model.ADDR_PILOT) >> 2
                case.pilot0[index] = data & 0xFFFF
                case.pilot1[index] = data >> 16

        chips = frame_chips(case, frame, code)
        pair_beats = {pair[0]: pair for pair in frame.pairs}
        assert len(pair_beats) == len(frame.pairs), "two pairs on one beat"
        assert max(pair_beats, default=0) < frame.beats, "pair beyond the frame"
        for k in range(frame.beats):
            tdata = 0
            for lane in range(case.lanes):
                tdata |= pack_chip(chips[k * case.lanes + lane]) << (40 * lane)
            if k == 0:
                tuser = 1 | (frame.variant << 1) | (frame.sf << 3)
            elif case.junk_user:
                tuser = case.rng.randrange(16) << 1
            else:
                tuser = (frame.variant << 1) | (frame.sf << 3)
            send_pair = 1 if k in pair_beats else 0
            if send_pair:
                pairs.append((pair_beats[k][1] & 0xFFFF, pair_beats[k][2] & 0xFFFF))
            change = 1 if (k == 0 and frame.change is not None) else 0
            beats.append((tdata, tuser, send_pair, change))
    return beats, pairs, changes


def initial_pilots(case):
    return list(case.pilot0), list(case.pilot1)


# Case writer

def write_lines(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (width, value))


def write_case(case):
    start = time.time()
    pilot0, pilot1 = initial_pilots(case)
    beats, pairs, changes = build_stream(case)

    # Run the model
    xpic = model.XpicModel(lanes=case.lanes)
    for index in range(512):
        xpic.write(model.ADDR_PILOT + 4 * index, pilot0[index] | (pilot1[index] << 16))
    for address, data in case.setup:
        xpic.write(address, data)
    output = xpic.run(beats, pairs, changes)
    registers = xpic.registers()

    # Write the files
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    counts = [len(beats), len(pairs), len(output), len(case.setup), len(changes), case.flags]
    write_lines(os.path.join(folder, "count.hex"), 8, counts)
    write_lines(os.path.join(folder, "pilot.hex"), 8,
                [pilot0[i] | (pilot1[i] << 16) for i in range(512)])
    write_lines(os.path.join(folder, "setup.hex"), 11,
                [(address << 32) | data for address, data in case.setup] or [0])
    write_lines(os.path.join(folder, "changes.hex"), 11,
                [(address << 32) | data for address, data in changes] or [0])
    write_lines(os.path.join(folder, "stream.hex"), 22,
                [tdata | (tuser << 80) | (send_pair << 85) | (change << 86)
                 for tdata, tuser, send_pair, change in beats])
    write_lines(os.path.join(folder, "cr.hex"), 8,
                [theta | (delta << 16) for theta, delta in pairs] or [0])
    write_lines(os.path.join(folder, "expect.hex"), 28,
                [tdata | (tkeep << 96) | (tuser << 108) for tdata, tkeep, tuser in output])
    write_lines(os.path.join(folder, "regs.hex"), 8, registers)

    report(case, xpic, output, registers, folder, time.time() - start)


def to_complex(w):
    return complex(w[0], w[1]) / 16384


def format_complex(value):
    return "%+.3f%+.3fj" % (value.real, value.imag)


def report(case, xpic, output, registers, folder, elapsed):
    size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder))
    print("%s: %d beats in, %d out, %d frames, %.1f s, %d kB"
          % (case.name, sum(f.beats for f in case.frames), len(output), len(case.frames), elapsed, size // 1024))
    for record in xpic.log:
        line = "  frame %2d: %4d beats, sf %d, " % (record["frame"], record["beats"], record["factor"])
        if not record["enabled"]:
            line += "disabled, pairs %s" % record["pairs"]
        else:
            line += "slot %2d, pairs %s, %s" % (record["slot"], record["pairs"], record["outcome"])
        if "solution" in record:
            w0, w1 = record["solution"]
            line += ", w0 %s, w1 %s" % (format_complex(to_complex(w0)), format_complex(to_complex(w1)))
        print(line)

    # Count saturated outputs
    saturated_high = 0
    saturated_low = 0
    for tdata, tkeep, tuser in output:
        for field in range(8):
            if not (tkeep >> (6 * (field // 4))) & 1:
                continue
            value = model.wrap(tdata >> (12 * field), 12)
            saturated_high += value == 2047
            saturated_low += value == -2048
    print("  registers: W0 %08x, W1 %08x, SOLVES %d, SKIPS %d, ABANDONED %d, SLOT_MASK %08x"
          % tuple(registers))
    print("  outputs at 2047: %d, at -2048: %d" % (saturated_high, saturated_low))
    solved = [record for record in xpic.log if "solution" in record]
    if solved:
        w0, w1 = solved[-1]["solution"]
        print("  last estimate: w0 %s (coupling %s), w1 %s (coupling %s)"
              % (format_complex(to_complex(w0)), format_complex(case.c01),
                 format_complex(to_complex(w1)), format_complex(case.c10)))


# Cases

def setup_writes(code=0, min_slots=1, floor=1, enable=1):
    return [(model.ADDR_CODE, code), (model.ADDR_MIN_SLOTS, min_slots),
            (model.ADDR_FLOOR, floor), (model.ADDR_CTRL, enable)]


def normal_frame(case, beats, sf=0, change=None):
    theta = case.random_theta()
    return Frame(beats, variant=case.rng.randrange(4), sf=sf, theta=theta,
                 pairs=[case.good_pair(theta, case.header_pair_beat())], change=change)


def case_name(name, lanes):
    return name if lanes == 2 else "%s_l%d" % (name, lanes)


def case_seed(seed, lanes):
    return seed if lanes == 2 else seed + 10


def case_workload(lanes=2):
    case = Case(case_name("workload", lanes), case_seed(1, lanes), lanes=lanes)
    case.setup = setup_writes()
    for _ in range(8):
        case.frames.append(normal_frame(case, case.past_header(2488)))
    return case


def case_spreading(lanes=2):
    case = Case(case_name("spreading", lanes), case_seed(2, lanes), lanes=lanes, delta=250)
    case.setup = setup_writes(code=0b1010)
    case.junk_user = True
    for sf in (0, 2, 0, 1, 3, 0):
        case.frames.append(normal_frame(case, case.past_header(2488), sf=sf))
    return case


def case_carrier(lanes=2):
    case = Case(case_name("carrier", lanes), case_seed(3, lanes), lanes=lanes, delta=350)
    case.setup = setup_writes()
    beats = case.past_header(2488)

    # Take a pair early in the header
    theta = case.random_theta()
    case.frames.append(Frame(beats, variant=0, theta=theta,
                             pairs=[case.good_pair(theta, case.header_beat(30))]))

    # Take the latest of two pairs
    theta = case.random_theta()
    pairs = ((case.header_beat(100), theta + 0x5000, case.delta + 700),
             case.good_pair(theta, case.header_beat(420)))
    case.frames.append(Frame(beats, variant=1, theta=theta, pairs=pairs))

    # Wait for a pair after the header end
    theta = case.random_theta()
    late = case.past_header(388)
    case.frames.append(Frame(late + 2500, variant=2, theta=theta, pairs=[case.good_pair(theta, late)]))

    # Ignore a pair during the pass
    theta = case.random_theta()
    pairs = (case.good_pair(theta, case.header_beat(250)),
             (case.past_header(788), theta + 0x7000, case.delta + 1200))
    case.frames.append(Frame(beats, variant=3, theta=theta, pairs=pairs))

    # Leave one frame without a pair
    case.frames.append(Frame(case.past_header(1088), variant=0, theta=case.random_theta()))

    # Solve, ignoring a pair after the pass
    for index in range(3):
        theta = case.random_theta()
        pairs = [case.good_pair(theta, case.header_pair_beat())]
        if index == 1:
            pairs.append((beats - 50, theta + 0x3000, case.delta + 500))
        case.frames.append(Frame(beats, variant=case.rng.randrange(4), theta=theta, pairs=pairs))
    return case


def case_guards(lanes=2):
    case = Case(case_name("guards", lanes), case_seed(4, lanes), lanes=lanes)
    case.setup = setup_writes(min_slots=3, floor=4)
    beats = case.past_header(2468)
    short = case.past_header(988)

    # Skip on too few slots, then solve
    for _ in range(3):
        case.frames.append(normal_frame(case, beats))
    case.frames.append(Frame(short, variant=1, theta=case.random_theta()))
    case.frames.append(normal_frame(case, beats))

    # Rewrite one pilot word, then silence polarization 1 in the header
    variant = 2
    index = variant * 128 + 3
    new_word = case.pilot0[index] ^ 0x00FF
    word = new_word | ((new_word ^ WALSH_ODD_CHIPS) << 16)
    pilot_write = (model.ADDR_PILOT + 4 * index, word)
    for number in range(3):
        theta = case.random_theta()
        case.frames.append(Frame(beats, variant=variant, theta=theta, header="silent_pol1",
                                 pairs=[case.good_pair(theta, case.header_pair_beat())],
                                 change=pilot_write if number == 0 else None))

    # Disable for two frames, pairs ignored
    theta = case.random_theta()
    case.frames.append(Frame(short, variant=0, theta=theta,
                             pairs=[case.good_pair(theta, case.header_beat(200))],
                             change=(model.ADDR_CTRL, 0)))
    case.frames.append(Frame(short, variant=3, theta=case.random_theta()))

    # Enable again and solve
    case.frames.append(normal_frame(case, beats, change=(model.ADDR_CTRL, 1)))
    for _ in range(3):
        case.frames.append(normal_frame(case, beats))
    return case


def case_fullscale(lanes=2):
    case = Case(case_name("fullscale", lanes), case_seed(5, lanes), lanes=lanes, delta=0,
                c01=0.45 * cmath.exp(0.5j), c10=0.35 * cmath.exp(-2.2j))
    case.setup = setup_writes(code=0b1111)
    beats = case.past_header(2488)
    pair = case.header_beat(100)

    # Hold pilot 0 of variant 1 at -1-j, then +1+j, for the first two segments
    for index in range(128, 128 + 16):
        case.pilot0[index] = 0xFFFF if index < 128 + 8 else 0x0000
        case.pilot1[index] = case.pilot0[index] ^ WALSH_ODD_CHIPS

    # Correlate full-scale headers at both signs
    case.frames.append(Frame(beats, variant=1, sf=2, theta=0, pairs=[(pair, 0, 0)],
                             header="full_positive", data="full"))
    case.frames.append(Frame(beats, variant=1, sf=2, theta=0x8000, pairs=[(pair, 0x8000, 0)],
                             header="full_negative", data="full"))

    # Estimate from clipped coupled headers
    for number in range(4):
        theta = case.random_theta()
        change = (model.ADDR_CODE, 0) if number == 3 else None
        case.frames.append(Frame(beats, variant=case.rng.randrange(4), sf=2, theta=theta,
                                 pairs=[case.good_pair(theta, case.header_pair_beat())],
                                 change=change, header="coupled_clipped", data="full"))
    return case


def case_cut(lanes=2):
    case = Case(case_name("cut", lanes), case_seed(6, lanes), lanes=lanes, flags=FLAG_ABANDON)
    case.setup = setup_writes()
    beats = case.past_header(2488)
    case.frames.append(normal_frame(case, beats))

    # Cut a header five segments in
    theta = case.random_theta()
    case.frames.append(Frame(case.header_beat(160), variant=2, theta=theta,
                             pairs=[case.good_pair(theta, case.header_beat(50))]))
    case.frames.append(normal_frame(case, beats))

    # Abandon a pass on a short frame
    case.frames.append(normal_frame(case, case.past_header(1488)))
    for _ in range(2):
        case.frames.append(normal_frame(case, beats))
    return case


def case_pass_pair(lanes=2):
    case = Case(case_name("pass_pair", lanes), case_seed(7, lanes), lanes=lanes, delta=400)
    case.setup = setup_writes()
    beats = case.past_header(2488)
    for _ in range(3):
        case.frames.append(normal_frame(case, beats))

    # Ignore a pair early in the pass, while valid slots are still to be read
    for _ in range(2):
        theta = case.random_theta()
        pairs = (case.good_pair(theta, case.header_pair_beat()),
                 (case.past_header(60), theta + 0x6000, case.delta + 1500))
        case.frames.append(Frame(beats, variant=case.rng.randrange(4), theta=theta, pairs=pairs))
    case.frames.append(normal_frame(case, beats))
    return case


CASES = [case_workload, case_spreading, case_carrier, case_guards, case_fullscale, case_cut, case_pass_pair]


def main():
    start = time.time()
    selected = sys.argv[1:]
    written = []
    for lanes in (2, 1):
        for builder in CASES:
            case = builder(lanes)
            if selected and case.name not in selected:
                continue
            write_case(case)
            written.append(case.name)

    # Refuse names that match no case
    unknown = sorted(set(selected) - set(written))
    if unknown:
        print("no such case: %s" % ", ".join(unknown))
        sys.exit(1)
    print("done in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
