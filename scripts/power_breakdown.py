#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE = 0.001

# CELL CLASSES
# Clock tree names are checked on the whole instance name, since the tree builder puts the net name, with
# its slashes, into the buffer's name (clkbuf_leaf_3_u_fft/datapath_clk sits at the top level).
CLASSES = (
    "registers",
    "clock gates",
    "tree builder buffers",
    "trunk and macro buffers",
    "single-register delay buffers",
    "branch delay buffers",
    "delay buffers",
    "hold buffers",
    "repair and port buffers",
    "combinational logic",
    "macros",
    "fill and taps",
)
TREE_BUILDER = re.compile(r"^(clkbuf_|clkload\d)")
TRUNK = re.compile(r"^clk_(trunk|macro|split)_?")
DELAY = re.compile(r"(^|/)clk_delay_\d+$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(place|load_slew|wire|input|output|scan_input|rebuffer|split|max_length|fanout)\d+$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fake(ram|regfile)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")


class BreakdownError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise BreakdownError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path}: missing column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
        if not row["instance"] or not row["cell"]:
            raise BreakdownError(f"{path}:{number}: empty instance or cell name")
        for column in COLUMNS[2:]:
            try:
                value = float(fields[index[column]])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: {column} is not a number: {fields[index[column]]!r}")
            if not math.isfinite(value) or value < 0.0:
                raise BreakdownError(f"{path}:{number}: {column} out of range: {value}")
            row[column] = value
        parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
        if abs(parts - row["total_w"]) > 1e-6 * max(abs(row["total_w"]), 1e-12) + 1e-15:
            raise BreakdownError(f"{path}:{number}: total_w {row['total_w']} is not the sum of its parts {parts}")
        rows.append(row)
    if not rows:
        raise BreakdownError(f"{path}: header only, no instance")
    return rows


def read_report(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: not JSON: {error}")
    figures = report.get("figures", {})
    needed = ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw")
    for name in needed:
        if not isinstance(figures.get(name), (int, float)):
            raise BreakdownError(f"{path}: figure {name} missing")
    return figures


def read_groups(path):
    groups = {}
    if not path.is_file():
        return groups
    for line in path.read_text().splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups.setdefault(name, group)
    return groups


def cell_class(instance, cell):
    leaf = instance.rsplit("/", 1)[-1]
    if MACRO.match(cell):
        return "macros"
    if FILL.match(cell):
        return "fill and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if TREE_BUILDER.match(instance):
        return "tree builder buffers"
    if TRUNK.match(instance):
        return "trunk and macro buffers"
    if DELAY.search(instance):
        return "delay buffers"
    if HOLD.match(leaf):
        return "hold buffers"
    if REPAIR.match(leaf):
        return "repair and port buffers"
    return "combinational logic"


def is_clock_tree(instance, cell):
    return bool(TREE_BUILDER.match(instance) or TRUNK.match(instance) or DELAY.match(instance))


def unit_of(instance, cell):
    if is_clock_tree(instance, cell):
        return "clock tree (top level)"
    parts = instance.split("/")
    if len(parts) == 1:
        return "top level"
    unit = "/".join(parts[:2]) if len(parts) > 2 else parts[0]
    return re.sub(r"\[\d+\]", "[*]", unit)


def register_group(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", name)


# DELAY BUFFERS
# A delay buffer that drives a single register clock pin, directly or through more delay buffers, is the
# register's own, and the others delay a branch. The tsv has no connectivity, so the split is read from
# the folder's final netlist. Without it the delay buffers stay in one class.
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s)]*)\s*\)")


def read_netlist(path):
    cells = {}
    pins = {}
    nets = defaultdict(list)
    text = path.read_text()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[name][pin] = net
                nets[net].append((name, pin))
    return cells, pins, nets


