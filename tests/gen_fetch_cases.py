"""Writes tests/cases/fetch.*.hex, the cases of the symbol fetch unit bench, from the reference model."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import acq_model as model

CASES = Path(__file__).resolve().parent / "cases"
HEADER = "// written by tests/gen_fetch_cases.py from model/acq_model.py"
REGION_WORDS = 64

# interleaving type to columns
TYPES = {0: 0, 1: 30, 2: 61}

# type, length, candidate, Galileo bit, refusals (0 none, 1 at most one in 8 cycles, 2 half the cycles)
PAGES = [
    (1, 120, 3, 1, 0),
    (2, 244, 5, 1, 0),
    (0, 512, 6, 0, 0),
    (1, 120, 0, 0, 1),
    (2, 244, 1, 1, 1),
    (0, 200, 4, 1, 1),
    (2, 244, 7, 0, 2),
    (1, 120, 2, 1, 2),
    (0, 37, 2, 0, 2),
]


def write_hex(name, entries, digits):
    lines = [HEADER, f"{len(entries):x}"] + [f"{entry:0{digits}x}" for entry in entries]
    (CASES / name).write_text("\n".join(lines) + "\n")


def page_case(rng, interleave, length, galileo):
    columns = TYPES[interleave]
    transmitted = [rng.randrange(16) for _ in range(2 * length)]
    stored = model.pack_symbols([(transmitted[2 * b], transmitted[2 * b + 1]) for b in range(length)])
    stored += [rng.getrandbits(64) for _ in range(REGION_WORDS - len(stored))]
    trellis = model.deinterleave(transmitted, columns)
    pairs = []
    for step in range(length):
        r1 = trellis[2 * step]
        r2 = trellis[2 * step + 1]
        if galileo:
            r2 = 15 - r2
        pairs.append(r1 | r2 << 4)
    if columns:
        reads = sum((columns * (row + 1) - 1) // 16 - columns * row // 16 + 1 for row in range(8))
        assert reads == {30: 22, 61: 38}[columns], "row reads differ from the specification's count"
    else:
        reads = (length + 7) // 8
    return stored, pairs, reads


def main():
    rng = random.Random(20261222)
    pages = []
    bank = []
    expect = []
    for interleave, length, candidate, galileo, refusals in PAGES:
        assert TYPES[interleave] == 0 or length == 4 * TYPES[interleave]
        stored, pairs, reads = page_case(rng, interleave, length, galileo)
        pages.append(refusals << 32 | reads << 20 | candidate << 13 | galileo << 12 | interleave << 10 | length)
        bank += stored
        expect += pairs
    write_hex("fetch.pages.hex", pages, 9)
    write_hex("fetch.bank.hex", bank, 16)
    write_hex("fetch.expect.hex", expect, 2)


if __name__ == "__main__":
    main()
