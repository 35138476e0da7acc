#!/usr/bin/env python3
"""Checks the hand-off views of acq against the routed design they were written from.

    python3 scripts/check_views.py --views DIR --ref DIR [--def DEF] [--report FILE]

DIR holds the views as `make views` writes them: acq.lef, acq_SS.lib, acq_TT.lib, acq_FF.lib, acq_func.sdc and
acq_shift.sdc, beside 6_final.def. --ref holds ref_SS.tsv, ref_TT.tsv and ref_FF.tsv, the port timing of the routed
design that scripts/check_views_timing.tcl writes (make check_views runs it). Three checks:

LEF against the DEF and the floor-plan rules
    SIZE equals the DEF's die; every signal port of the DEF is a LEF pin of the same name, direction, layer and
    rectangles, on the edge and layer that the plan gives it (the sides of scripts/check_floorplan.tcl, the layers
    of flow/pins.tcl, clk at the centre of the north edge); VDD and VSS are pins on M9 only, equal to the DEF's,
    one port on each bump's 20 um pad of its net, covering every feed point of signoff/acq.toml; and every metal
    layer, M1 to M9, is obstructed over the whole outline.
Liberty against the routed design's timing, at each corner
    The library is the corner's (name, units, nominal voltage), its pins are the DEF's ports, and every arc equals
    the reference's within the tolerance: setup and hold at each timed input, rise and fall; clock to output at
    each output, rise and fall, read at the SDC's load; the clock tree's earliest and latest insertion. An arc on
    one side only fails, and so does an arc on a port that case analysis holds.
SDC of each mode against flow/acq.sdc
    scripts/check_views_sdc.tcl evaluates flow/acq.sdc in the mode (ACQ_MODE) and the view, and the two must hold the
    same clocks, periods, uncertainties, propagation, case analysis, port delays, drivers, loads, derates and
    exceptions; each port delay of the view counts from a register clock pin of the final DEF, and the two modes
    of flow/acq.sdc differ in scan_en and in the clk period.

Any mismatch, missing file or unparsed line prints a 'CHECK VIEWS FAIL:' line and the exit status is 1.
"""

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile
import tomllib

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
NOMINAL_VOLTS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
METALS = [f"M{k}" for k in range(1, 10)]
SUPPLY_LAYER = "M9"
BUMP_PITCH, BUMP_OFFSET, PAD = 50.0, 25.0, 20.0   # doc/integration.rst, Power

# TOLERANCE (ps), derived in doc/integration.rst (Views): the reference is the same timer on the same netlist,
# SPEF and SDC under the model's conventions, so for setup, hold and insertion only the Liberty's printed digits
# (1e-5 ps) are left, and the tolerance is the figure to which signoff holds a rebuilt Liberty ('signoff help
# project', rebuilt): 0.5 ps. At an output the model holds the wire from the last
# driver to the pin as a capacitance on the pin, which the top level's timer adds to its load; the wire's own
# delay, which a Liberty table can't hold, is then the most the two can differ by, and it is added to that arc's
# tolerance (the reference measures it, driver to pin, on the late path).
TOLERANCE_PS = 0.5

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"CHECK VIEWS FAIL: {message}", flush=True)


def note(message):
    notes.append(message)
    print(message, flush=True)


def tolerance(value):
    return TOLERANCE_PS


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
        return False
    return True


# DEF ------------------------------------------------------------------------------------------------------------

def read_def(path):
    """Die, pins (name: direction, use, [(layer, x0, y0, x1, y1)] in um) and component names."""
    die, scale, pins, components = None, None, {}, set()
    section = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    x0, y0, x1, y1 = (float(w) for w in re.findall(r"-?\d+", line)[:4])
                    die = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components.add(words[1].replace("\\", ""))
                continue
            statement.append((number, line.strip()))
            if line.rstrip().endswith(";"):
                read_def_pin(statement, scale, pins)
                statement = []
    if die is None or scale is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not pins:
        fail(f"{path}: no PINS")
    return die, pins, components


