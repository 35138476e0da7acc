"""Writes the bench and unit cases in tests/cases/ from the reference model in model/acq_model.py."""

import argparse
import copy
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "tests/gen_cases.py"
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model  # noqa: E402


# TRANSMITTER

def encode(bits, galileo):
    state = 0
    code = []
    for bit in bits:
        g1, g2 = model.code_bits(state, bit)
        code.append((g1, g2 ^ galileo))
        state = (bit << 5) | (state >> 1)
    return code


# Galileo pages: interleaver columns and data bits ahead of the six tail bits
GALILEO_PAGES = {"inav": (30, 114), "fnav": (61, 238)}


def parity(value):
    return bin(value).count("1") & 1


# The register holds the newest bit in bit 6, so the octal generators are its taps.
def convolve(bits):
    register = 0
    code = []
    for bit in bits:
        register = bit << 6 | register >> 1
        code.append((parity(register & 0o171), parity(register & 0o133)))
    return code


def block_interleave(symbols, columns):
    matrix = [symbols[8 * column:8 * column + 8] for column in range(columns)]
    return [matrix[column][row] for row in range(8) for column in range(columns)]


def wrap180(angle):
    return (angle + 90.0) % 180.0 - 90.0


@dataclass
class Carrier:
    phase: float = 0.0          # degrees at the next sum
    offset: object = None       # tracked minus true phase, 0 or 180, None when unknown
    seen: float = 0.0           # degrees after the last sum the block accepted
    fresh: bool = True          # the block's phase average is at its reset value
    lag: float = 0.0            # degrees the block's estimate trails a turning carrier


# Steady lag of the phase average (k = 4) behind a carrier that turns by
# `rate` degrees a sum, so by four times that a beat in the double angle.
def average_lag(rate):
    turn = math.radians(4.0 * rate)
    keep = 15.0 / 16.0
    return math.degrees(math.atan2(keep * math.sin(turn), 1.0 - keep * math.cos(turn))) / 2.0


@dataclass
class Plan:
    candidate: int
    number: int
    length: int
    bits: list
    galileo: int
    polarity: object
    doppler: float              # bins
    decode: bool
    beats: list
    start: float = 0.0          # carrier phase at step 0, degrees
    rate: float = 0.0           # degrees per sum
    complete: bool = True
    result: object = None
    interleave: int = 0         # CAND_MODE type the page is sent for
    angles: list = None         # carrier phase of each sum, when it wanders


def phase_after(plan, sums):
    if plan.angles is not None:
        return plan.angles[sums] % 360.0
    return (plan.start + plan.rate * sums) % 360.0


class Transmitter:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.carriers = {}
        self.numbers = {}

    def next_number(self, candidate):
        number = self.numbers.get(candidate, 0)
        self.numbers[candidate] = (number + 1) % 8
        return number

    def forget(self):
        for carrier in self.carriers.values():
            carrier.offset = None
            carrier.fresh = True

    # A fresh average settles on the half angle within 90 degrees of zero.
    # Later the average follows the carrier, and a jump moves it by the
    # jump folded into (-90, 90] degrees.
    def track(self, candidate, phase):
        carrier = self.carriers.setdefault(candidate, Carrier())
        if phase is None:
            phase = carrier.phase
        if carrier.fresh:
            cosine = math.cos(math.radians(phase))
            carrier.offset = 0 if cosine > 0.1 else 180 if cosine < -0.1 else None
            carrier.fresh = False
        elif phase != carrier.seen:
            jump = phase - (carrier.seen - carrier.lag)
            tracked = wrap180(jump)
            if carrier.offset is not None and abs(tracked) < 70:
                carrier.offset = round(carrier.offset + jump - tracked) % 360
            else:
                carrier.offset = None
        carrier.phase = phase
        return carrier

    def page(self, candidate, length, phase=None, doppler=0.0, amplitude=700, noise=60,
             galileo=0):
        carrier = self.track(candidate, phase)
        data = [self.random.getrandbits(1) for _ in range(length - 6)]
        bits = data + [0] * 6
        code = encode(bits, galileo)
        rate = 360.0 * doppler / 256.0
        number = self.next_number(candidate)

        beats = []
        for t, pair in enumerate(code):
            sums = []
            for g, code_bit in enumerate(pair):
                angle = math.radians(carrier.phase + rate * (2 * t + g))
                sign = -1 if code_bit else 1
                i = amplitude * sign * math.cos(angle) + self.random.gauss(0.0, noise)
                q = amplitude * sign * math.sin(angle) + self.random.gauss(0.0, noise)
                sums.append((model.saturate16(math.floor(i + 0.5)),
                             model.saturate16(math.floor(q + 0.5))))
            tag = model.make_tag(t, candidate, int(t == length - 1), number)
            beats.append((tag, model.make_sums(*sums)))
        start = carrier.phase
        carrier.phase = (carrier.phase + rate * 2 * length) % 360.0
        carrier.seen = carrier.phase
        carrier.lag = average_lag(rate)

        polarity = None if carrier.offset is None else carrier.offset // 180
        return Plan(candidate, number, length, bits, galileo, polarity, doppler, True, beats,
                    start=start, rate=rate)

    def cut(self, plan, keep):
        plan.beats = plan.beats[:keep]
        plan.complete = False
        carrier = self.carriers[plan.candidate]
        carrier.phase = phase_after(plan, 2 * keep)
        carrier.seen = carrier.phase

    # The beats from this step on are sent but discarded by the block.
    def discard_from(self, plan, step):
        plan.complete = False
        carrier = self.carriers[plan.candidate]
        carrier.seen = phase_after(plan, 2 * step)
        if step == 0:
            carrier.fresh = True

    # Galileo OS SIS ICD, section on interleaving: the code symbols, G2
    # inverted, are written into N columns of 8 and sent row by row. A page
    # sent without interleaving stands for one that the host de-interleaves.
    def galileo_page(self, candidate, kind, phase=None, doppler=0.0, wander=0.0, amplitude=700,
                     noise=60, interleave=True):
        carrier = self.track(candidate, phase)
        columns, data_bits = GALILEO_PAGES[kind]
        bits = [self.random.getrandbits(1) for _ in range(data_bits)] + [0] * 6
        code = [(g1, g2 ^ 1) for g1, g2 in convolve(bits)]
        symbols = [bit for pair in code for bit in pair]
        if interleave:
            symbols = block_interleave(symbols, columns)
        rate = 360.0 * doppler / 256.0
        number = self.next_number(candidate)
        steps = len(bits)

        angles = [carrier.phase]
        sums = []
        for t in range(2 * steps):
            angle = math.radians(angles[t])
            sign = -1 if symbols[t] else 1
            i = amplitude * sign * math.cos(angle) + self.random.gauss(0.0, noise)
            q = amplitude * sign * math.sin(angle) + self.random.gauss(0.0, noise)
            sums.append((model.saturate16(math.floor(i + 0.5)),
                         model.saturate16(math.floor(q + 0.5))))
            angles.append(angles[t] + rate + self.random.gauss(0.0, wander))
        beats = [(model.make_tag(b, candidate, int(b == steps - 1), number),
                  model.make_sums(sums[2 * b], sums[2 * b + 1])) for b in range(steps)]
        start = carrier.phase
        carrier.phase = angles[-1] % 360.0
        carrier.seen = carrier.phase
        carrier.lag = average_lag(rate)

        polarity = None if carrier.offset is None else carrier.offset // 180
        type_code = {30: 1, 61: 2}[columns] if interleave else 0
        return Plan(candidate, number, steps, bits, 1, polarity, doppler, True, beats,
                    start=start, rate=rate, interleave=type_code, angles=angles)

    # The block's phase average is noise after such a page, so the carrier's
    # offset is unknown.
    def noise_page(self, candidate, length, noise=700, galileo=0, interleave=0):
        number = self.next_number(candidate)
        beats = []
        for t in range(length):
            parts = [model.saturate16(math.floor(self.random.gauss(0.0, noise) + 0.5))
                     for _ in range(4)]
            tag = model.make_tag(t, candidate, int(t == length - 1), number)
            beats.append((tag, model.make_sums(parts[0:2], parts[2:4])))
        if candidate in self.carriers:
            self.carriers[candidate].offset = None
        return Plan(candidate, number, length, [], galileo, None, None, False, beats,
                    interleave=interleave)


