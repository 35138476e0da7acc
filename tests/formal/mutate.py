#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# MUTANTS
# Each edit is (file, line, text on that line, replacement). The text must stand exactly once on the
# line, so a mutant whose line has moved stops the run instead of mutating something else.
WIPE_LOAD = "(wipe_len >= 10'd128) ? 7'd127 : (wipe_len[6:0] - 7'd1)"

MUTANTS = {
    "design": [],

    # survivors of the mutant check
    "result_out_mask": [
        ("rtl/acq_result_out.sv", 87, "6'(i) < record_len[5:0]", "6'(i) < (record_len[5:0] | 6'd2)"),
    ],
    "survivor_ready_reset": [
        ("rtl/acq_survivor.sv", 61, "!rst_q && !busy", "!1'b0 && !busy"),
    ],
    "fetch_word_count": [
        ("rtl/acq_symbol_fetch.sv", 81, "word_count <= 7'((page_len + 10'd7) >> 3);", "word_count <= word_count;"),
    ],
    "wipe_last_word": [
        ("rtl/acq_wipe.sv", 146, f"last_word <= {WIPE_LOAD};", ""),
        ("rtl/acq_wipe.sv", 158, "  end",
         "  end\n\n  always_ff @(posedge clk) begin\n    if (!start) begin\n"
         f"      last_word <= {WIPE_LOAD};\n    end\n  end"),
    ],

    # mutants that a bench run kills, for the proofs to fail on
    "result_out_polarity": [
        ("rtl/acq_result_out.sv", 108, "dec_valid ? dec_polarity : dop_polarity", "!(dec_valid ? dec_polarity : dop_polarity)"),
    ],
    "traceback_busy": [
        ("rtl/acq_traceback.sv", 212, "end else if (select_valid && select_last) begin", "end else if (1'b1) begin"),
    ],
    "traceback_length": [
        ("rtl/acq_traceback.sv", 81, "dec_len <= tb_len;", "dec_len <= tb_len - 10'd8;"),
    ],
    "survivor_length": [
        ("rtl/acq_survivor.sv", 76, "tb_len <= page_len;", "tb_len <= page_len | 10'd512;"),
    ],
    "sum_in_short": [
        ("rtl/acq_sum_in.sv", 130, "last && (step < 9'd15)", "last && 1'b0"),
    ],
    "sum_in_owner": [
        ("rtl/acq_sum_in.sv", 138, "!page_open[cand]", "1'b1"),
    ],
    "fetch_word_done": [
        ("rtl/acq_symbol_fetch.sv", 115, "symbol_take && word_done", "symbol_take && 1'b0"),
    ],
    "wipe_bank_busy": [
        ("rtl/acq_wipe.sv", 81, "if (start) begin", "if (!start) begin"),
    ],
}


# CLOCK GATES AS ENABLES
# A flip-flop on the gated clock of acq_clock_gate takes D exactly at the clk edges where enable or
# test_enable is high, because the gate's latch holds the enable through the high phase. Its process
# is rewritten as one on clk under that condition, so a proof needs no second clock. This covers
# gated clocks used inside the module that owns the gate. A module that hands its gated clock to an
# instance (acq_traceback, acq_fft) is left as it is, and its proofs model the latch instead.
GATE = re.compile(r"acq_clock_gate\s+\w+\s*\((.*?)\);", re.S)
PORT = re.compile(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)")


def ungate(text):
    for gate in GATE.finditer(text):
        ports = {name: value.strip() for name, value in PORT.findall(gate.group(1))}
        gated = ports["gclk"]
        if re.search(rf"\.\w+\s*\(\s*{gated}\s*\)", text[:gate.start()] + text[gate.end():]):
            return text
    for gate in GATE.finditer(text):
        ports = {name: value.strip() for name, value in PORT.findall(gate.group(1))}
        gated = ports["gclk"]
        condition = f"({ports['enable']}) || ({ports['test_enable']})"
        text = text.replace(f"@(posedge {gated})", f"@(posedge {ports['clk']}) if ({condition})")
    return text


def mutate(name, out_dir, rename, gates_as_enables):
    edits = MUTANTS[name]
    modules = sorted(p.stem for p in (ROOT / "rtl").glob("*.sv"))
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    out_dir.mkdir(parents=True, exist_ok=True)

    for source in sorted((ROOT / "rtl").glob("*.sv")):
        lines = source.read_text().split("\n")
        relative = f"rtl/{source.name}"
        for file, number, old, new in edits:
            if file != relative:
                continue
            line = lines[number - 1]
            if line.count(old) != 1:
                sys.exit(f"mutate: '{old}' is not on {file}:{number} exactly once: {line.strip()}")
            lines[number - 1] = line.replace(old, new)
        text = "\n".join(lines)
        if gates_as_enables:
            text = ungate(text)
        if rename:
            text = pattern.sub(r"\1_mutant", text)
        (out_dir / source.name).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--keep-names", action="store_true", help="module names as in rtl/")
    parser.add_argument("--gates-as-enables", action="store_true", help="gated flip-flops on clk with the enable")
    args = parser.parse_args()
    mutate(args.name, args.out_dir, not args.keep_names, args.gates_as_enables)


if __name__ == "__main__":
    main()