def read_def_pin(statement, scale, pins):
    name, pin, shapes = None, None, []
    for number, text in statement:
        text = text.rstrip(";").strip()
        if not text:
            continue
        m = re.match(r"^- (\S+) \+ NET (\S+) \+ DIRECTION (\w+) \+ USE (\w+)$", text)
        if m:
            name = m.group(1).replace("\\", "")
            pin = {"direction": m.group(3).lower(), "use": m.group(4).lower(), "rects": [], "ports": []}
            continue
        if text == "+ PORT" and pin is not None:
            shapes = []
            continue
        m = re.match(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
        if m and pin is not None:
            shapes.append((m.group(1), *(int(m.group(k)) for k in range(2, 6))))
            continue
        m = re.match(r"^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)$", text)
        if m and pin is not None:
            if m.group(4) != "N":
                fail(f"DEF line {number}: pin {name} turned {m.group(4)}, which the check does not read")
            x, y = int(m.group(2)), int(m.group(3))
            port = [(layer, (x + a) / scale, (y + b) / scale, (x + c) / scale, (y + d) / scale)
                    for layer, a, b, c, d in shapes]
            pin["ports"].append(port)
            pin["rects"].extend(port)
            continue
        fail(f"DEF line {number}: unparsed line in PINS: {text}")
    if name is not None:
        pins[name] = pin


# LEF ------------------------------------------------------------------------------------------------------------

def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None, "name": None, "class": None, "foreign": None}
    state = ["top"]
    pin = port = layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key, where = words[0], state[-1]
            ok = True
            if where == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    pass
                elif key == "UNITS":
                    state.append("units")
                elif key == "MACRO":
                    macro["name"] = words[1]
                    state.append("macro")
                elif key == "END" and words[1:2] == ["LIBRARY"]:
                    state.append("done")
                else:
                    ok = False
            elif where == "units":
                if key == "DATABASE":
                    pass
                elif key == "END" and words[1:2] == ["UNITS"]:
                    state.pop()
                else:
                    ok = False
            elif where == "macro":
                if key == "FOREIGN":
                    macro["foreign"] = words[1:-1]
                elif key == "CLASS":
                    macro["class"] = words[1]
                elif key == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key in ("ORIGIN", "SYMMETRY", "SITE"):
                    pass
                elif key == "PIN":
                    pin = {"direction": None, "use": None, "rects": [], "ports": []}
                    macro["pins"][words[1]] = pin
                    state.append("pin")
                elif key == "OBS":
                    state.append("obs")
                elif key == "END" and words[1:2] == [macro["name"]]:
                    state.pop()
                else:
                    ok = False
            elif where == "pin":
                if key == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif key == "USE":
                    pin["use"] = words[1].lower()
                elif key in ("SHAPE",) or key.startswith("ANTENNA"):
                    pass
                elif key == "PORT":
                    port = []
                    state.append("port")
                elif key == "END":
                    state.pop()
                else:
                    ok = False
            elif where == "port":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and len(words) == 6:
                    rect = (layer, *(float(w) for w in words[1:5]))
                    port.append(rect)
                    pin["rects"].append(rect)
                elif key == "END":
                    pin["ports"].append(port)
                    state.pop()
                else:
                    ok = False
            elif where == "obs":
                if key == "LAYER":
                    layer = words[1]
                    macro["obs"].setdefault(layer, [])
                elif key == "RECT" and len(words) == 6:
                    macro["obs"][layer].append(tuple(float(w) for w in words[1:5]))
                elif key == "END":
                    state.pop()
                else:
                    ok = False
            else:
                ok = False
            if not ok:
                fail(f"{os.path.basename(path)} line {number}: unparsed line: {line.strip()}")
    if state[-1] != "done":
        fail(f"{os.path.basename(path)}: ends inside {state[-1]}, without END LIBRARY")
    return macro


def floorplan_rules(root):
    """The sides of scripts/check_floorplan.tcl and the pin layers of flow/pins.tcl."""
    text = open(os.path.join(root, "scripts/check_floorplan.tcl")).read()
    m = re.search(r"set sides \{([^}]*)\}", text)
    words = m.group(1).split() if m else []
    sides = list(zip(words[0::2], words[1::2]))
    pins_tcl = open(os.path.join(root, "flow/pins.tcl")).read()
    m = re.search(r"-hor_layers (\w+) -ver_layers (\w+)", pins_tcl)
    if not sides or not m:
        fail("no sides in scripts/check_floorplan.tcl or no pin layers in flow/pins.tcl")
        return [], {}
    layers = {"west": m.group(1), "east": m.group(1), "north": m.group(2), "south": m.group(2)}
    return sides, layers