def discarded(candidate, beats):
    return Plan(candidate, 0, 0, [], 0, None, None, False, beats, complete=False)


# SCHEDULING

def sequential(plans):
    return [(plan, beat) for plan in plans for beat in plan.beats]


def interleaved(plans):
    queues = [list(plan.beats) for plan in plans]
    order = []
    while any(queues):
        for plan, queue in zip(plans, queues):
            if queue:
                order.append((plan, queue.pop(0)))
    return order


def bursts(plans, generator, longest):
    queues = [list(plan.beats) for plan in plans]
    order = []
    while any(queues):
        choices = [index for index, queue in enumerate(queues) if queue]
        index = generator.choice(choices)
        for _ in range(generator.randint(1, longest)):
            if queues[index]:
                order.append((plans[index], queues[index].pop(0)))
    return order


# CHECKS ON A RUN

def execute(name, schedule, writes=(), block=None, timed=()):
    if block is None:
        block = model.AcqModel()
    for address, data in writes:
        block.write(address, data)
    owners = [plan for plan, _ in schedule]
    beats = [beat for _, beat in schedule]
    timed = with_barriers(name, beats, timed, block.cand_mode)
    TIMED[name] = timed
    outcome = model.RunResult([], [], 0, 0, 0)
    done = 0
    for _, barrier, address, data in timed + [(None, len(beats), None, None)]:
        part = model.run(beats[done:barrier], model=block)
        outcome.pages += part.pages
        done = barrier
        if address is not None:
            block.write(address, data)
    outcome.records = [beat for page in outcome.pages for beat in page.records]
    outcome.drop_count = block.drop_count
    outcome.page_count = block.page_count
    outcome.flight = block.flight()

    checks = CHECKS[name] = [0, 0, 0]
    truth = TRUTH[name] = []
    completed = set()
    for page in outcome.pages:
        plan = owners[page.first_beat]
        assert plan.complete, f"{name}: page of candidate {plan.candidate} was expected to drop"
        assert id(plan) not in completed
        completed.add(id(plan))
        plan.result = page
        assert page.length == plan.length and page.number == plan.number
        assert page.galileo == plan.galileo, f"{name}: CAND_MODE does not match the transmitter"
        assert page.interleave == plan.interleave, (
            f"{name}: candidate {plan.candidate} page {plan.number} decoded as type "
            f"{page.interleave}, sent as type {plan.interleave}")
        wanted = set()
        if plan.decode:
            checks[0] += 1
            assert page.bits == plan.bits, (
                f"{name}: candidate {plan.candidate} page {plan.number} decoded wrong bits "
                f"at steps {[t for t, (a, b) in enumerate(zip(page.bits, plan.bits)) if a != b][:8]}")
            if plan.polarity is not None:
                checks[1] += 1
                assert page.polarity == plan.polarity, (
                    f"{name}: candidate {plan.candidate} page {plan.number} polarity "
                    f"{page.polarity}, expected {plan.polarity}")
            if plan.doppler is not None:
                checks[2] += 1
                wanted = {round(plan.doppler) % 256}
                if plan.doppler != int(plan.doppler):
                    wanted = {math.floor(plan.doppler) % 256, math.ceil(plan.doppler) % 256}
                assert page.peak.bin in wanted, (
                    f"{name}: candidate {plan.candidate} page {plan.number} peak bin "
                    f"{page.peak.bin}, expected {sorted(wanted)}")
        truth.append((plan, sorted(wanted)))
    expected_complete = {id(plan) for plan, _ in schedule if plan.complete}
    assert completed == expected_complete, f"{name}: a page expected to complete did not"
    return block, outcome


