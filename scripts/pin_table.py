#!/usr/bin/env python3
"""Prints the pin table of doc/integration.rst from the final DEF, as reStructuredText.

    python3 scripts/pin_table.py build/acq/6_final.def [--full]

A bus is one row: its bits' range, the edge and layer, the first and last bit's centre and the pitch between
neighbouring bits (when even). --full prints a row for every pin. The supply pins are listed with their ports'
centres. Coordinates are in um from the block's lower left corner.
"""

import re
import sys
from collections import OrderedDict


def read_pins(path):
    scale, die, pins, statement, inside = 1000.0, None, [], [], False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not inside:
                if words[:1] == ["UNITS"]:
                    scale = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    x0, y0, x1, y1 = (int(v) / scale for v in re.findall(r"-?\d+", line)[:4])
                    die = (x0, y0, x1, y1)
                elif words[:1] == ["PINS"]:
                    inside = True
                elif words[:1] == ["NETS"]:
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                pins.append(parse(" ".join(statement), scale))
                statement = []
    if die is None or not pins:
        sys.exit(f"pin_table.py: no DIEAREA or PINS in {path}")
    return die, pins


def parse(text, scale):
    m = re.match(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE (\w+)", text)
    if not m:
        sys.exit(f"pin_table.py: unparsed pin: {text[:80]}")
    ports = []
    for port in text.split("+ PORT")[1:]:
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not shapes or not place or place.group(3) != "N":
            sys.exit(f"pin_table.py: unparsed port of {m.group(1)}")
        x, y = int(place.group(1)), int(place.group(2))
        ports.append([(layer, (x + int(a)) / scale, (y + int(b)) / scale, (x + int(c)) / scale, (y + int(d)) / scale)
                      for layer, a, b, c, d in shapes])
    return {"name": m.group(1).replace("\\", ""), "direction": m.group(2).lower(), "use": m.group(3).lower(),
            "ports": ports}


def edge(rect, die):
    _, x0, y0, x1, y1 = rect
    return "west" if x0 <= die[0] else "east" if x1 >= die[2] else "south" if y0 <= die[1] else \
        "north" if y1 >= die[3] else "inside"


def centre(rect):
    return (rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2


def table(header, rows):
    widths = [max(len(str(r[k])) for r in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 1:
        sys.exit(__doc__)
    die, pins = read_pins(args[0])
    full = "--full" in sys.argv
    groups = OrderedDict()
    for pin in pins:
        if pin["use"] != "signal":
            continue
        m = re.match(r"(.*)\[(\d+)\]$", pin["name"])
        base, bit = (m.group(1), int(m.group(2))) if m and not full else (pin["name"], None)
        groups.setdefault(base, []).append((bit, pin))
    rows = []
    for base, members in sorted(groups.items(), key=lambda g: (edge(g[1][0][1]["ports"][0][0], die), g[0])):
        members.sort(key=lambda m: -1 if m[0] is None else m[0])
        first, last = members[0][1], members[-1][1]
        rect = first["ports"][0][0]
        layers = sorted({r[0] for _, p in members for port in p["ports"] for r in port})
        edges = sorted({edge(r, die) for _, p in members for port in p["ports"] for r in port})
        x0, y0 = centre(rect)
        if len(members) == 1:
            name, where, pitch = base, f"({x0:.3f}, {y0:.3f})", ""
        else:
            x1, y1 = centre(last["ports"][0][0])
            name = f"{base}[{members[-1][0]}:{members[0][0]}]"
            where = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
            steps = sorted({round(abs(centre(b[1]["ports"][0][0])[k] - centre(a[1]["ports"][0][0])[k]), 3)
                            for a, b in zip(members, members[1:]) for k in (0, 1)} - {0.0})
            pitch = f"{steps[0]:.3f}" if len(steps) == 1 else "uneven"
        rows.append([f"``{name}``", first["direction"], "/".join(edges), "/".join(layers), len(members), where,
                     pitch])
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Pin centres in um from the lower left corner "
          f"(bit 0 to the top bit for a bus).\n")
    print(table(["pin", "dir", "edge", "layer", "bits", "centre", "pitch"], rows))
    supply = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            places = ", ".join(f"({(p[0][1] + p[-1][3]) / 2:.1f}, {(p[0][2] + p[-1][4]) / 2:.1f})" for p in pin["ports"])
            layers = "/".join(sorted({r[0] for port in pin["ports"] for r in port}))
            supply.append([pin["name"], layers, len(pin["ports"]), places])
    print()
    print(table(["supply", "layer", "ports", "centre of each port's shapes"], supply))


if __name__ == "__main__":
    main()
