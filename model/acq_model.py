import math
from dataclasses import dataclass, field


# TABLES

def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
ROTATION_COS = [round_half_away(2047 * math.cos(2 * math.pi * j / 256)) for j in range(256)]
ROTATION_SIN = [round_half_away(2047 * math.sin(2 * math.pi * j / 256)) for j in range(256)]
TWIDDLE_REAL = [round_half_away(16384 * math.cos(2 * math.pi * t / 256)) for t in range(256)]
TWIDDLE_IMAG = [-round_half_away(16384 * math.sin(2 * math.pi * t / 256)) for t in range(256)]

REG_ID = 0x00
REG_SOFT_CTRL = 0x01
REG_CAND_CLEAR = 0x02
REG_CAND_MODE = 0x03
REG_MBIST_CTRL = 0x04
REG_MBIST_STATUS = 0x05
REG_DROP_COUNT = 0x06
REG_PAGE_COUNT = 0x07
REG_FLIGHT = 0x08

BLOCK_ID = 0x41435101
SOFT_CTRL_RESET = 0x00001204
SOFT_CTRL_MASK = 0x00001F07

CAND_MODE_MASK = 0x00FFFFFF

KIND_DECODE = 1
KIND_DOPPLER = 2

# interleaving type code to interleaver columns; code 3 acts as none
INTERLEAVE_COLUMNS = {1: 30, 2: 61}


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def split_tag(tag):
    step = tag & 0x1FF
    candidate = (tag >> 9) & 7
    last = (tag >> 12) & 1
    page = (tag >> 13) & 7
    return step, candidate, last, page


def make_tag(step, candidate, last, page):
    return (step & 0x1FF) | (candidate & 7) << 9 | (last & 1) << 12 | (page & 7) << 13


def split_sums(data):
    return ((signed(data, 16), signed(data >> 16, 16)),
            (signed(data >> 32, 16), signed(data >> 48, 16)))


def make_sums(g1, g2):
    parts = (g1[0], g1[1], g2[0], g2[1])
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0xFFFF) << (16 * index)
    return word


# SOFT SYMBOLS

def squares(g1, g2):
    (i1, q1), (i2, q2) = g1, g2
    x = (i1 * i1 - q1 * q1 + i2 * i2 - q2 * q2) >> 10
    y = (2 * i1 * q1 + 2 * i2 * q2) >> 10
    return x, y


def cordic_double_angle(average_x, average_y):
    x = average_x
    y = average_y
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 0x8000
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 27) <= x < (1 << 27) and -(1 << 27) <= y < (1 << 27)
    return z % 65536


def half_angle(double_angle, last_angle):
    half = double_angle >> 1
    difference = (half - last_angle) % 65536
    if (difference >> 15) & 1 == (difference >> 14) & 1:
        return half
    return (half + 32768) % 65536


def rotation_index(angle):
    return ((angle + 128) >> 8) % 256


def rotate(sum_iq, angle):
    index = rotation_index(angle)
    return sum_iq[0] * ROTATION_COS[index] + sum_iq[1] * ROTATION_SIN[index]


def quantize(value, soft_shift):
    q = value >> soft_shift
    return min(15, max(0, 7 - q))


@dataclass
class CandidatePhase:
    average_x: int = 0
    average_y: int = 0
    angle: int = 0

    def clear(self):
        self.average_x = 0
        self.average_y = 0
        self.angle = 0


def soft_symbols(phase, g1, g2, average_shift, soft_shift):
    x, y = squares(g1, g2)
    phase.average_x += (x - phase.average_x) >> average_shift
    phase.average_y += (y - phase.average_y) >> average_shift
    assert -(1 << 23) <= phase.average_x < (1 << 23)
    assert -(1 << 23) <= phase.average_y < (1 << 23)

    double_angle = cordic_double_angle(phase.average_x, phase.average_y)
    phase.angle = half_angle(double_angle, phase.angle)

    r1 = quantize(rotate(g1, phase.angle), soft_shift)
    r2 = quantize(rotate(g2, phase.angle), soft_shift)
    return r1, r2


def pack_symbols(symbols):
    words = []
    for base in range(0, len(symbols), 8):
        word = 0
        for lane, (r1, r2) in enumerate(symbols[base:base + 8]):
            word |= (r1 | r2 << 4) << (8 * lane)
        words.append(word)
    return words