# A write issued after `at` beats must land before the next step 0 of a
# candidate whose fields it changes, since the block samples CAND_MODE there.
# That beat is the write's barrier, where the bench holds the stream until
# cfg_ack and where the model applies it.
def with_barriers(name, beats, timed, cand_mode):
    result = []
    for at, address, data in timed:
        barrier = len(beats)
        if address == model.REG_CAND_MODE:
            changed = (cand_mode ^ data) & model.CAND_MODE_MASK
            moved = {c for c in range(8) if (changed >> c) & 1 or (changed >> (8 + 2 * c)) & 3}
            cand_mode = data & model.CAND_MODE_MASK
            for index in range(at, len(beats)):
                step, candidate, _, _ = model.split_tag(beats[index][0])
                if step == 0 and candidate in moved:
                    barrier = index
                    break
        assert not result or barrier >= result[-1][1], f"{name}: timed writes out of order"
        result.append((at, barrier, address, data))
    return result


def settle_polarity(transmitter, outcome):
    for page in outcome.pages:
        carrier = transmitter.carriers.get(page.candidate)
        if carrier is not None and carrier.offset is None:
            carrier.offset = 180 * page.polarity


# FILES

NOTE = f"// written by {GENERATOR} from model/acq_model.py"


# The unit bench of the ACS array reads its entries with $fscanf, so its
# files carry the note last.
def write_hex(path, entries, width, note_last=False):
    count_width = max(width, len(f"{len(entries):x}"))
    lines = [f"{len(entries):0{count_width}x}"] + [f"{entry:0{width}x}" for entry in entries]
    lines = lines + [NOTE] if note_last else [NOTE] + lines
    path.write_text("\n".join(lines) + "\n")


# Each completed page has a header word (bits and bin checked, type, number,
# candidate, length, bin range) and its transmitted bits, 64 a word.
def truth_entries(name):
    entries = []
    for plan, wanted in TRUTH[name]:
        low, high = (wanted[0], wanted[-1]) if wanted else (0, 0)
        entries.append(int(plan.decode) << 63 | int(bool(wanted)) << 62 | plan.interleave << 32
                       | plan.number << 29 | plan.candidate << 26 | plan.length << 16
                       | high << 8 | low)
        bits = plan.bits if plan.decode else [0] * plan.length
        for base in range(0, plan.length, 64):
            entries.append(sum(bit << i for i, bit in enumerate(bits[base:base + 64])))
    return entries


def write_case(name, schedule, outcome, writes, registers):
    beats = [(tag << 64) | data for _, (tag, data) in schedule]
    write_hex(CASES / f"{name}.beats.hex", beats, 20)
    expect = [(beat.first << 65) | (beat.last << 64) | beat.data for beat in outcome.records]
    write_hex(CASES / f"{name}.expect.hex", expect, 17)
    write_hex(CASES / f"{name}.cfg.hex", [(address << 32) | data for address, data in writes], 10)
    write_hex(CASES / f"{name}.regs.hex",
              [(address << 32) | value for address, value in registers], 10)
    write_hex(CASES / f"{name}.truth.hex", truth_entries(name), 16)
    if TIMED[name]:
        write_hex(CASES / f"{name}.writes.hex",
                  [at << 56 | barrier << 40 | address << 32 | data
                   for at, barrier, address, data in TIMED[name]], 18)
    SUMMARY.append((name, len(beats), len(outcome.pages), len(outcome.records)))


def register_values(block, extra=()):
    addresses = (model.REG_ID, model.REG_SOFT_CTRL, model.REG_CAND_CLEAR, model.REG_CAND_MODE,
                 model.REG_MBIST_CTRL, model.REG_MBIST_STATUS, model.REG_DROP_COUNT,
                 model.REG_PAGE_COUNT, model.REG_FLIGHT) + tuple(extra)
    return [(address, block.read(address)) for address in addresses]


SUMMARY = []
CHECKS = {}
TRUTH = {}
TIMED = {}


# SELF-CHECKS

def check_tables():
    for scale, count in ((2047, 256), (16384, 256)):
        for j in range(count):
            for value in (scale * math.cos(2 * math.pi * j / count),
                          scale * math.sin(2 * math.pi * j / count)):
                fraction = abs(value) - math.floor(abs(value))
                assert abs(fraction - 0.5) > 1e-6, "table value too close to a rounding tie"
    for i, angle in enumerate(model.CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))
    assert model.round_half_away(2.5) == 3 and model.round_half_away(-2.5) == -3
    assert model.ROTATION_COS[0] == 2047 and model.ROTATION_SIN[64] == 2047
    assert model.TWIDDLE_REAL[0] == 16384 and model.TWIDDLE_IMAG[64] == -16384


def check_noise_free_decode():
    generator = random.Random(11)
    for phase in (10.0, 100.0, 190.0, 280.0, 35.0, 125.0, 215.0, 305.0, 90.0, 270.0):
        transmitter = Transmitter(generator.getrandbits(32))
        plan = transmitter.page(0, generator.choice((16, 64, 200, 512)), phase=phase, noise=0.0)
        page = model.run(plan.beats).pages[0]
        assert page.bits == plan.bits, f"noise-free decode fails at {phase} degrees"
        assert plan.polarity is None or page.polarity == plan.polarity, (
            f"noise-free polarity wrong at {phase} degrees")
        assert page.peak.bin == 0


def check_cordic():
    generator = random.Random(13)
    for _ in range(2000):
        x = generator.randint(-(1 << 21), (1 << 21) - 1)
        y = generator.randint(-(1 << 21), (1 << 21) - 1)
        if abs(x) + abs(y) < 64:
            continue
        exact = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (model.cordic_double_angle(x, y) - exact + 32768) % 65536 - 32768
        assert abs(error) < 8, f"CORDIC angle of ({x}, {y}) off by {error}"