def side_of(rect, die):
    _, x0, y0, x1, y1 = rect
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "inside"


def same_rects(a, b):
    key = lambda r: (r[0], *(round(v, 3) for v in r[1:]))
    return sorted(map(key, a)) == sorted(map(key, b))


def coverage(rects, die, step=0.05):
    """Share of the die that the rectangles cover, on a grid of STEP um."""
    import numpy
    nx, ny = int(round((die[2] - die[0]) / step)), int(round((die[3] - die[1]) / step))
    grid = numpy.zeros((ny, nx), dtype=bool)
    for x0, y0, x1, y1 in rects:
        grid[max(0, int(round((y0 - die[1]) / step))):int(round((y1 - die[1]) / step)),
             max(0, int(round((x0 - die[0]) / step))):int(round((x1 - die[0]) / step))] = True
    return grid.mean()


def check_lef(lef_path, die, def_pins, root):
    lef = read_lef(lef_path)
    name = os.path.basename(lef_path)
    size = (die[2] - die[0], die[3] - die[1])
    if lef["name"] != "acq" or lef["class"] != "BLOCK":
        fail(f"{name}: macro {lef['name']} of class {lef['class']}, not acq of class BLOCK")
    if lef["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], size)):
        fail(f"{name}: SIZE {lef['size']} is not the die's {size[0]:.3f} x {size[1]:.3f}")
    sides, layers = floorplan_rules(root)
    signal = {p: v for p, v in def_pins.items() if v["use"] == "signal"}
    supply = {p: v for p, v in def_pins.items() if v["use"] in ("power", "ground")}
    lef_signal = {p for p, v in lef["pins"].items() if v["use"] == "signal"}
    for port in sorted(set(signal) - set(lef["pins"])):
        fail(f"{name}: DEF port {port} is no LEF pin")
    for port in sorted(lef_signal - set(signal)):
        fail(f"{name}: LEF pin {port} is no signal port of the DEF")
    checked = 0
    for port in sorted(set(signal) & set(lef["pins"])):
        pin, ref = lef["pins"][port], signal[port]
        if pin["direction"] != ref["direction"] or pin["use"] != "signal":
            fail(f"{name}: {port} is {pin['direction']} {pin['use']}, the DEF's {ref['direction']} signal")
        if not same_rects(pin["rects"], ref["rects"]):
            fail(f"{name}: {port} has {pin['rects']}, the DEF {ref['rects']}")
        expected = next((side for pattern, side in sides if fnmatch_tcl(port, pattern)), None)
        if expected is None:
            fail(f"{name}: {port} has no edge in the plan")
            continue
        for rect in pin["rects"]:
            found = side_of(rect, die)
            if found != expected:
                fail(f"{name}: {port} is on the {found} edge, not {expected}")
            if rect[0] != layers[expected]:
                fail(f"{name}: {port} is on {rect[0]}, not {layers[expected]} as on the {expected} edge")
            if port == "clk" and abs((rect[1] + rect[3]) / 2 - (die[0] + die[2]) / 2) > 5.0:
                fail(f"{name}: clk is not at the centre of the north edge")
        if not pin["rects"]:
            fail(f"{name}: {port} has no shape")
        checked += 1
    # Supplies
    sources = {}
    try:
        with open(os.path.join(root, "signoff/acq.toml"), "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"signoff/acq.toml: {error}")
    bumps = {}
    nx = int((size[0] - BUMP_OFFSET) // BUMP_PITCH) + 1
    ny = int((size[1] - BUMP_OFFSET) // BUMP_PITCH) + 1
    for i in range(nx):
        for j in range(ny):
            x, y = BUMP_OFFSET + BUMP_PITCH * i, BUMP_OFFSET + BUMP_PITCH * j
            if x + PAD / 2 <= size[0] and y + PAD / 2 <= size[1]:
                bumps[(x, y)] = "VDD" if (i + j) % 2 == 0 else "VSS"
    for net, use in (("VDD", "power"), ("VSS", "ground")):
        pin = lef["pins"].get(net)
        if pin is None or net not in supply:
            fail(f"{name}: no {net} pin" if pin is None else f"DEF: no {net} pin")
            continue
        if pin["use"] != use:
            fail(f"{name}: {net} is USE {pin['use']}, not {use}")
        off = [r for r in pin["rects"] if r[0] != SUPPLY_LAYER]
        if off:
            fail(f"{name}: {net} has {len(off)} shapes off {SUPPLY_LAYER}, on {sorted({r[0] for r in off})}")
        if not same_rects(pin["rects"], supply[net]["rects"]):
            fail(f"{name}: {net}'s shapes differ from the DEF's")
        own = [b for b, n in bumps.items() if n == net]
        def on_pad(port, bump):
            return all(bump[0] - PAD / 2 <= r[1] and r[3] <= bump[0] + PAD / 2 and
                       bump[1] - PAD / 2 <= r[2] and r[4] <= bump[1] + PAD / 2 for r in port)
        for port in pin["ports"]:
            if sum(1 for bump in own if on_pad(port, bump)) != 1:
                fail(f"{name}: a {net} port at {port[0][1:] if port else '?'} lies on no {net} bump's {PAD:.0f} um pad")
        for bump in own:
            if not any(on_pad(port, bump) for port in pin["ports"]):
                fail(f"{name}: the {net} bump at {bump} has no port")
        for layer, x, y in sources.get(net, []):
            if not any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in pin["rects"]):
                fail(f"{name}: signoff's {net} feed point {layer} ({x}, {y}) is on no {net} pin")
        note(f"LEF {net}: {len(pin['ports'])} ports on {len(own)} bumps, {len(pin['rects'])} shapes on "
             f"{sorted({r[0] for r in pin['rects']})}, {len(sources.get(net, []))} feed points of signoff/acq.toml on them")
    # Obstructions
    for layer in METALS:
        rects = lef["obs"].get(layer, [])
        if not rects:
            fail(f"{name}: no obstruction on {layer}")
            continue
        share = coverage(rects, die)
        if share < 0.9999:
            fail(f"{name}: the obstruction on {layer} covers {100 * share:.1f}% of the outline, not all of it")
    note(f"LEF: {name} {lef['size'][0] if lef['size'] else '?'} x {lef['size'][1] if lef['size'] else '?'} um, "
         f"{checked} signal pins checked against the DEF and the plan, obstructions on "
         f"{', '.join(l for l in METALS if l in lef['obs'])}")


def fnmatch_tcl(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


# LIBERTY --------------------------------------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, name):
    at = 0
    out = []
    while at < len(text):
        m = TOKEN.match(text, at)
        if not m or m.end() == at:
            if text[at:].strip():
                line = text.count("\n", 0, at) + 1
                fail(f"{name} line {line}: unparsed text {text[at:at + 40]!r}")
            break
        at = m.end()
        if m.group(1) or m.group(4):
            continue
        tok = m.group(2) or m.group(3) or m.group(5)
        out.append((tok, text.count("\n", 0, m.start()) + 1))
    return out


def parse_liberty(path):
    """Groups as {'type', 'args', 'attrs': {name: value}, 'complex': {name: [args]}, 'groups': [...]}."""
    name = os.path.basename(path)
    toks = tokens(open(path).read(), name)
    pos = 0

    def word(k):
        return toks[k][0] if k < len(toks) else None

    def args_at(k):
        out, current = [], ""
        k += 1  # past (
        while word(k) not in (")", None):
            if word(k) == ",":
                out.append(current)
                current = ""
            else:
                current += word(k).strip('"')
            k += 1
        if current:
            out.append(current)
        return out, k + 1

    def group(k):
        kind = word(k)
        args, k = args_at(k + 1)
        if word(k) != "{":
            raise ValueError(toks[k][1] if k < len(toks) else "end")
        node = {"type": kind, "args": args, "attrs": {}, "complex": {}, "groups": []}
        k += 1
        while word(k) not in ("}", None):
            key = word(k)
            if word(k + 1) == ":":
                value, k = word(k + 2), k + 3
                if word(k) == ";":
                    k += 1
                node["attrs"][key] = value.strip('"') if value else value
            elif word(k + 1) == "(":
                args, after = args_at(k + 1)
                if word(after) == "{":
                    child, k = group(k)
                    node["groups"].append(child)
                else:
                    node["complex"].setdefault(key, []).append(args)
                    k = after + 1 if word(after) == ";" else after
            else:
                raise ValueError(toks[k][1] if k < len(toks) else "end")
        return node, k + 1

    try:
        top, end = group(pos)
        if end < len(toks):
            fail(f"{name} line {toks[end][1]}: unparsed text after the library")
        return top
    except (ValueError, IndexError, AttributeError) as error:
        fail(f"{name}: unparsed near line {error}")
        return None


def numbers(text):
    return [float(v) for v in text.replace('"', "").replace("\\", "").split(",") if v.strip()]


def table(node):
    """A timing table as (index_1, values); a scalar as ([], [value])."""
    values = node["complex"].get("values")
    index = node["complex"].get("index_1")
    if not values:
        return None
    return (numbers(",".join(index[0])) if index else [], numbers(",".join(values[0])))


def lookup(tab, x):
    index, values = tab
    if not index:
        return values[0]
    if len(index) != len(values):
        return None
    k = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1, y0, y1 = index[k - 1], index[k], values[k - 1], values[k]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_arcs(path, corner, def_pins, caps):
    """{(port, kind, edge): (value-or-table, related)} with kind setup, hold, output, clock_min, clock_max."""
    name = os.path.basename(path)
    lib = parse_liberty(path)
    if lib is None:
        return None
    if lib["type"] != "library" or lib["args"] != [f"acq_{corner}"]:
        fail(f"{name}: library {lib['args']}, not acq_{corner}")
    if lib["attrs"].get("time_unit") != "1ps" or lib["complex"].get("capacitive_load_unit") != [["1", "fF"]]:
        fail(f"{name}: units {lib['attrs'].get('time_unit')} and {lib['complex'].get('capacitive_load_unit')}, not 1ps and 1 fF")
    volts = float(lib["attrs"].get("nom_voltage", "nan"))
    if not abs(volts - NOMINAL_VOLTS[corner]) < 1e-6:
        fail(f"{name}: nominal voltage {volts}, not the {corner} corner's {NOMINAL_VOLTS[corner]}")
    cells = [g for g in lib["groups"] if g["type"] == "cell"]
    if [c["args"] for c in cells] != [["acq"]]:
        fail(f"{name}: cells {[c['args'] for c in cells]}, not acq alone")
        return None
    pins = {}

    def collect(node):
        for g in node["groups"]:
            if g["type"] == "pin":
                pins[g["args"][0]] = g
            elif g["type"] == "bus":
                collect(g)
    collect(cells[0])
    arcs = {}
    signal = {p: v for p, v in def_pins.items() if v["use"] == "signal"}
    for port in sorted(set(signal) - set(pins)):
        fail(f"{name}: DEF port {port} is no pin of the model")
    for port, pin in sorted(pins.items()):
        if port in ("VDD", "VSS"):
            continue
        if port not in signal:
            fail(f"{name}: pin {port} is no signal port of the DEF")
            continue
        caps[port] = float(pin["attrs"].get("capacitance", "0"))
        if pin["attrs"].get("direction") != signal[port]["direction"]:
            fail(f"{name}: {port} is {pin['attrs'].get('direction')}, the DEF's {signal[port]['direction']}")
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            related = timing["attrs"].get("related_pin", "")
            tables = {g["type"]: table(g) for g in timing["groups"]}
            mapping = {"setup_rising": ("setup", {"rise_constraint": "rise", "fall_constraint": "fall"}),
                       "hold_rising": ("hold", {"rise_constraint": "rise", "fall_constraint": "fall"}),
                       "rising_edge": ("output", {"cell_rise": "rise", "cell_fall": "fall"}),
                       "min_clock_tree_path": ("clock_min", {"cell_rise": "rise", "cell_fall": "fall"}),
                       "max_clock_tree_path": ("clock_max", {"cell_rise": "rise", "cell_fall": "fall"})}
            if kind not in mapping:
                fail(f"{name}: {port} has a timing of type {kind}, which the check does not read")
                continue
            role, edges = mapping[kind]
            for group, edge in edges.items():
                if tables.get(group) is None:
                    fail(f"{name}: {port} {kind} has no {group}")
                    continue
                key = (port, role, edge)
                if key in arcs:
                    fail(f"{name}: {port} has two {role} {edge} arcs")
                arcs[key] = (tables[group], related)
    return arcs


def read_reference(path):
    ref = {"input": {}, "output": {}, "latency": {}, "constant": {}, "load": {}}
    complete = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            try:
                if kind == "input":
                    _, variant, port, role, edge, clock, value, end = words
                    ref["input"][(variant, port, role, edge, clock)] = (float(value), end)
                elif kind == "output":
                    _, variant, port, edge, clock, late, early, wire, start = words
                    ref["output"][(variant, port, edge, clock)] = (float(late), float(early), start, float(wire))
                elif kind == "latency":
                    _, variant, clock, edge, early, late, sinks, first, last = words
                    ref["latency"][(variant, clock, edge)] = (float(early), float(late), int(sinks), first, last)
                elif kind == "constant":
                    ref["constant"][words[1]] = words[2]
                elif kind == "load":
                    ref["load"][words[1]] = float(words[2])
                elif kind == "end":
                    complete = True
                else:
                    raise ValueError
            except ValueError:
                fail(f"{os.path.basename(path)} line {number}: unparsed line")
    if not complete:
        fail(f"{os.path.basename(path)}: incomplete, no end line")
    return ref


def check_liberty(lib_path, ref_path, corner, def_pins, clock_ports):
    name = os.path.basename(lib_path)
    caps = {}
    arcs = liberty_arcs(lib_path, corner, def_pins, caps)
    ref = read_reference(ref_path)
    if arcs is None:
        return
    expected = {}
    for (variant, port, role, edge, clock), (value, end) in ref["input"].items():
        if variant == "model":
            expected[(port, role, edge)] = (value, clock_ports.get(clock, clock), end)
    wires = {}
    for (variant, port, edge, clock), (late, early, start, wire) in ref["output"].items():
        if variant == "model":
            if (port, "output", edge) in expected:
                fail(f"{ref_path}: {port} {edge} is launched by two clocks")
            expected[(port, "output", edge)] = (late, clock_ports.get(clock, clock), start)
            wires[(port, "output", edge)] = wire
    for (variant, clock, edge), (early, late, sinks, first, last) in ref["latency"].items():
        if variant == "model":
            port = clock_ports.get(clock, clock)
            expected[(port, "clock_min", edge)] = (early, "", first)
            expected[(port, "clock_max", edge)] = (late, "", last)
    worst = {}
    for key in sorted(set(expected) | set(arcs)):
        port, role, edge = key
        label = f"{name}: {port} {role} {edge}"
        if key not in arcs:
            fail(f"{label}: no arc in the model, where the design times {expected[key][0]:.2f} ps to {expected[key][2]}")
            continue
        if key not in expected:
            why = "held by case analysis" if port in ref["constant"] else "not timed in the design"
            fail(f"{label}: an arc in the model, {why}")
            continue
        tab, related = arcs[key]
        value, clock_port, where = expected[key]
        if role in ("setup", "hold", "output") and related != clock_port:
            fail(f"{label}: related to {related}, not {clock_port}")
        if role == "output":
            if port not in ref["load"]:
                fail(f"{label}: the reference has no load")
                continue
            # The top level's timer reads the table at its load plus the pin's own capacitance, which is the
            # wire inside the block (OpenSTA does so); the design's figure has that wire as extracted.
            model = lookup(tab, ref["load"][port] + caps.get(port, 0.0))
        else:
            model = lookup(tab, 0.0) if not tab[0] else None
            if model is None:
                fail(f"{label}: a table, where the check reads a scalar")
                continue
        if model is None:
            fail(f"{label}: a table it can't read")
            continue
        diff = model - value
        kind = role if role in ("setup", "hold", "output") else "clock"
        if abs(diff) > abs(worst.get(kind, (0, ""))[0]):
            worst[kind] = (diff, f"{port} {edge}")
        worst.setdefault(kind, (0.0, ""))
        allowed = tolerance(value) + wires.get(key, 0.0)
        if abs(diff) > allowed:
            fail(f"{label}: model {model:.2f} ps, design {value:.2f} ps ({where}), off by {diff:+.2f}, "
                 f"tolerance {allowed:.2f}")
    for port in ref["constant"]:
        if any(k[0] == port for k in arcs):
            fail(f"{name}: {port} has arcs, but case analysis holds it at {ref['constant'][port]}")
    compared = sum(1 for k in expected if k in arcs)
    note(f"Liberty {corner}: {compared} arcs compared; worst model - design: " +
         ", ".join(f"{k} {v[0]:+.2f} ps ({v[1]})" for k, v in sorted(worst.items())))
    # The conventions' sizes, for the integration notes.
    for variant, what in (("derated", "the SDC's derates"), ("signoff", "derates and the SDC's BUFx2 drivers")):
        shift = {}
        for (v, port, role, edge, clock), (value, _) in ref["input"].items():
            if v == variant and ("model", port, role, edge, clock) in ref["input"]:
                d = value - ref["input"][("model", port, role, edge, clock)][0]
                if abs(d) > abs(shift.get(role, (0, ""))[0]):
                    shift[role] = (d, port)
        for (v, port, edge, clock), (late, early, _, _) in ref["output"].items():
            if v == variant and ("model", port, edge, clock) in ref["output"]:
                d = late - ref["output"][("model", port, edge, clock)][0]
                if abs(d) > abs(shift.get("output", (0, ""))[0]):
                    shift["output"] = (d, port)
        for (v, clock, edge), values in ref["latency"].items():
            if v == variant and ("model", clock, edge) in ref["latency"]:
                d = values[1] - ref["latency"][("model", clock, edge)][1]
                if abs(d) > abs(shift.get("latest insertion", (0, ""))[0]):
                    shift["latest insertion"] = (d, clock)
        if shift:
            note(f"  {corner} with {what}, largest change: " +
                 ", ".join(f"{k} {v[0]:+.2f} ps ({v[1]})" for k, v in sorted(shift.items())))
    spread = max(((late - early, port) for (v, port, edge, clock), (late, early, _, _) in ref["output"].items()
                  if v == "model"), default=(0.0, ""))
    longest = max(((wire, port) for (v, port, edge, clock), (_, _, _, wire) in ref["output"].items()
                   if v == "model"), default=(0.0, ""))
    note(f"  {corner} longest wire from an output's driver to its pin: {longest[0]:.2f} ps ({longest[1]}), "
         f"added to that arc's tolerance")
    note(f"  {corner} clock to output, late less early path in the design: up to {spread[0]:.2f} ps ({spread[1]}); "
         f"the model holds the late one")
    for (v, clock, edge), (early, late, sinks, first, last) in sorted(ref["latency"].items()):
        if v == "model" and edge == "rise":
            note(f"  {corner} {clock} insertion, no derates, ideal edge at the port: {early:.1f} to {late:.1f} ps "
                 f"over {sinks} clock pins")


# SDC ------------------------------------------------------------------------------------------------------------

def check_sdc(views, root, def_pins, components):
    ports = {p: v["direction"] for p, v in def_pins.items() if v["use"] == "signal"}
    flow_records = {}
    with tempfile.NamedTemporaryFile("w", suffix=".ports", delete=False) as stream:
        for port, direction in sorted(ports.items()):
            stream.write(f"{port} {direction}\n")
        ports_file = stream.name
    try:
        for mode in MODES:
            view = os.path.join(views, f"acq_{mode}.sdc")
            if not need(view):
                continue
            result = subprocess.run(["tclsh", os.path.join(root, "scripts/check_views_sdc.tcl"), ports_file, mode,
                                     os.path.join(root, "flow/acq.sdc"), view], capture_output=True, text=True)
            lines = result.stdout.splitlines()
            if result.returncode or not lines or lines[-1] != "end":
                fail(f"SDC {mode}: scripts/check_views_sdc.tcl stopped: {result.stderr.strip()[:300]}")
                continue
            records = {"flow": set(), "view": set()}
            references = set()
            for line in lines[:-1]:
                side, _, rest = line.partition(" ")
                if rest.startswith("unparsed "):
                    fail(f"SDC {mode}: unparsed in {'flow/acq.sdc' if side == 'flow' else os.path.basename(view)}: "
                         f"{rest[9:]}")
                elif rest.startswith("reference_pin "):
                    references.add(tuple(rest.split()[1:3]))
                else:
                    records[side].add(rest)
            flow_records[mode] = records["flow"]
            for record in sorted(records["flow"] - records["view"]):
                fail(f"SDC {mode}: flow/acq.sdc has '{record}', {os.path.basename(view)} not")
            for record in sorted(records["view"] - records["flow"]):
                fail(f"SDC {mode}: {os.path.basename(view)} has '{record}', flow/acq.sdc not")
            for clock, pin in sorted(references):
                instance, _, terminal = pin.rpartition("/")
                if instance not in components or terminal not in ("CLK", "clk"):
                    fail(f"SDC {mode}: the reference pin {pin} of {clock} is no register clock pin of the final DEF")
            kinds = {}
            for record in records["view"]:
                kinds[record.split()[0]] = kinds.get(record.split()[0], 0) + 1
            clocks = sorted(r for r in records["view"] if r.startswith("clock "))
            case = sorted(r for r in records["view"] if r.startswith("case "))
            note(f"SDC {mode}: {os.path.basename(view)} equals flow/acq.sdc in ACQ_MODE={mode} over "
                 f"{sum(kinds.values())} constraints ({', '.join(f'{v} {k}' for k, v in sorted(kinds.items()))}); "
                 f"{'; '.join(clocks)}; {'; '.join(case)}; reference pins {', '.join(sorted(p for _, p in references))}"
                 if not any(f.startswith(f"SDC {mode}") for f in failures) else f"SDC {mode}: checked")
    finally:
        os.unlink(ports_file)
    if set(flow_records) == set(MODES):
        def pick(mode, prefix):
            return sorted(r for r in flow_records[mode] if r.startswith(prefix))
        if pick("func", "case scan_en") == pick("shift", "case scan_en") or \
           pick("func", "clock clk ") == pick("shift", "clock clk "):
            fail("SDC: flow/acq.sdc gives the same scan_en case or clk period in func and shift: ACQ_MODE is not read")


# MAIN -----------------------------------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True)
    parser.add_argument("--ref", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--report")
    args = parser.parse_args()
    def_path = args.def_path or os.path.join(args.views, "6_final.def")
    files = [def_path, os.path.join(args.views, "acq.lef")] + \
            [os.path.join(args.views, f"acq_{c}.lib") for c in CORNERS] + \
            [os.path.join(args.views, f"acq_{m}.sdc") for m in MODES] + \
            [os.path.join(args.ref, f"ref_{c}.tsv") for c in CORNERS] + \
            [os.path.join(args.root, f) for f in ("flow/acq.sdc", "flow/pins.tcl", "scripts/check_floorplan.tcl",
                                                  "signoff/acq.toml")]
    present = {f: need(f) for f in files}
    if present[def_path]:
        die, def_pins, components = read_def(def_path)
        note(f"DEF: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(def_pins)} pins, "
             f"{len(components)} components")
        lef = os.path.join(args.views, "acq.lef")
        if present[lef]:
            check_lef(lef, die, def_pins, args.root)
        clock_ports = {"clk": "clk", "reg_clk": "reg_clk"}
        for corner in CORNERS:
            lib, ref = os.path.join(args.views, f"acq_{corner}.lib"), os.path.join(args.ref, f"ref_{corner}.tsv")
            if present[lib] and present[ref]:
                check_liberty(lib, ref, corner, def_pins, clock_ports)
        check_sdc(args.views, args.root, def_pins, components)
    verdict = (f"CHECK VIEWS FAIL: {len(failures)} mismatches" if failures else
               f"CHECK VIEWS PASS: LEF, Liberty at {', '.join(CORNERS)} and SDC of {', '.join(MODES)} match the "
               f"routed design (tolerance {TOLERANCE_PS} ps, at outputs plus the pin's wire delay)")
    print(verdict)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(notes + [f"CHECK VIEWS FAIL: {f}" for f in failures] + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