# GALILEO BLOCK INTERLEAVING

def trellis_index(t, columns):
    return 8 * (t % columns) + t // columns


def transmitted_index(k, columns):
    return columns * (k % 8) + k // 8


def deinterleave(symbols, columns):
    if columns == 0:
        return list(symbols)
    assert len(symbols) == 8 * columns, "an interleaved page holds 8 x columns symbols"
    return [symbols[transmitted_index(k, columns)] for k in range(len(symbols))]


# Step s takes trellis symbols 2s and 2s+1, and the Galileo bit inverts the second.
def select_symbols(stored, columns, galileo):
    flat = [r for pair in stored for r in pair]
    trellis = deinterleave(flat, columns)
    return [(trellis[2 * s], 15 - trellis[2 * s + 1] if galileo else trellis[2 * s + 1])
            for s in range(len(stored))]


# DECODER

START_METRICS = tuple(0 if state in (0, 63) else 192 for state in range(64))


def code_bits(state, bit):
    s = [(state >> n) & 1 for n in range(6)]
    g1 = bit ^ s[5] ^ s[4] ^ s[3] ^ s[0]
    g2 = bit ^ s[4] ^ s[3] ^ s[1] ^ s[0]
    return g1, g2


CODE_TABLE = tuple(tuple(code_bits(state, bit) for bit in (0, 1)) for state in range(64))


def branch_metric(r1, r2, b1, b2):
    return (15 - r1 if b1 else r1) + (15 - r2 if b2 else r2)


def better(a, b):
    return ((a - b) % 1024) >> 9 & 1 == 1


def acs_step(metrics, r1, r2):
    new_metrics = [0] * 64
    decisions = 0
    for n in range(64):
        bit = n >> 5
        j = n & 31
        m0 = (metrics[2 * j] + branch_metric(r1, r2, *CODE_TABLE[2 * j][bit])) % 1024
        m1 = (metrics[2 * j + 1] + branch_metric(r1, r2, *CODE_TABLE[2 * j + 1][bit])) % 1024
        if better(m1, m0):
            new_metrics[n] = m1
            decisions |= 1 << n
        else:
            new_metrics[n] = m0
    return new_metrics, decisions


def forward(symbols):
    metrics = list(START_METRICS)
    decisions = []
    for r1, r2 in symbols:
        metrics, word = acs_step(metrics, r1, r2)
        decisions.append(word)
    return metrics, decisions


def traceback(metrics, decisions):
    polarity = 1 if better(metrics[63], metrics[0]) else 0
    state = 63 if polarity else 0
    path = [None] * len(decisions)
    for t in range(len(decisions) - 1, -1, -1):
        decision = (decisions[t] >> state) & 1
        path[t] = (state, decision)
        state = ((state << 1) | decision) % 64
    bits = [((s >> 5) & 1) ^ polarity for s, _ in path]
    return bits, polarity, path


def reencode(path, polarity, galileo):
    signs = []
    for state, decision in path:
        s = [(state >> n) & 1 for n in range(6)]
        c1 = s[5] ^ s[4] ^ s[3] ^ s[2] ^ decision
        c2 = s[5] ^ s[3] ^ s[2] ^ s[0] ^ decision
        signs.append((c1 ^ polarity, c2 ^ polarity ^ galileo))
    return signs


# WIPE

def negate(sum_iq):
    return saturate16(-sum_iq[0]), saturate16(-sum_iq[1])