# The modulo-1024 compare must give the same decisions as unbounded metrics.
def check_metric_range(symbols):
    unbounded = list(model.START_METRICS)
    metrics = list(model.START_METRICS)
    for r1, r2 in symbols:
        metrics, decisions = model.acs_step(metrics, r1, r2)
        following = []
        for n in range(64):
            j = n & 31
            m0 = unbounded[2 * j] + model.branch_metric(r1, r2, *model.CODE_TABLE[2 * j][n >> 5])
            m1 = (unbounded[2 * j + 1]
                  + model.branch_metric(r1, r2, *model.CODE_TABLE[2 * j + 1][n >> 5]))
            assert int(m1 < m0) == (decisions >> n) & 1
            following.append(min(m0, m1))
        unbounded = following
        assert max(unbounded) - min(unbounded) < 512
        assert [m % 1024 for m in unbounded] == metrics


def check_extreme_symbols():
    generator = random.Random(14)
    for _ in range(4):
        check_metric_range([(generator.choice((0, 15)), generator.choice((0, 15)))
                            for _ in range(512)])


def check_galileo():
    for columns, _ in GALILEO_PAGES.values():
        order = list(range(8 * columns))
        sent = block_interleave(order, columns)
        assert model.deinterleave(sent, columns) == order
        assert all(sent[t] == model.trellis_index(t, columns) for t in order)
        assert all(sent.index(k + 1) - sent.index(k) == columns for k in range(0, len(order), 2))
    assert model.deinterleave([3, 1, 2], 0) == [3, 1, 2]

    generator = random.Random(16)
    bits = [generator.getrandbits(1) for _ in range(250)] + [0] * 6
    assert convolve(bits) == encode(bits, 0), "encoder differs from the model's code bits"

    # A Galileo page decodes under its own type only, and the checks see it.
    for kind in GALILEO_PAGES:
        plan = Transmitter(generator.getrandbits(32)).galileo_page(0, kind, phase=20.0,
                                                                   doppler=1, noise=0.0)
        right = model.run(plan.beats, cand_mode=1 | plan.interleave << 8).pages[0]
        assert right.bits == plan.bits and right.peak.bin == 1 and right.polarity == 0
        assert right.interleave == plan.interleave
        for cand_mode in (1 | 3 << 8, 0 | plan.interleave << 8):
            wrong = model.run(plan.beats, cand_mode=cand_mode).pages[0]
            assert wrong.bits != plan.bits, f"{kind} page decoded under CAND_MODE {cand_mode:x}"


def check_fft():
    generator = random.Random(12)
    for _ in range(4):
        points = [(generator.randint(-1000, 1000), generator.randint(-1000, 1000))
                  for _ in range(256)]
        bins = model.fft256(points)
        reference = numpy.fft.fft(numpy.array([complex(*p) for p in points])) / 256
        error = max(abs(complex(*b) - r) for b, r in zip(bins, reference))
        assert error < 3.0, f"FFT differs from numpy by {error}"
    for tone in (0, 1, 7, 64, 128, 200, 255):
        points = [model_tone(n, tone, 4000) for n in range(256)]
        peak = model.peak_search(model.fft256(points))
        assert peak.bin == tone and peak.offset == 0
    assert all(model.digit_reverse4(model.digit_reverse4(k)) == k for k in range(256))


def model_tone(n, frequency, amplitude, phase=0.0):
    angle = 2 * math.pi * frequency * n / 256 + phase
    return (math.floor(amplitude * math.cos(angle) + 0.5),
            math.floor(amplitude * math.sin(angle) + 0.5))


# TOP-LEVEL CASES

def case_workload():
    transmitter = Transmitter(100)
    plans = [transmitter.noise_page(candidate, 512)
             for _ in range(3) for candidate in (0, 2, 1, 3, 4, 6, 5, 7)]
    schedule = sequential(plans)
    block, outcome = execute("workload", schedule)
    assert len(outcome.pages) == 24
    write_case("workload", schedule, outcome, [], register_values(block))


def case_phases():
    transmitter = Transmitter(200)
    first = [(0, 512, 0, 0), (1, 244, 45, 1), (2, 512, 90, -1), (3, 244, 135, 2),
             (4, 512, 150, -2), (5, 244, 180, 0), (6, 512, 225, 3), (7, 244, 270, -3)]
    plans = [transmitter.page(c, length, phase=phase, doppler=bin_)
             for c, length, phase, bin_ in first]
    schedule = sequential(plans)
    block, outcome = execute("phases", schedule)
    settle_polarity(transmitter, outcome)

    # second round from the tracked state: a 45 degree step, 180 degree jumps and continued carriers
    second = [(0, 244, 315), (1, 512, None), (2, 244, 270), (3, 512, None),
              (4, 244, 330), (5, 512, 0), (6, 244, None), (7, 512, None)]
    more = [transmitter.page(c, length, phase=phase, doppler=first[c][3])
            for c, length, phase in second]
    schedule += sequential(more)
    block, outcome = execute("phases", schedule)
    write_case("phases", schedule, outcome, [], register_values(block))


def case_lengths():
    transmitter = Transmitter(300)
    bins = {0: 2, 1: -1, 2: 0, 3: 1, 4: -2, 5: 3}
    phases = {0: 20, 1: 160, 2: 300, 3: 200, 4: 60, 5: 340}
    lengths = (16, 120, 128, 244, 512)
    plans = []
    for round_ in range(3):
        for candidate in range(6):
            length = lengths[(candidate + round_) % len(lengths)]
            phase = phases[candidate] if round_ == 0 else None
            plans.append(transmitter.page(candidate, length, phase=phase,
                                          doppler=bins[candidate], amplitude=800, noise=40))
    schedule = sequential(plans)
    block, outcome = execute("lengths", schedule)
    write_case("lengths", schedule, outcome, [], register_values(block))


