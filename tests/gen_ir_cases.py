#!/usr/bin/env python3
import math
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases" / "ir"
WIDTH, HEIGHT = 239.76, 159.84
CORE = 2.16
STEP = 2.7
NOTE = "# synthetic node voltages, not from a run; written by tests/gen_ir_cases.py\n"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
SUPPLY = {"VDD": 0.7, "VSS": 0.0}

# MACRO STAND-INS
# Areas with M4 nodes and no M1 node, as over a macro, each with one instance row at its centre.
MACROS = [(40.0, 8.0, 70.0, 40.0), (160.0, 112.0, 192.0, 150.0)]

# HOT SPOTS
# x, y and peak in mV, centred on an instance row. The VSS peak is above the 16.8 mV scale, so that its
# map shows bins over the scale.
HOT = {"VDD": (151.2, 56.7, 8.0), "VSS": (59.4, 99.9, 12.5)}


def bumps(net):
    for i in range(5):
        for j in range(3):
            if ((i + j) % 2 == 0) == (net == "VDD"):
                yield 25.0 + 50.0 * i, 25.0 + 50.0 * j


def drop_mv(net, x, y):
    distance = min(math.hypot(x - bx, y - by) for bx, by in bumps(net))
    hot_x, hot_y, peak = HOT[net]
    hot = peak * math.exp(-((x - hot_x) ** 2 + (y - hot_y) ** 2) / (2 * 7.0 ** 2))
    return 7.0 * (1 - math.exp(-distance / 20.0)) + hot


def inside_macro(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in MACROS)


def row(net, instance, layer, x, y):
    volts = abs(SUPPLY[net] - drop_mv(net, x, y) / 1000)
    terminal = net if instance else ""
    return f"{instance},{terminal},{layer},{x:.3f},{y:.3f},{volts:.6f}\n"


def write_case(net):
    lines = [NOTE, HEADER]
    count = 0

    # M1 rails and cell pins
    y = CORE
    while y <= HEIGHT - CORE:
        x = CORE + STEP / 2
        while x <= WIDTH - CORE:
            if not inside_macro(x, y):
                instance = f"cell_{count}" if count % 9 == 0 else ""
                lines.append(row(net, instance, "M1", x, y))
                count += 1
            x += STEP
        y += STEP
    hot_x, hot_y, _ = HOT[net]
    lines.append(row(net, "cell_hot", "M1", hot_x, hot_y))

    # Macro supply stripes
    for index, (x0, y0, x1, y1) in enumerate(MACROS):
        y = y0
        while y <= y1:
            x = x0
            while x <= x1:
                lines.append(row(net, "", "M4", x, y))
                x += STEP
            y += STEP
        lines.append(row(net, f"macro_{index}", "M4", (x0 + x1) / 2, (y0 + y1) / 2))

    # Feed points, on M9 under each pad
    for bx, by in bumps(net):
        shift = 2.5 if net == "VDD" else -2.5
        for strap in (bx - shift - 5.0, bx - shift + 5.0):
            for point in (by - 9.0, by, by + 9.0):
                lines.append(f",,M9,{strap:.3f},{point:.3f},{SUPPLY[net]:.6f}\n")

    path = CASES / f"{net}.voltage.csv"
    path.write_text("".join(lines))
    worst = drop_mv(net, hot_x, hot_y)
    print(f"{path.name}: {len(lines) - 2} rows, worst {worst:.2f} mV at cell_hot ({hot_x:g}, {hot_y:g})")


def write_bad_cases():
    (CASES / "no_voltage.csv").write_text(NOTE + "Instance,Terminal,Layer,X location,Y location\n"
                                             ",,M1,3.510,2.160\n")
    (CASES / "bad_row.csv").write_text(NOTE + HEADER + ",,M1,3.510,2.160,0.699500\n"
                                          ",,M1,6.210,2.160,0.69-95\n")


CASES.mkdir(exist_ok=True)
for name in SUPPLY:
    write_case(name)
write_bad_cases()