def split_delays(rows, netlist):
    if netlist is None:
        return 0
    cells, pins, nets = netlist
    delays = {name for name in cells if DELAY.search(name)}
    own = set()
    registers = 0
    for name in delays:
        source = pins[name].get("A")
        if any(other in delays and pin == "Y" for other, pin in nets.get(source, [])):
            continue
        chain = [name]
        while True:
            loads = [(other, pin) for other, pin in nets.get(pins[chain[-1]].get("Y"), []) if other != chain[-1]]
            if len(loads) != 1:
                break
            other, pin = loads[0]
            if other in delays:
                chain.append(other)
                continue
            if pin == "CLK" and REGISTER.match(cells[other]):
                own.update(chain)
                registers += 1
            break
    for row in rows:
        if row["class"] == "delay buffers":
            row["class"] = "single-register delay buffers" if row["instance"] in own else "branch delay buffers"
    return registers


# HOLD BUFFERS AND LEAVES
# A hold buffer is counted for what its chain of hold buffers ends on. A scan hop ends on SI pins only.
def hold_ends(rows, netlist):
    cells, pins, nets = netlist
    hold = {row["instance"] for row in rows if row["class"] == "hold buffers"}
    sums = defaultdict(Sum)
    for row in rows:
        if row["instance"] not in hold:
            continue
        kinds = set()
        pending = [row["instance"]]
        seen = set()
        while pending:
            name = pending.pop()
            seen.add(name)
            for other, pin in nets.get(pins.get(name, {}).get("Y"), []):
                if other == name or other in seen:
                    continue
                cell = cells.get(other, "")
                if other in hold:
                    pending.append(other)
                elif pin == "SI" and REGISTER.match(cell):
                    kinds.add("scan hop (SI)")
                elif MACRO.match(cell):
                    kinds.add("macro pin")
                elif REGISTER.match(cell):
                    kinds.add("register D or other pin")
                else:
                    kinds.add("logic")
        if not kinds:
            kind = "port or nothing"
        elif len(kinds) > 1:
            kind = "more than one kind"
        else:
            kind = kinds.pop()
        sums[kind].add(row)
    return sums


def leaf_masters(rows, netlist):
    cells, pins, nets = netlist
    leaves = defaultdict(lambda: [Sum(), []])
    for row in rows:
        if not row["instance"].startswith("clkbuf_leaf_"):
            continue
        name = row["instance"]
        loads = [other for other, pin in nets.get(pins.get(name, {}).get("Y"), []) if other != name]
        leaves[row["cell"]][0].add(row)
        leaves[row["cell"]][1].append(len(loads))
    return leaves


# ENABLE FLOPS
# Synthesis names a flop with an enable $_DFFE_, $_SDFFE_ or $_SDFFCE_. With the workload's activity, the
# clock power that gating could save is taken as the clock energy of an idle flop over the clocked cycles
# in which QN does not change. That is an upper bound, because a cycle with the enable high and no change
# counts as idle, and the gate's own power is left out.
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
ENABLE = re.compile(r"\$_S?DFFC?E_")


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in activity:
        raise BreakdownError(f"{path}: no activity of clk")
    return activity