def case_drift():
    transmitter = Transmitter(400)
    writes = [(model.REG_CAND_MODE, 0x18)]
    drift = 0.72 * 256 / 360
    plans = [
        transmitter.page(0, 120, phase=4.0, doppler=drift, noise=40),
        transmitter.page(1, 244, phase=4.0, doppler=drift, noise=40),
        transmitter.page(1, 244, doppler=drift, noise=40),
        transmitter.page(2, 512, phase=180.0, noise=300),
        transmitter.page(3, 512, phase=30.0, doppler=1, galileo=1),
        transmitter.page(4, 244, phase=200.0, doppler=-2, galileo=1),
        transmitter.page(3, 244, doppler=2, galileo=1, noise=150),
    ]
    schedule = sequential(plans)
    block, outcome = execute("drift", schedule, writes)
    assert plans[3].result.polarity == 1 and plans[3].result.bits[2] == plans[3].bits[2]
    write_case("drift", schedule, outcome, writes, register_values(block))


def case_interleave():
    transmitter = Transmitter(500)
    generator = random.Random(501)
    phases = [10, 80, 130, 170, 215, 260, 300, 345]
    bins = [0, 1, -1, 2, -2, 3, -3, 1]
    round1 = [transmitter.page(c, 512, phase=phases[c], doppler=bins[c]) for c in range(8)]
    round2 = [transmitter.page(c, length, doppler=bins[c])
              for c, length in zip((0, 1, 2, 3), (244, 128, 300, 64))]
    round3 = [transmitter.page(c, length, doppler=bins[c])
              for c, length in zip((2, 4, 5, 6, 7, 0), (512, 200, 16, 330, 128, 420))]
    round4 = [transmitter.page(c, 244, doppler=bins[c]) for c in (1, 3, 5, 7, 4)]
    schedule = (interleaved(round1) + interleaved(round2) + bursts(round3, generator, 24)
                + interleaved(round4))
    block, outcome = execute("interleave", schedule)
    write_case("interleave", schedule, outcome, [], register_values(block))


def retag(beat, step=None, last=None, number=None):
    tag, data = beat
    old_step, candidate, old_last, old_number = model.split_tag(tag)
    return (model.make_tag(old_step if step is None else step, candidate,
                           old_last if last is None else last,
                           old_number if number is None else number), data)


def case_drops():
    transmitter = Transmitter(600)
    bins = [1, -1, 0, 2, -2, 0, 1, 3]

    # abandoned page, then a step 0 of the same candidate
    abandoned = transmitter.page(0, 128, phase=30, doppler=bins[0])
    transmitter.cut(abandoned, 100)
    restart = transmitter.page(0, 128, doppler=bins[0])
    schedule = sequential([abandoned, restart])

    # skipped step, interleaved with a good page, then a beat after a finished page
    skipped = transmitter.page(1, 128, phase=150, doppler=bins[1])
    skipped.beats = skipped.beats[:50] + skipped.beats[51:]
    transmitter.discard_from(skipped, 50)
    neighbour = transmitter.page(6, 128, phase=250, doppler=bins[6])
    schedule += interleaved([skipped, neighbour])
    stray = discarded(6, [retag(neighbour.beats[-1], step=128, last=0)])
    schedule += sequential([stray])

    # wrong page number
    renumbered = transmitter.page(2, 128, phase=70, doppler=bins[2])
    renumbered.beats[31] = retag(renumbered.beats[31], number=(renumbered.number + 1) % 8)
    transmitter.discard_from(renumbered, 31)
    schedule += sequential([renumbered])

    # 15 steps, then exactly 16
    short = transmitter.page(3, 16, phase=330, doppler=bins[3])
    transmitter.cut(short, 15)
    short.beats[14] = retag(short.beats[14], last=1)
    shortest = transmitter.page(3, 16, doppler=bins[3])
    schedule += sequential([short, shortest])

    # step 511 without last
    endless = transmitter.page(4, 512, phase=200, doppler=bins[4])
    endless.beats[511] = retag(endless.beats[511], last=0)
    endless.complete = False
    schedule += sequential([endless])

    # beats of a candidate with no open page, and a page of one step
    orphan = transmitter.page(5, 64, phase=100, doppler=bins[5])
    orphan.beats = orphan.beats[10:41]
    transmitter.discard_from(orphan, 0)
    single = transmitter.page(7, 16, phase=0, doppler=bins[7])
    transmitter.cut(single, 1)
    single.beats[0] = retag(single.beats[0], last=1)
    schedule += sequential([orphan, single])

    # good pages
    good = [transmitter.page(c, length, doppler=bins[c])
            for c, length in ((1, 244), (2, 128), (4, 512), (5, 120), (0, 128), (7, 244))]
    schedule += interleaved(good[:3]) + sequential(good[3:])

    block, outcome = execute("drops", schedule)
    assert outcome.drop_count == 6 and outcome.page_count == 9
    write_case("drops", schedule, outcome, [], register_values(block))


def case_reset_core():
    transmitter = Transmitter(700)
    before = [transmitter.page(0, 244, phase=40), transmitter.page(1, 128, phase=120, doppler=1),
              transmitter.page(2, 512, phase=220, doppler=-1), transmitter.page(3, 120, phase=300)]
    open_pages = [transmitter.page(4, 244, phase=10, doppler=2),
                  transmitter.page(1, 128, doppler=1)]
    remainder = [open_pages[0].beats[200:], open_pages[1].beats[64:]]
    open_pages[0].beats = open_pages[0].beats[:200]
    open_pages[1].beats = open_pages[1].beats[:64]
    for plan in open_pages:
        plan.complete = False
    schedule = sequential(before) + interleaved(open_pages)
    block, outcome = execute("reset_core_a", schedule)
    assert outcome.flight == 2
    write_case("reset_core_a", schedule, outcome, [], register_values(block))

    # the rest of the two pages arrives after the reset and is discarded without a count
    tails = [discarded(4, remainder[0]), discarded(1, remainder[1])]
    transmitter.forget()
    after = [transmitter.page(4, 244, phase=20, doppler=2), transmitter.page(1, 512, doppler=1),
             transmitter.page(5, 128, phase=330, doppler=-3), transmitter.page(0, 244, phase=40)]
    schedule = sequential(tails) + sequential(after)
    block, outcome = execute("reset_core_b", schedule)
    assert outcome.drop_count == 0 and outcome.page_count == 4
    write_case("reset_core_b", schedule, outcome, [], register_values(block))


