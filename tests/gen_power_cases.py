#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"

# GOOD FOLDER
# A few cells of each class, in watts, and a report whose logic power is exactly their sum.
ROWS = [
    ("u_fft/u_butterfly/g_slot[0].product[3][1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1.2e-6, 0.2e-6, 0.003e-6),
    ("u_fft/u_butterfly/g_slot[1].product[3][1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1.1e-6, 0.2e-6, 0.003e-6),
    ("u_fft/u_butterfly/_1234_", "NAND2xp5_ASAP7_75t_R", 0.05e-6, 0.08e-6, 0.001e-6),
    ("clkbuf_leaf_3_u_fft/datapath_clk", "BUFx12f_ASAP7_75t_SL", 20e-6, 30e-6, 0.1e-6),
    ("clk_delay_101", "BUFx2_ASAP7_75t_SL", 1.3e-6, 0.25e-6, 0.007e-6),
    ("hold2001", "BUFx2_ASAP7_75t_R", 0.08e-6, 0.05e-6, 0.0001e-6),
    ("u_fft_bank[0].u_sram/u_ram", "fakeregfile_128x64", 2.5e-3, 0.02e-3, 0.1e-3),
    ("FILLER_0_12", "FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0),
]
MACRO_EXTRA_MW = 3.0


def lines():
    out = [HEADER]
    for name, cell, internal, switching, leakage in ROWS:
        out.append("\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                              repr(internal + switching + leakage)]))
    return out


def report(logic_scale=1.0):
    logic = sum(i + s + l for _, cell, i, s, l in ROWS if not cell.startswith("fake")) * 1e3
    macro = sum(i + s + l for _, cell, i, s, l in ROWS if cell.startswith("fake")) * 1e3 + MACRO_EXTRA_MW
    leakage = sum(l for *_, l in ROWS) * 1e3
    return {"figures": {
        "power_mw": logic * logic_scale + macro,
        "macro_power_mw": macro,
        "leakage_power_mw": leakage,
        "clock_power_mw": 0.0,
        "sequential_power_mw": 0.0,
        "combinational_power_mw": 0.0,
    }}


def write(folder, table, figures):
    (folder / "power").mkdir(parents=True)
    if table is not None:
        (folder / "power" / "instances.tsv").write_text(table)
    if figures is not None:
        (folder / "report.json").write_text(json.dumps(figures, indent=1))


# BAD FOLDERS
# Each holds one fault, which the make target pairs with the message that the script must print.
def main():
    target = Path(sys.argv[1] if len(sys.argv) > 1 else "build/power_cases")
    if target.exists():
        shutil.rmtree(target)
    good = "\n".join(lines()) + "\n"
    short_row = lines()
    short_row[3] = "\t".join(short_row[3].split("\t")[:5])
    text_value = lines()
    text_value[2] = text_value[2].replace("\t1.1e-06\t", "\tn/a\t")
    no_leakage = [
        "\t".join(field for position, field in enumerate(line.split("\t")) if position != 4) for line in lines()
    ]
    cases = {
        "good": (good, report()),
        "missing_table": (None, report()),
        "empty_table": ("", report()),
        "header_only": (HEADER + "\n", report()),
        "short_row": ("\n".join(short_row) + "\n", report()),
        "text_value": ("\n".join(text_value) + "\n", report()),
        "missing_column": ("\n".join(no_leakage) + "\n", report()),
        "total_off": (good, report(logic_scale=1.002)),
        "missing_report": (good, None),
    }
    for name, (table, figures) in cases.items():
        write(target / name, table, figures)
    print(f"power cases: {len(cases)} folders in {target}")


if __name__ == "__main__":
    main()
