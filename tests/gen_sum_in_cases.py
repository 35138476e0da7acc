"""Writes tests/cases/sum_in_*.stim and .exp, the cases of the input-group unit bench, from the reference model."""
import random, sys, math
sys.path.insert(0, 'model')
import acq_model as am


class Ref:
    """Adapter from the bench's stimulus to the reference model."""
    def __init__(self):
        self.model = am.AcqModel()
        self.k, self.s, self.mode = 4, 18, 0
        self.opens = 0
        self.drops = 0
        self.pages = [None] * 8
    def apply(self):
        self.model.write(am.REG_SOFT_CTRL, self.k | self.s << 8)
        self.model.write(am.REG_CAND_MODE, self.mode)
    def clear(self, mask):
        self.model.write(am.REG_CAND_CLEAR, mask)
    def reset(self):
        self.drops += self.model.drop_count
        self.model.reset()
        self.apply()
    def beat(self, t, d):
        self.apply()
        if t & 0x1FF == 0:
            self.opens += 1
        before = self.model.drop_count
        c = (t >> 9) & 7
        result = self.model.beat(t, d)
        if self.model.open_pages[c] is not None:
            self.pages[c] = self.model.open_pages[c]
        self.drops += self.model.drop_count - before
        self.model.drop_count = 0
        if result is None:
            return None
        words = am.pack_symbols(result.symbols)
        length = result.length
        start = length - min(length, 128)
        ring = [(t_, am.make_sums(*self.pages[c].sums[t_])) for t_ in range(start, length)]
        return (result.candidate, result.number, length, result.galileo, words, ring)

def tag(c, step, last, num):
    return (step & 0x1FF) | (c << 9) | (last << 12) | (num << 13)

def data_word(rng, phase, amp, noise, bit1, bit2, extreme=False):
    vals = []
    for b in (bit1, bit2):
        s = -1 if b else 1
        i = int(amp * s * math.cos(phase) + rng.gauss(0, noise))
        q = int(amp * s * math.sin(phase) + rng.gauss(0, noise))
        vals += [max(-32768, min(32767, i)), max(-32768, min(32767, q))]
    if extreme:
        vals = [rng.choice([-32768, 32767, -32767, 0, rng.randint(-32768, 32767)]) for _ in range(4)]
    w = 0
    for n, v in enumerate(vals):
        w |= (v & 0xFFFF) << (16 * n)
    return w

class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.ref = Ref()
        self.stim = []
        self.exp = []
        self.phase = [self.rng.uniform(0, 2 * math.pi) for _ in range(8)]
    def beat(self, c, step, last, num, gap=None, extreme=False, amp=None):
        rng = self.rng
        if gap is None:
            gap = 0 if rng.random() < 0.8 else rng.randint(1, 3)
        self.phase[c] += rng.gauss(0, 0.01)
        a = amp if amp is not None else rng.choice([300, 2000, 9000])
        d = data_word(rng, self.phase[c], a, a / 3, rng.randint(0, 1), rng.randint(0, 1), extreme)
        t = tag(c, step, last, num)
        self.stim.append(f"B {gap} {t:04x} {d:016x}")
        page = self.ref.beat(t, d)
        if page:
            c_, num_, length, gal, words, ring = page
            self.exp.append(f"P {c_} {num_} {length} {gal} {len(words)} {len(ring)}")
            self.exp += [f"S {i} {w:016x}" for i, w in enumerate(words)]
            self.exp += [f"W {t_} {v:016x}" for t_, v in ring]
    def page(self, c, num, length, **kw):
        for s in range(length):
            self.beat(c, s, int(s == length - 1), num, **kw)
    def clear(self, mask):
        self.stim.append(f"C {mask:02x}"); self.ref.clear(mask)
    def shifts(self, k, s):
        self.stim.append(f"K {k} {s}"); self.ref.k = k; self.ref.s = s
    def mode(self, m):
        self.stim.append(f"M {m:02x}"); self.ref.mode = m
    def hold(self, n):
        self.stim.append(f"H {n}")
    def reset(self):
        self.stim.append("R")
        self.ref.reset()
        # shifts and mode registers belong to the bench, not the unit
    def write(self, name):
        open(f"tests/cases/sum_in_{name}.stim", "w").write("\n".join(self.stim) + "\n")
        open(f"tests/cases/sum_in_{name}.exp", "w").write("\n".join(self.exp + [f"E {self.ref.opens} {self.ref.drops}"]) + "\n")

def whole(seed):
    k = Case(seed)
    num = [0] * 8
    for c in [0, 2, 1, 3, 4, 6, 5, 7] * 2:
        k.page(c, num[c], k.rng.choice([16, 120, 128, 244, 512, 77]))
        num[c] = (num[c] + 1) % 8
    for c in [0, 1, 0, 1, 0]:
        k.page(c, num[c], k.rng.choice([16, 40, 129]), gap=0)
        num[c] = (num[c] + 1) % 8
    k.write("whole")

def interleave(seed):
    k = Case(seed)
    rng = k.rng
    num = [0] * 8
    for round_ in range(3):
        lengths = [rng.choice([16, 120, 200, 512, 33]) for _ in range(8)]
        pos = [0] * 8
        while any(pos[c] < lengths[c] for c in range(8)):
            c = rng.choice([c for c in range(8) if pos[c] < lengths[c]])
            k.beat(c, pos[c], int(pos[c] == lengths[c] - 1), num[c], extreme=rng.random() < 0.05)
            pos[c] += 1
        for c in range(8):
            num[c] = (num[c] + 1) % 8
    k.write("interleave")

def errors(seed):
    k = Case(seed)
    rng = k.rng
    k.mode(0x5A)
    k.page(0, 1, 20)
    # step 0 on an open page
    for s in range(10): k.beat(1, s, 0, 2)
    k.page(1, 3, 18)
    # skipped step
    for s in range(12): k.beat(2, s, 0, 0)
    k.beat(2, 13, 0, 0)
    k.beat(2, 14, 0, 0)
    k.page(2, 1, 16)
    # wrong page number
    for s in range(5): k.beat(3, s, 0, 4)
    k.beat(3, 5, 0, 5)
    k.page(3, 5, 30)
    # short page and step 0 with last
    for s in range(14): k.beat(4, s, int(s == 13), 0)
    for s in range(5): k.beat(5, s, 0, 0)
    k.beat(5, 0, 1, 0)
    k.beat(5, 0, 1, 0)
    k.page(5, 2, 17)
    # too long
    for s in range(512): k.beat(6, s, 0, 7)
    k.page(6, 0, 512)
    # no open page
    k.beat(7, 3, 0, 0); k.beat(7, 4, 1, 0)
    k.page(7, 0, 16)
    # interleaved drops with other candidates live
    for s in range(40):
        k.beat(0, s, int(s == 39), 2)
        if s == 10: k.beat(1, 0, 0, 1)
        if s == 11: k.beat(1, 1, 0, 1)
        if s == 12: k.beat(1, 0, 0, 1)
        if s == 20: k.beat(1, 5, 0, 1)
    k.hold(50)
    k.page(1, 4, 64)
    k.clear(0x03)
    k.page(0, 3, 48)
    k.shifts(0, 12)
    k.page(1, 5, 100)
    k.shifts(7, 20)
    k.page(2, 2, 100, extreme=True)
    k.shifts(3, 16)
    k.mode(0x00)
    k.page(3, 6, 25)
    k.reset()
    k.page(3, 1, 23)
    for s in range(30): k.beat(4, s, 0, 0)
    k.reset()
    k.page(4, 1, 40)
    k.write("errors")

whole(1); interleave(2); errors(3)