def case_reset_reg():
    transmitter = Transmitter(800)
    writes = [(model.REG_CAND_MODE, 0x04)]
    plans = [transmitter.page(0, 512, phase=15, doppler=1),
             transmitter.page(1, 244, phase=165, doppler=-1),
             transmitter.page(2, 512, phase=95, doppler=2, galileo=1),
             transmitter.page(3, 128, phase=285),
             transmitter.page(0, 512, doppler=1),
             transmitter.page(1, 244, doppler=-1),
             transmitter.page(2, 244, doppler=2, galileo=1),
             transmitter.page(3, 512)]
    schedule = sequential(plans)
    block, outcome = execute("reset_reg", schedule, writes)
    write_case("reset_reg", schedule, outcome, writes, register_values(block))


def case_regs():
    transmitter = Transmitter(900)
    writes = [(model.REG_SOFT_CTRL, 0xFFFFF1FB), (model.REG_CAND_MODE, 0xFFFFFF02),
              (model.REG_DROP_COUNT, 0x1234), (0x20, 0xFFFFFFFF)]
    plans = [transmitter.page(0, 128, phase=60, doppler=-1, amplitude=350, noise=30),
             transmitter.page(1, 244, phase=190, doppler=2, amplitude=350, noise=30, galileo=1)]
    schedule = interleaved(plans)
    block, outcome = execute("regs", schedule, writes)
    assert block.soft_ctrl == 0x1103 and block.cand_mode == 0x00FFFF02
    write_case("regs", schedule, outcome, writes, register_values(block, extra=(0x20, 0xFF)))


def case_mbist():
    transmitter = Transmitter(1000)
    before = [transmitter.page(0, 512, phase=50, doppler=1), transmitter.page(1, 244, phase=140),
              transmitter.page(2, 128, phase=260, doppler=-2)]
    open_pages = [transmitter.page(3, 244, phase=80, doppler=1),
                  transmitter.page(5, 512, phase=350, doppler=-1)]
    remainder = open_pages[0].beats[100:151]
    open_pages[0].beats = open_pages[0].beats[:100]
    open_pages[1].beats = open_pages[1].beats[:300]
    for plan in open_pages:
        plan.complete = False
    schedule = sequential(before) + interleaved(open_pages)
    block, outcome = execute("mbist_a", schedule)
    assert outcome.flight == 2
    write_case("mbist_a", schedule, outcome, [], register_values(block))

    block.write(model.REG_MBIST_CTRL, 1)
    block.beat_index = 0
    transmitter.forget()
    tail = discarded(3, remainder)
    after = [transmitter.page(3, 244, phase=40, doppler=1), transmitter.page(5, 512, phase=350),
             transmitter.page(0, 128, phase=140, doppler=2), transmitter.page(6, 244, phase=0)]
    schedule = sequential([tail]) + sequential(after)
    block, outcome = execute("mbist_b", schedule, block=block)
    assert block.drop_count == 2 and block.page_count == 7
    write_case("mbist_b", schedule, outcome, [], register_values(block))


def cand_mode(types, galileo):
    value = 0
    for candidate in range(8):
        value |= galileo[candidate] << candidate | types[candidate] << (8 + 2 * candidate)
    return value


def galileo_kind(type_code):
    return {1: "inav", 2: "fnav"}[type_code]