def enable_flops(rows, activity):
    def density(instance, pin):
        return activity.get(instance.replace("/", ".") + "." + pin)

    flops = []
    for row in rows:
        if row["class"] != "registers":
            continue
        clock = density(row["instance"], "CLK")
        change = density(row["instance"], "QN")
        if clock is None or change is None:
            continue
        flops.append((row, clock / 2.0, change))
    idle = sorted(row["internal_w"] / cycles for row, cycles, change in flops
                  if change == 0.0 and cycles > 0.0 and row["cell"] == "SDFHx1_ASAP7_75t_L")
    if not idle:
        return None, {}
    energy = idle[len(idle) // 2]
    groups = defaultdict(lambda: [Sum(), 0.0, 0.0, 0.0])
    for row, cycles, change in flops:
        if not ENABLE.search(row["instance"]):
            continue
        group = groups[register_group(row["instance"])]
        group[0].add(row)
        group[1] += cycles
        group[2] += change
        group[3] += min(row["internal_w"], energy * max(0.0, cycles - change))
    return (energy, len(idle)), groups


class Sum:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row):
        self.count += 1
        self.internal += row["internal_w"]
        self.switching += row["switching_w"]
        self.leakage += row["leakage_w"]

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def table(title, sums, total, order=None):
    keys = order if order else sorted(sums, key=lambda key: -sums[key].total)
    width = max([len(title)] + [len(key) for key in keys])
    print(f"{title:<{width}}  {'cells':>7}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'total':>9}  {'share':>6}")
    for key in keys:
        if key not in sums:
            continue
        value = sums[key]
        share = 100.0 * value.total / total if total else 0.0
        print(f"{key:<{width}}  {value.count:>7,}  {value.internal * 1e3:>9.3f}  {value.switching * 1e3:>9.3f}  "
              f"{value.leakage * 1e3:>9.4f}  {value.total * 1e3:>9.3f}  {share:>5.1f}%")
    whole = Sum()
    for key in keys:
        if key in sums:
            whole.count += sums[key].count
            whole.internal += sums[key].internal
            whole.switching += sums[key].switching
            whole.leakage += sums[key].leakage
    print(f"{'total':<{width}}  {whole.count:>7,}  {whole.internal * 1e3:>9.3f}  {whole.switching * 1e3:>9.3f}  "
          f"{whole.leakage * 1e3:>9.4f}  {whole.total * 1e3:>9.3f}")
    print("(power in mW)")
    print()


def enable_table(idle, groups, clock_cycles, count):
    energy, flops_idle = idle
    flops = sum(group[0].count for group in groups.values())
    power = sum(group[0].total for group in groups.values())
    saving = sum(group[3] for group in groups.values())
    print(f"enable flops: {flops:,} take {power * 1e3:.3f} mW; an idle flop takes {energy * 1e15:.2f} fJ a clocked "
          f"cycle (median of {flops_idle:,} idle SDFHx1_ASAP7_75t_L); gating saves at most {saving * 1e3:.3f} mW "
          f"(estimate)")
    print()
    units = defaultdict(lambda: [0, 0.0, 0.0])
    for name, group in groups.items():
        unit = units[unit_of(name, "")]
        unit[0] += group[0].count
        unit[1] += group[0].total
        unit[2] += group[3]
    width = max(len(unit) for unit in units)
    print(f"{'unit':<{width}}  {'flops':>6}  {'power':>7}  {'at most':>7}")
    for unit, value in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{unit:<{width}}  {value[0]:>6,}  {value[1] * 1e3:>7.3f}  {value[2] * 1e3:>7.3f}")
    print("(power in mW; at most is the saving from gating)")
    print()
    top = sorted(groups, key=lambda key: -groups[key][3])[:count]
    width = max(len(key) for key in top)
    print(f"{'enable group':<{width}}  {'flops':>6}  {'power':>7}  {'clocked':>7}  {'QN a cycle':>10}  {'at most':>7}")
    for key in top:
        value, cycles, change, save = groups[key]
        print(f"{key:<{width}}  {value.count:>6,}  {value.total * 1e3:>7.3f}  "
              f"{cycles / value.count / clock_cycles:>7.3f}  {change / cycles if cycles else 0.0:>10.4f}  "
              f"{save * 1e3:>7.3f}")
    print("(power in mW; clocked is the share of clk cycles that reach the flop, QN a cycle its changes per clocked cycle)")


def check(name, measured, expected):
    if expected <= 0.0 or abs(measured - expected) > TOLERANCE * expected:
        raise BreakdownError(f"{name} {measured:.4f} mW against report.json's {expected:.4f} mW "
                             f"(more than {TOLERANCE * 100:.1f}% apart)")