def wipe(sums, signs, columns=0):
    length = len(sums)
    window = min(length, 128)
    first = length - window
    points = [(0, 0)] * 256
    for n in range(2 * window):
        t = 2 * first + n
        k = trellis_index(t, columns) if columns else t
        value = sums[t // 2][t % 2]
        points[n] = negate(value) if signs[k // 2][k % 2] else value
    return points, window


# FFT

def digit_reverse4(k):
    result = 0
    for _ in range(4):
        result = (result << 2) | (k & 3)
        k >>= 2
    return result


def twiddle(z, t):
    zr, zi = z
    wr, wi = TWIDDLE_REAL[t], TWIDDLE_IMAG[t]
    real = (zr * wr - zi * wi + 8192) >> 14
    imag = (zr * wi + zi * wr + 8192) >> 14
    saturated = int(real != saturate16(real)) + int(imag != saturate16(imag))
    return (saturate16(real), saturate16(imag)), saturated


def fft256(points, count_saturation=False):
    data = [tuple(point) for point in points]
    assert len(data) == 256
    saturations = 0
    for p in range(4):
        span = 64 >> (2 * p)
        for base in range(0, 256, 4 * span):
            for j in range(span):
                index = [base + j + m * span for m in range(4)]
                (a0r, a0i), (a1r, a1i), (a2r, a2i), (a3r, a3i) = (data[i] for i in index)
                y = ((a0r + a1r + a2r + a3r, a0i + a1i + a2i + a3i),
                     (a0r + a1i - a2r - a3i, a0i - a1r - a2i + a3r),
                     (a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i),
                     (a0r - a1i - a2r + a3i, a0i + a1r - a2i - a3r))
                for m in range(4):
                    z = (y[m][0] >> 2, y[m][1] >> 2)
                    t = (m * j * 4 ** p) % 256
                    if t:
                        z, saturated = twiddle(z, t)
                        saturations += saturated
                    data[index[m]] = z
    bins = [data[digit_reverse4(k)] for k in range(256)]
    if count_saturation:
        return bins, saturations
    return bins


# PEAK SEARCH

@dataclass
class Peak:
    bin: int
    offset: int
    power: int
    total: int


def peak_search(bins):
    power = [re * re + im * im for re, im in bins]
    total = sum(power)
    peak = 0
    for k in range(1, 256):
        if power[k] > power[peak]:
            peak = k
    below = power[(peak - 1) % 256]
    above = power[(peak + 1) % 256]
    denominator = below + power[peak] + above
    numerator = above - below
    offset = 0
    if denominator:
        offset = (128 * abs(numerator)) // denominator
        if numerator < 0:
            offset = -offset
    return Peak(peak, offset, power[peak], total)


# RECORDS

@dataclass
class RecordBeat:
    first: int
    last: int
    data: int


def header(kind, candidate, page, length, window, polarity, interleave=0):
    return (kind | candidate << 4 | page << 7 | length << 10 | window << 20 | polarity << 28
            | interleave << 29)


def decode_record(candidate, page, length, window, polarity, bits, interleave=0):
    beats = [RecordBeat(1, 0, header(KIND_DECODE, candidate, page, length, window, polarity,
                                     interleave))]
    count = (length + 63) // 64
    for j in range(count):
        word = 0
        for i, bit in enumerate(bits[64 * j:64 * j + 64]):
            word |= bit << i
        beats.append(RecordBeat(0, int(j == count - 1), word))
    return beats


def doppler_record(candidate, page, length, window, polarity, peak, interleave=0):
    first = peak.bin | (peak.offset & 0xFF) << 8 | peak.power << 32
    second = peak.total
    return [RecordBeat(1, 0, header(KIND_DOPPLER, candidate, page, length, window, polarity,
                                    interleave)),
            RecordBeat(0, 0, first),
            RecordBeat(0, 1, second)]


# PAGE

@dataclass
class OpenPage:
    candidate: int
    number: int
    galileo: int
    first_beat: int
    interleave: int = 0
    symbols: list = field(default_factory=list)
    sums: list = field(default_factory=list)

    @property
    def columns(self):
        return INTERLEAVE_COLUMNS.get(self.interleave, 0)


@dataclass
class PageResult:
    candidate: int
    number: int
    galileo: int
    first_beat: int
    last_beat: int
    length: int
    window: int
    symbols: list               # as stored, in transmitted order
    decisions: list
    metrics: list
    polarity: int
    bits: list
    signs: list
    bins: list
    peak: Peak
    records: list
    interleave: int = 0
    trellis: list = None        # decoder input by step, after symbol select


def finish_page(page, last_beat):
    length = len(page.symbols)
    interleave = page.interleave if page.columns else 0
    trellis = select_symbols(page.symbols, page.columns, page.galileo)
    metrics, decisions = forward(trellis)
    bits, polarity, path = traceback(metrics, decisions)
    signs = reencode(path, polarity, page.galileo)
    points, window = wipe(page.sums, signs, page.columns)
    bins = fft256(points)
    peak = peak_search(bins)
    fields = (page.candidate, page.number, length, window, polarity)
    records = (decode_record(*fields, bits, interleave)
               + doppler_record(*fields, peak, interleave))
    return PageResult(page.candidate, page.number, page.galileo, page.first_beat, last_beat,
                      length, window, page.symbols, decisions, metrics, polarity, bits, signs,
                      bins, peak, records, interleave, trellis)


# BLOCK

class AcqModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.soft_ctrl = SOFT_CTRL_RESET
        self.cand_mode = 0
        self.mbist_status = 0
        self.drop_count = 0
        self.page_count = 0
        self.phases = [CandidatePhase() for _ in range(8)]
        self.open_pages = [None] * 8
        self.beat_index = 0

    # registers

    def write(self, address, data):
        if address == REG_SOFT_CTRL:
            self.soft_ctrl = data & SOFT_CTRL_MASK
        elif address == REG_CAND_CLEAR:
            for candidate in range(8):
                if (data >> candidate) & 1:
                    self.phases[candidate].clear()
        elif address == REG_CAND_MODE:
            self.cand_mode = data & CAND_MODE_MASK
        elif address == REG_MBIST_CTRL:
            if data & 1:
                self.self_test()
        elif address == REG_DROP_COUNT:
            self.drop_count = 0
        elif address == REG_PAGE_COUNT:
            self.page_count = 0

    def read(self, address):
        values = {
            REG_ID: BLOCK_ID,
            REG_SOFT_CTRL: self.soft_ctrl,
            REG_CAND_MODE: self.cand_mode,
            REG_MBIST_STATUS: self.mbist_status,
            REG_DROP_COUNT: self.drop_count,
            REG_PAGE_COUNT: self.page_count,
            REG_FLIGHT: self.flight(),
        }
        return values.get(address, 0)

    def flight(self):
        return sum(page is not None for page in self.open_pages)

    # The model finishes a page at its last beat, so only pages still
    # waiting for their last beat are dropped here.
    def self_test(self):
        for candidate in range(8):
            if self.open_pages[candidate] is not None:
                self.drop(candidate)
            self.phases[candidate].clear()
        self.mbist_status = 0x3

    def drop(self, candidate):
        self.open_pages[candidate] = None
        self.drop_count = min(0xFFFF, self.drop_count + 1)

    # sum stream

    def beat(self, tag, data):
        index = self.beat_index
        self.beat_index += 1
        step, candidate, last, number = split_tag(tag)
        page = self.open_pages[candidate]

        if step == 0:
            if page is not None:
                self.drop(candidate)
            page = OpenPage(candidate, number, (self.cand_mode >> candidate) & 1, index,
                            (self.cand_mode >> (8 + 2 * candidate)) & 3)
            self.open_pages[candidate] = page
        elif page is None:
            return None
        elif step != len(page.symbols) or number != page.number:
            self.drop(candidate)
            return None

        g1, g2 = split_sums(data)
        page.symbols.append(soft_symbols(self.phases[candidate], g1, g2,
                                         self.soft_ctrl & 7, (self.soft_ctrl >> 8) & 0x1F))
        page.sums.append((g1, g2))

        # length drops, one count however many rules a beat breaks
        type_last = 4 * page.columns - 1 if page.columns else None
        if last:
            if step < 15 or (type_last is not None and step != type_last):
                self.drop(candidate)
                return None
            self.open_pages[candidate] = None
            self.page_count = min(0xFFFF, self.page_count + 1)
            return finish_page(page, index)
        if step == 511 or step == type_last:
            self.drop(candidate)
        return None


@dataclass
class RunResult:
    pages: list
    records: list
    drop_count: int
    page_count: int
    flight: int


def run(beats, soft_ctrl=SOFT_CTRL_RESET, cand_mode=0, model=None):
    if model is None:
        model = AcqModel()
        model.write(REG_SOFT_CTRL, soft_ctrl)
        model.write(REG_CAND_MODE, cand_mode)
    pages = []
    for tag, data in beats:
        result = model.beat(tag, data)
        if result is not None:
            pages.append(result)
    records = [beat for page in pages for beat in page.records]
    return RunResult(pages, records, model.drop_count, model.page_count, model.flight())