def case_galileo():
    transmitter = Transmitter(1300)
    generator = random.Random(1301)

    # 0, 1 and 7 I/NAV, 2, 3 and 6 F/NAV, 4 F/NAV de-interleaved by the host, 5 GPS L5
    types = [1, 1, 2, 2, 0, 0, 2, 1]
    galileo = [1, 1, 1, 1, 1, 0, 1, 1]
    writes = [(model.REG_CAND_MODE, cand_mode(types, galileo))]
    phases = [0, 45, 90, 135, 180, 225, 270, 315]
    bins = [0, 1, -1, 2.5, -2, 3, -3, 0.5]

    def page(candidate, phase=None, wander=0.3):
        if candidate == 5:
            return transmitter.page(5, 512, phase=phase, doppler=bins[5])
        if candidate == 4:
            return transmitter.galileo_page(4, "fnav", phase=phase, doppler=bins[4],
                                            wander=wander, interleave=False)
        return transmitter.galileo_page(candidate, galileo_kind(types[candidate]), phase=phase,
                                        doppler=bins[candidate], wander=wander)

    # carriers around the circle, pages of all three types in bursts
    first = [page(c, phases[c]) for c in range(8)]
    schedule = bursts(first, generator, 24)
    block, outcome = execute("galileo", schedule, writes)
    settle_polarity(transmitter, outcome)
    assert sum(plan.result.polarity for plan in first) >= 3

    # continued carriers, two jumps
    second = [page(c) for c in (3, 0, 6, 1, 5)]
    second += [page(2, 250.0), page(7, 140.0), page(4)]
    schedule += bursts(second, generator, 40)

    timed = []
    mode = cand_mode(types, galileo)

    def retype(at, candidate, type_code, galileo_bit):
        nonlocal mode
        mode &= ~(1 << candidate | 3 << (8 + 2 * candidate))
        mode |= galileo_bit << candidate | type_code << (8 + 2 * candidate)
        timed.append((at, model.REG_CAND_MODE, mode))

    # F/NAV to I/NAV written in mid-page
    fnav = page(2)
    retype(len(schedule) + 60, 2, 1, 1)
    schedule += sequential([fnav])
    types[2] = 1
    schedule += sequential([page(2)])

    # GPS L5 to F/NAV written after the last beat, while the page decodes
    plain = transmitter.page(5, 128, doppler=bins[5])
    schedule += sequential([plain])
    retype(len(schedule), 5, 2, 1)
    types[5], bins[5] = 2, -1
    schedule += sequential([transmitter.galileo_page(5, "fnav", doppler=bins[5], wander=0.3)])

    # lengths that do not match the type: no last bit at step 119 of an
    # I/NAV page, a last bit at step 119 of an F/NAV page, and one at step 60
    long_page = transmitter.galileo_page(1, "fnav", doppler=bins[1])
    transmitter.discard_from(long_page, 120)
    short_page = transmitter.galileo_page(6, "inav", doppler=bins[6])
    short_page.complete = False
    early = transmitter.galileo_page(7, "inav", doppler=bins[7])
    transmitter.cut(early, 61)
    early.beats[60] = retag(early.beats[60], last=1)
    schedule += interleaved([long_page, short_page, early])
    schedule += interleaved([page(1), page(6), page(7)])

    # code 3 acts as none
    retype(len(schedule), 3, 3, 0)
    schedule += sequential([transmitter.page(3, 128, doppler=bins[3])])

    # Noise-only pages, so that every soft symbol shows in the decoded bits,
    # with each candidate under both types.
    def noise(candidates):
        return [transmitter.noise_page(c, 4 * model.INTERLEAVE_COLUMNS[types[c]], galileo=1,
                                       interleave=types[c]) for c in candidates]

    types = [2, 2, 2, 1, 1, 1, 1, 2]
    timed.append((len(schedule), model.REG_CAND_MODE, cand_mode(types, [1] * 8)))
    schedule += bursts(noise(range(8)), generator, 32)
    types[4] = 2
    timed.append((len(schedule), model.REG_CAND_MODE, cand_mode(types, [1] * 8)))
    schedule += sequential(noise([4]))

    # Code 3 on every candidate, then lengths of 64k + 5 steps after 512, where
    # bits kept from the longer page would show past the page's end.
    types = [3] * 8
    galileo = [0, 1, 0, 1, 1, 0, 1, 0]
    timed.append((len(schedule), model.REG_CAND_MODE, cand_mode(types, galileo)))
    schedule += interleaved([transmitter.noise_page(c, 16, galileo=galileo[c]) for c in range(8)])
    schedule += sequential([transmitter.noise_page(5, length) for length in (512, 69, 512, 325)])

    block, outcome = execute("galileo", schedule, writes, timed=timed)
    assert outcome.drop_count == 3
    assert {plan.result.interleave for plan, _ in schedule if plan.result} == {0, 1, 2}
    seen = {(plan.candidate, plan.result.interleave) for plan, _ in schedule if plan.result}
    assert all((c, t) in seen for c in range(8) for t in (1, 2)), "a candidate lacks a type"
    write_case("galileo", schedule, outcome, writes, register_values(block))


# Two rate cases, the second continuing from the first.
def case_galileo_rate():
    transmitter = Transmitter(1400)
    bins = [1, -2, 0.5, 3]
    phases = [30, 120, 200, 300]
    writes = [(model.REG_CAND_MODE, cand_mode([2, 2, 2, 2, 0, 0, 0, 0], [1, 1, 1, 1, 0, 0, 0, 0]))]
    plans = [transmitter.galileo_page(c, "fnav", phase=phases[c] if round_ == 0 else None,
                                      doppler=bins[c], wander=0.2)
             for round_ in range(6) for c in (0, 2, 1, 3)]
    schedule = sequential(plans)
    block, outcome = execute("fnav_rotation", schedule, writes)
    assert len(outcome.pages) == 24
    write_case("fnav_rotation", schedule, outcome, writes, register_values(block))

    # 512-step GPS L5 pages of candidates 1 and 3 load into symbol bank 0 while
    # the F/NAV pages of candidates 0 and 2 decode
    writes = [(model.REG_CAND_MODE, cand_mode([2, 0, 2, 0, 0, 0, 0, 0], [1, 0, 1, 0, 0, 0, 0, 0]))]
    plans = []
    for _ in range(6):
        for c in range(4):
            if c in (0, 2):
                plans.append(transmitter.galileo_page(c, "fnav", doppler=bins[c], wander=0.2))
            else:
                plans.append(transmitter.page(c, 512, doppler=bins[c]))
    schedule = sequential(plans)
    block.beat_index = 0
    block, outcome = execute("fnav_l5", schedule, writes, block=block)
    assert len(outcome.pages) == 24
    write_case("fnav_l5", schedule, outcome, writes, register_values(block))


# Interleaved pages for the stage cycles at the ports: an I/NAV and an F/NAV
# page alone, then two F/NAV and two I/NAV pages back to back on candidates
# of different symbol banks. The counters are cleared and the phases start
# again, so the case does not depend on the one run before it.
def case_stages():
    transmitter = Transmitter(1500)
    types = [1, 2, 2, 1, 0, 0, 2, 1]
    galileo = [1, 1, 1, 1, 0, 0, 1, 1]
    writes = [(model.REG_PAGE_COUNT, 0), (model.REG_DROP_COUNT, 0), (model.REG_CAND_CLEAR, 0xFF),
              (model.REG_CAND_MODE, cand_mode(types, galileo))]
    pages = [(0, 30, 1), (1, 100, -2), (2, 170, 2), (6, 250, -1), (3, 320, 3), (7, 45, 0.5)]
    plans = [transmitter.galileo_page(c, galileo_kind(types[c]), phase=phase, doppler=bin_,
                                      wander=0.2)
             for c, phase, bin_ in pages]
    schedule = sequential(plans)
    block, outcome = execute("stages", schedule, writes)
    assert len(outcome.pages) == 6
    write_case("stages", schedule, outcome, writes, register_values(block))