def main():
    parser = argparse.ArgumentParser(description="Logic power of a sign-off folder by unit, cell class and register group.")
    parser.add_argument("signoff", type=Path, help="sign-off folder of the block (holds report.json and power/)")
    parser.add_argument("--top", type=int, default=25, help="register groups to list")
    arguments = parser.parse_args()

    try:
        figures = read_report(arguments.signoff / "report.json")
        rows = read_instances(arguments.signoff / "power" / "instances.tsv")
        groups = read_groups(arguments.signoff / "power" / "clocks.log")
        netlist_path = arguments.signoff / "layout" / "final.v"
        netlist = read_netlist(netlist_path) if netlist_path.is_file() else None

        for row in rows:
            row["class"] = cell_class(row["instance"], row["cell"])
        delayed = split_delays(rows, netlist)
        logic = [row for row in rows if row["class"] != "macros"]
        logic_total = sum(row["total_w"] for row in logic) * 1e3
        expected = figures["power_mw"] - figures["macro_power_mw"]
        check("logic power", logic_total, expected)

        # SIGN-OFF GROUPS
        # Sign-off's own grouping comes from the GROUP lines of its clock log, when the folder holds it.
        group_sums = defaultdict(Sum)
        if groups:
            for row in logic:
                group_sums[groups.get(row["instance"], "combinational")].add(row)
            for group in ("clock", "sequential", "combinational"):
                check(f"{group} group", group_sums[group].total * 1e3, figures[f"{group}_power_mw"])
    except BreakdownError as error:
        fail(str(error))

    macro_leakage = sum(row["leakage_w"] for row in rows if row["class"] == "macros") * 1e3
    print(f"sign-off folder: {arguments.signoff}")
    print(f"total {figures['power_mw']:.2f} mW, macros {figures['macro_power_mw']:.2f} mW, "
          f"logic {logic_total:.2f} mW (report.json {expected:.2f} mW)")
    print(f"leakage {figures['leakage_power_mw']:.2f} mW, of which macros {macro_leakage:.2f} mW "
          f"and logic {figures['leakage_power_mw'] - macro_leakage:.2f} mW")
    if netlist is None:
        print("no layout/final.v, so the delay buffers are not split by what they drive")
    else:
        print(f"{delayed:,} registers have delay buffers of their own")
    print()

    if groups:
        table("sign-off group", group_sums, logic_total / 1e3, ["clock", "sequential", "combinational"])

    units = defaultdict(Sum)
    classes = defaultdict(Sum)
    for row in logic:
        units[unit_of(row["instance"], row["cell"])].add(row)
        classes[row["class"]].add(row)
    table("unit", units, logic_total / 1e3)
    table("cell class", classes, logic_total / 1e3, [name for name in CLASSES if name != "macros"])

    registers = defaultdict(Sum)
    for row in logic:
        if row["class"] == "registers":
            registers[register_group(row["instance"])].add(row)
    top = sorted(registers, key=lambda key: -registers[key].total)[:arguments.top]
    width = max([len("register group")] + [len(key) for key in top])
    print(f"{'register group':<{width}}  {'flops':>6}  {'total':>8}  {'per flop':>9}")
    for key in top:
        value = registers[key]
        print(f"{key:<{width}}  {value.count:>6,}  {value.total * 1e3:>8.3f}  {value.total / value.count * 1e6:>9.3f}")
    print(f"(total in mW, per flop in uW; {len(top)} of {len(registers)} groups)")
    print()

    if netlist is not None:
        table("hold buffers end on", hold_ends(logic, netlist), logic_total / 1e3)
        leaves = leaf_masters(logic, netlist)
        print(f"{'leaf master':<24}  {'leaves':>6}  {'fanout':>6}  {'min':>4}  {'max':>4}  {'internal':>9}  "
              f"{'switching':>9}  {'total':>8}")
        for cell, (value, fanouts) in sorted(leaves.items()):
            print(f"{cell:<24}  {value.count:>6,}  {sum(fanouts) / len(fanouts):>6.1f}  {min(fanouts):>4}  "
                  f"{max(fanouts):>4}  {value.internal * 1e3:>9.3f}  {value.switching * 1e3:>9.3f}  "
                  f"{value.total * 1e3:>8.3f}")
        print("(power in mW)")
        print()

    activity_path = arguments.signoff / "activity" / "activity.tcl"
    if activity_path.is_file():
        try:
            activity = read_activity(activity_path)
        except BreakdownError as error:
            fail(str(error))
        idle, groups = enable_flops(logic, activity)
        if idle:
            enable_table(idle, groups, activity["clk"] / 2.0, arguments.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