# Noise pages of one candidate for the CAND_MODE sweep. The bench moves a
# write of the new value across each page's step 0 and takes either type, so
# every page has its records under the old type and then under the new one.
# The last three pages follow a core reset each, which clears the phases.
def case_mode_sweep():
    transmitter = Transmitter(1600)
    candidate = 5
    old = 0
    new = cand_mode([1 if c == candidate else 0 for c in range(8)],
                    [1 if c == candidate else 0 for c in range(8)])
    block = model.AcqModel()
    records = []
    truth = []
    beats = []

    def both_types(plan, state):
        nonlocal records
        for mode, type_code in ((old, 0), (new, 1)):
            trial = copy.deepcopy(state)
            trial.write(model.REG_CAND_MODE, mode)
            page = model.run(plan.beats, model=trial).pages[0]
            assert page.interleave == type_code
            records += page.records
            truth.append((Plan(candidate, plan.number, 120, [], mode >> candidate & 1, None, None,
                               False, [], interleave=type_code), []))

    for _ in range(16):
        plan = transmitter.noise_page(candidate, 120)
        beats += plan.beats
        both_types(plan, block)
        model.run(plan.beats, model=block)
    block.write(model.REG_CAND_MODE, new)
    registers = register_values(block)
    for _ in range(3):
        plan = transmitter.noise_page(candidate, 120)
        beats += plan.beats
        both_types(plan, model.AcqModel())

    TRUTH["mode_sweep"] = truth
    write_hex(CASES / "mode_sweep.beats.hex", [tag << 64 | data for tag, data in beats], 20)
    write_hex(CASES / "mode_sweep.expect.hex",
              [beat.first << 65 | beat.last << 64 | beat.data for beat in records], 17)
    write_hex(CASES / "mode_sweep.cfg.hex", [model.REG_CAND_MODE << 32 | old], 10)
    write_hex(CASES / "mode_sweep.writes.hex", [model.REG_CAND_MODE << 32 | new], 18)
    write_hex(CASES / "mode_sweep.regs.hex",
              [address << 32 | value for address, value in registers], 10)
    write_hex(CASES / "mode_sweep.truth.hex", truth_entries("mode_sweep"), 16)
    SUMMARY.append(("mode_sweep", len(beats), len(beats) // 120, len(records)))
    CHECKS["mode_sweep"] = [0, 0, 0]


# UNIT VECTORS

def unit_acs():
    transmitter = Transmitter(1100)
    plan = transmitter.page(0, 512, phase=25, doppler=1, noise=350)
    page = model.run(plan.beats).pages[0]
    assert page.bits == plan.bits
    check_metric_range(page.trellis)
    metrics, decisions = model.forward(page.trellis)
    assert decisions == page.decisions and metrics == page.metrics
    write_hex(CASES / "acs.in.hex", [r1 | r2 << 4 for r1, r2 in page.trellis], 2, note_last=True)
    write_hex(CASES / "acs.dec.hex", decisions, 16, note_last=True)
    packed = 0
    for state, metric in enumerate(metrics):
        packed |= metric << (10 * state)
    write_hex(CASES / "acs.pm.hex", [packed], 160, note_last=True)


def unit_fft():
    generator = random.Random(1200)
    transforms = [
        [model_tone(n, 5, 9000, 0.3) for n in range(256)],
        [model_tone(n, -20.4, 7000, 1.1) for n in range(256)],
        [(generator.choice((32767, -32768)), generator.choice((32767, -32768)))
         for _ in range(256)],
        [(model.saturate16(math.floor(generator.gauss(0, 3000) + 0.5)),
          model.saturate16(math.floor(generator.gauss(0, 3000) + 0.5))) for _ in range(256)],
        [(20000, -12000) if n == 3 else (0, 0) for n in range(256)],
        [(0, 0)] * 256,
        [model_tone(n, -3, 2000) if n < 100 else (0, 0) for n in range(256)],
    ]
    inputs, outputs, peaks = [], [], []
    saturated = []
    for points in transforms:
        bins, saturations = model.fft256(points, count_saturation=True)
        saturated.append(saturations)
        peak = model.peak_search(bins)
        inputs += [(q & 0xFFFF) << 16 | (i & 0xFFFF) for i, q in points]
        outputs += [(q & 0xFFFF) << 16 | (i & 0xFFFF) for i, q in bins]
        peaks.append(peak.bin << 80 | (peak.offset & 0xFF) << 72 | peak.power << 40 | peak.total)
    assert model.peak_search(model.fft256(transforms[0])).bin == 5
    assert model.peak_search(model.fft256(transforms[1])).bin in (235, 236)
    assert saturated[2] > 0 and saturated[0] == 0
    assert model.peak_search(model.fft256(transforms[5])).total == 0
    write_hex(CASES / "fft.in.hex", inputs, 8)
    write_hex(CASES / "fft.out.hex", outputs, 8)
    write_hex(CASES / "fft.peak.hex", peaks, 22)


# Stale files are only those that carry this generator's note.
def own_files(folder):
    found = []
    for path in folder.glob("*.hex"):
        lines = path.read_text().strip().split("\n")
        if NOTE in (lines[0], lines[-1]):
            found.append(path)
    return found


def main():
    global CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES, help="case folder")
    CASES = parser.parse_args().out

    check_tables()
    check_cordic()
    check_noise_free_decode()
    check_extreme_symbols()
    check_galileo()
    check_fft()

    CASES.mkdir(parents=True, exist_ok=True)
    for stale in own_files(CASES):
        stale.unlink()
    case_workload()
    case_phases()
    case_lengths()
    case_drift()
    case_interleave()
    case_drops()
    case_reset_core()
    case_reset_reg()
    case_regs()
    case_mbist()
    case_galileo()
    case_galileo_rate()
    case_stages()
    case_mode_sweep()
    unit_acs()
    unit_fft()

    for name, beats, pages, records in SUMMARY:
        bits, polarity, peak = CHECKS[name]
        print(f"{name:14s} beats {beats:6d}  pages {pages:3d}  record beats {records:4d}  "
              f"checked bits {bits:3d} polarity {polarity:3d} peak {peak:3d}")


if __name__ == "__main__":
    main()
