#!/usr/bin/env python3
import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

CORNERS = ['SS', 'TT', 'FF']
MODES = ['func', 'shift', 'free']
MARGINS = {'cts': 15.0, 'route': 20.0}
KINDS = ['scan shift hop', 'functional register to register', 'input port to register', 'macro pin', 'other']
UNITS = [
    ('u_sum_in/u_soft_symbol', 'u_sum_in/u_soft_symbol'),
    ('u_sum_in', 'u_sum_in'),
    ('u_survivor/u_acs_array', 'u_survivor/u_acs_array'),
    ('u_survivor/u_bmu', 'u_survivor/u_bmu'),
    ('u_survivor/u_symbol_fetch', 'u_survivor/u_symbol_fetch'),
    ('u_survivor', 'u_survivor'),
    ('u_traceback', 'u_traceback'),
    ('u_wipe', 'u_wipe'),
    ('u_fft/u_peak', 'u_fft/u_peak'),
    ('u_fft', 'u_fft'),
    ('u_result_out', 'u_result_out'),
    ('u_regs', 'u_regs'),
    ('u_cfg_port', 'u_cfg_port'),
    ('u_mbist', 'u_mbist'),
    ('u_corr_bank', 'SRAM wrappers'),
    ('u_sym_bank', 'SRAM wrappers'),
    ('u_surv_bank', 'SRAM wrappers'),
    ('u_fft_bank', 'SRAM wrappers'),
    ('u_core_rst_sync', 'reset synchronizers'),
    ('u_port_rst_sync', 'reset synchronizers'),
]


def clean(name):
    return name.replace('\\', '')


def instance_of(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def unit_of(pin):
    if '/' not in pin:
        return 'top (ports)'
    name = instance_of(pin)
    for prefix, unit in UNITS:
        if name.startswith(prefix + '/') or name.startswith(prefix + '['):
            return unit
    return 'top'


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


# PROBE FILES
# Endpoints near hold: {endpoint: {(mode, corner): (slack, launch, capture, start kind, end kind, start)}}.
def read_endpoints(path):
    endpoints = collections.defaultdict(dict)
    for line in open(path):
        fields = line.split()
        if len(fields) != 9:
            continue
        mode, corner, slack, launch, capture, start_kind, end_kind, start, end = fields
        endpoints[clean(end)][(mode, corner)] = (float(slack), float(launch), float(capture), start_kind, end_kind,
                                                 clean(start))
    return endpoints


# Cells added by a repair: {name: (master, driver, reached endpoints, loads)}.
def read_added(path):
    cells = {}
    for line in open(path):
        fields = [clean(field) for field in line.split()]
        if len(fields) < 4 or ':' not in fields:
            continue
        colon = fields.index(':')
        cells[fields[0]] = (fields[1], fields[2], fields[3:colon], fields[colon + 1:])
    return cells


def path_kind(record, endpoint):
    slack, launch, capture, start_kind, end_kind, start = record
    if start_kind == 'macro' or end_kind == 'macro':
        return 'macro pin'
    if start_kind == 'port' and end_kind == 'register':
        return 'input port to register'
    if start_kind == 'register' and end_kind == 'register':
        return 'scan shift hop' if endpoint.endswith('/SI') else 'functional register to register'
    return 'other'


def mode_class(needed):
    modes = {mode for mode, corner in needed}
    if 'func' in modes and 'shift' in modes:
        return 'func and shift'
    if 'func' in modes:
        return 'func only'
    if 'shift' in modes:
        return 'shift only'
    if 'free' in modes:
        return 'only with scan_en free'
    return 'none under the margin'


def corner_class(needed):
    corners = [corner for corner in CORNERS if any(key[1] == corner for key in needed)]
    return ', '.join(corners) if corners else 'none'


# BUFFERS BY PATH
# Each buffer counts once, for the endpoint beyond it with the worst slack before the repair.
def classify(stage, folder):
    margin = MARGINS[stage]
    endpoints = read_endpoints(folder / f'{stage}_before.txt')
    cells = read_added(folder / f'{stage}_added.txt')
    buffers = []
    for name, (master, driver, reached, loads) in cells.items():
        best = None
        for load in reached:
            if load not in endpoints:
                continue
            worst = min(record[0] for record in endpoints[load].values())
            if best is None or worst < best[1]:
                best = (load, worst)
        if best is None:
            buffers.append({'name': name, 'master': master, 'kind': 'other', 'unit': 'unknown', 'needed': set(),
                            'endpoint': None, 'records': {}})
            continue
        load = best[0]
        records = endpoints[load]
        representative = min(records.values(), key=lambda record: record[0])
        needed = {key for key, record in records.items() if record[0] < margin}
        buffers.append({'name': name, 'master': master, 'kind': path_kind(representative, load),
                        'unit': unit_of(load), 'needed': needed, 'endpoint': load, 'records': records})
    return buffers, endpoints


def buffers_tables(stages):
    out = []
    rows = []
    for kind in KINDS:
        counts = [sum(1 for buffer in buffers if buffer['kind'] == kind) for buffers, _ in stages.values()]
        rows.append([kind] + [f'{count:,}' for count in counts] + [f'{sum(counts):,}'])
    totals = [len(buffers) for buffers, _ in stages.values()]
    rows.append(['total'] + [f'{count:,}' for count in totals] + [f'{sum(totals):,}'])
    out.append(table(['path'] + list(stages) + ['both'], rows))

    classes = ['func and shift', 'func only', 'shift only', 'only with scan_en free', 'none under the margin']
    rows = []
    for kind in KINDS:
        row = [kind]
        for mode in classes:
            row.append(sum(1 for buffers, _ in stages.values() for buffer in buffers
                           if buffer['kind'] == kind and mode_class(buffer['needed']) == mode))
        rows.append([str(cell) for cell in row])
    out.append(table(['path'] + classes, rows))

    rows = []
    corner_sets = sorted({corner_class(buffer['needed']) for buffers, _ in stages.values() for buffer in buffers})
    for corners in corner_sets:
        row = [corners]
        for buffers, _ in stages.values():
            row.append(sum(1 for buffer in buffers if corner_class(buffer['needed']) == corners))
        rows.append([str(cell) for cell in row])
    out.append(table(['corners under the margin'] + list(stages), rows))

    units = collections.Counter()
    unit_kinds = collections.defaultdict(collections.Counter)
    for buffers, _ in stages.values():
        for buffer in buffers:
            units[buffer['unit']] += 1
            unit_kinds[buffer['unit']][buffer['kind']] += 1
    rows = []
    for unit, count in units.most_common():
        rows.append([unit, f'{count:,}'] + [str(unit_kinds[unit][kind]) for kind in KINDS[:4]])
    out.append(table(['unit', 'buffers', 'scan hop', 'reg to reg', 'port', 'macro'], rows))
    return '\n\n'.join(out)


# SLACK BEFORE REPAIR
# Per path kind, corner and mode, over the endpoints that got buffers: worst and median slack, in ps.
def slack_table(stage, buffers):
    rows = []
    for kind in KINDS:
        chosen = {buffer['endpoint']: buffer['records'] for buffer in buffers
                  if buffer['kind'] == kind and buffer['endpoint']}
        if not chosen:
            continue
        for mode in MODES:
            row = [kind, mode, str(len(chosen))]
            for corner in CORNERS:
                values = [records[(mode, corner)][0] for records in chosen.values() if (mode, corner) in records]
                if values:
                    row.append(f'{min(values):+.1f} / {statistics.median(values):+.1f} ({len(values)})')
                else:
                    row.append('over 40')
            rows.append(row)
    return table(['path', 'mode', 'endpoints'] + [f'{corner} worst / median (under 40)' for corner in CORNERS], rows)


# SLACK BINS
# Buffers by the slack at FF, scan_en free, that their endpoint had before the repair, in ps.
def bins_table(stages):
    edges = [-1e9, 0, 5, 10, 15, 20, 1e9]
    labels = ['under 0', '0 to 5', '5 to 10', '10 to 15', '15 to 20', '20 and over']
    rows = []
    for stage, (buffers, endpoints) in stages.items():
        for kind in KINDS:
            values = [buffer['records'][('free', 'FF')][0] for buffer in buffers
                      if buffer['kind'] == kind and ('free', 'FF') in buffer['records']]
            if not values:
                continue
            counts = [sum(1 for value in values if low <= value < high) for low, high in zip(edges, edges[1:])]
            rows.append([stage, kind] + [f'{count:,}' for count in counts])
    return table(['stage', 'path'] + labels, rows)


# STEPS BETWEEN READINGS
# How far each endpoint's FF hold moved from one reading to the next, over the endpoints that both readings
# list: the median and the 1st and 5th percentile (the losses), in ps.
def percentile(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def read_final_endpoints(path):
    endpoints = collections.defaultdict(dict)
    for line in open(path):
        corner, slack, end = line.split()
        endpoints[clean(end)][corner] = float(slack)
    return endpoints


def steps_table(probe, final, stages):
    readings = {
        'tree stage after its repair (placement)': read_endpoints(probe / 'cts' / 'cts_after.txt'),
        'routing stage before its repair (global routes)': read_endpoints(probe / 'route' / 'route_before.txt'),
        'routing stage after its repair (global routes)': read_endpoints(probe / 'route' / 'route_after.txt'),
    }
    series = [(name, {end: records[('free', 'FF')][0] for end, records in endpoints.items()
                      if ('free', 'FF') in records}) for name, endpoints in readings.items()]
    if final:
        extracted = read_final_endpoints(final / 'endpoints.txt')
        series.append(('final database, extracted, func', {end: corners['FF'] for end, corners in extracted.items()
                                                          if 'FF' in corners}))
    rows = []
    for (first, before), (second, after) in zip(series, series[1:]):
        shared = [after[end] - before[end] for end in before if end in after]
        if not shared:
            continue
        rows.append([f'{first} to {second}', f'{len(shared):,}', f'{statistics.median(shared):+.1f}',
                     f'{percentile(shared, 0.05):+.1f}', f'{percentile(shared, 0.01):+.1f}', f'{min(shared):+.1f}'])
    buffered = {stage: {buffer['endpoint'] for buffer in buffers if buffer['endpoint']}
                for stage, (buffers, endpoints) in stages.items()}
    both = buffered['cts'] & buffered['route']
    return (table(['step', 'endpoints', 'median', '5%', '1%', 'worst'], rows) +
            f'\n\nendpoints buffered by the tree stage {len(buffered["cts"]):,}, by the routing stage '
            f'{len(buffered["route"]):,}, by both {len(both):,}')


# SCAN HOP SKEW
# On every scan hop of a database (a register output to the next SI, through buffers only): launch latency
# (early) minus capture latency (late) as the hold check at each corner counts them, the same with the
# timer's common-path credit added back (the timer's skew also has the 8 ps uncertainty taken off), and the
# late arrivals at SS of both clock pins, which leave out the split between early and late derates. Hops are grouped by whether both registers share a leaf buffer, a branch of the tree, or neither.
HOLD_UNCERTAINTY = 8.0
SKEW_EDGES = [-1e9, -40, -30, -20, -10, 0, 10, 1e9]
SKEW_LABELS = ['under -40', '-40 to -30', '-30 to -20', '-20 to -10', '-10 to 0', '0 to 10', '10 and over']


def read_hops(folder):
    hops = {}
    for line in open(folder / 'hops.txt'):
        fields = [clean(field) for field in line.split()]
        pin, source, count, distance = fields[:4]
        if not (source.endswith('/QN') or source.endswith('/Q')) or len(fields) < 12:
            continue
        capture_branch, capture_leaf, capture_late = fields[4], fields[5], float(fields[6])
        launch_branch, launch_leaf, launch_late = fields[8], fields[9], float(fields[10])
        if capture_leaf == launch_leaf:
            relation = 'same leaf'
        elif capture_branch == launch_branch:
            relation = 'same branch'
        else:
            relation = 'other branch'
        hops[pin] = {'source': source, 'buffers': int(count), 'distance': float(distance), 'relation': relation,
                     'late skew': launch_late - capture_late, 'branches': (launch_branch, capture_branch)}
    for corner in CORNERS:
        for line in open(folder / f'hops_{corner}.txt'):
            slack, launch, capture, skew, start, end = line.split()
            hop = hops.get(clean(end))
            if hop:
                difference = float(launch) - float(capture)
                credit = difference - float(skew) - HOLD_UNCERTAINTY
                hop[corner] = (float(slack), difference, difference + credit)
    return hops


def histogram(values):
    return [str(sum(1 for value in values if low <= value < high)) for low, high in zip(SKEW_EDGES, SKEW_EDGES[1:])]


def skew_table(folder):
    hops = read_hops(folder)
    rows = []
    for corner in CORNERS:
        rows.append([f'{corner}, launch minus capture'] + histogram([hop[corner][1] for hop in hops.values()]))
        rows.append([f'{corner}, with common-path credit'] + histogram([hop[corner][2] for hop in hops.values()]))
    rows.append(['SS, late arrivals only'] + histogram([hop['late skew'] for hop in hops.values()]))
    out = [table(['figure'] + SKEW_LABELS, rows)]
    rows = []
    for relation in ['same leaf', 'same branch', 'other branch']:
        chosen = [hop for hop in hops.values() if hop['relation'] == relation]
        if not chosen:
            continue
        buffered = [hop for hop in chosen if hop['buffers']]
        bare = [hop['FF'][0] for hop in chosen if not hop['buffers']]
        rows.append([relation, f'{len(chosen):,}',
                     f'{statistics.median(hop["late skew"] for hop in chosen):+.1f}',
                     f'{statistics.median(hop["FF"][1] for hop in chosen):+.1f}',
                     f'{statistics.median(hop["FF"][2] for hop in chosen):+.1f}',
                     f'{min(hop["FF"][2] for hop in chosen):+.1f}',
                     f'{len(buffered):,}', f'{sum(hop["buffers"] for hop in chosen):,}',
                     f'{statistics.median(bare):+.1f}' if bare else '--',
                     f'{min(hop["FF"][0] for hop in chosen):+.1f}'])
    out.append(table(['hop', 'hops', 'SS late', 'FF launch - capture', 'FF credited', 'FF credited worst',
                      'hops buffered', 'buffers', 'FF slack unbuffered', 'FF slack worst'], rows))
    counts = collections.Counter(min(hop['buffers'], 4) for hop in hops.values())
    out.append('buffers on a hop: ' + ', '.join(f'{"4 or more" if key == 4 else key}: {counts[key]:,}'
                                                for key in sorted(counts)))
    unbuffered = [hop['FF'][0] for hop in hops.values() if not hop['buffers']]
    out.append(f'unbuffered hops {len(unbuffered):,}, FF slack median {statistics.median(unbuffered):+.1f} ps, '
               f'worst {min(unbuffered):+.1f} ps')
    return '\n\n'.join(out)


# MODE-FOLLOWING HOLD
# The final database's functional-mode endpoints split by pin: the worst SI check is what the shift mode
# needs, the worst of the others what the functional mode needs.
def mode_split(folder):
    endpoints = read_final_endpoints(folder / 'endpoints.txt')
    rows = []
    for corner in CORNERS:
        scan = [corners[corner] for end, corners in endpoints.items() if corner in corners and end.endswith('/SI')]
        other = [corners[corner] for end, corners in endpoints.items() if corner in corners
                 and not end.endswith('/SI') and not end.endswith('/SE')]
        rows.append([corner, f'{min(scan):+.1f}', f'{min(other):+.1f}'])
    return table(['corner', 'worst SI check (shift)', 'worst other check (func)'], rows)


# STAGE FIGURES
# Hold WNS as each stage prints it (lines beginning 'stage '), by mode, against sign-off's report.json. The
# per-corner line is scan_en free in the tree and routing stages; the ECO and final stages read the functional
# SDC before it, so there it repeats the func line and is left out.
READINGS = [('cts_tree', 'tree stage, before its repair (placement)'),
            ('cts', 'tree stage, after its repair (placement)'),
            ('route_probe', 'routing stage, after its repair (global routes)'),
            ('route', 'routing stage, end (global routes)'),
            ('eco', 'ECO stage (extracted)'),
            ('final', 'final stage (extracted)')]


def stage_figures(paths):
    figures = {}
    for path in paths:
        if not path.exists():
            continue
        for line in open(path):
            match = re.match(r'stage (\S+): (func|shift) (SS|TT|FF) hold WNS (\S+) ps', line)
            if match:
                figures[(match.group(1), match.group(2), match.group(3))] = float(match.group(4))
                continue
            match = re.match(r'stage (\S+): (SS|TT|FF) setup WNS \S+ ps, TNS \S+ ps, hold WNS (\S+) ps', line)
            if match and match.group(1) not in ('eco', 'final'):
                figures[(match.group(1), 'free', match.group(2))] = float(match.group(3))
    return figures


def stage_table(logs, probe, signoff):
    paths = [logs / f'{log}.log' for log in ['cts', 'route', 'eco', 'final']] + [probe / 'route' / 'route.log']
    figures = stage_figures(paths)
    rows = []
    for key, name in READINGS:
        for mode in MODES:
            values = [figures.get((key, mode, corner)) for corner in CORNERS]
            if any(value is not None for value in values):
                rows.append([name, mode] + ['--' if value is None else f'{value:+.1f}' for value in values])
    if signoff:
        report = json.load(open(signoff))['figures']
        for mode in ['func', 'shift']:
            rows.append(['sign-off (extracted afresh)', mode] +
                        [f'{1000 * report[f"hold_slack_{mode}_{corner}_ns"]:+.1f}' for corner in CORNERS])
    return table(['reading', 'scan_en'] + CORNERS, rows)


# FINAL DATABASE ALONE
# Hold cells by class from the files of hold_paths.tcl on one database, with no stage rerun. A cell counts
# once, in the first class of this order that any of its reached pins gives, and its record lists the others.
CLASSES = [('input_port', 'input port'),
           ('sram_pin', 'SRAM pin'),
           ('hop_within_branch', 'scan hop within a clock branch'),
           ('hop_across_branches', 'scan hop across branches'),
           ('functional', 'functional register to register'),
           ('other', 'other')]
SOURCE_KINDS = {'port', 'register', 'macro', 'logic', '-'}
PIN_KINDS = {'port', 'register', 'si', 'macro', 'logic'}


def fail(message):
    print(f'HOLD CLASSES FAIL: {message}', file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f'{path} is missing')
    lines = open(path).read().splitlines()
    if not lines:
        fail(f'{path} is empty')
    return lines


def unreadable(path, number, line):
    fail(f'{path} line {number} cannot be read: {line.strip()[:120]!r}')


# Hold cells: [(name, master, area, (source, kind, branch), [(pin, kind, branch)])].
def read_reach(path):
    cells = []
    for number, line in enumerate(read_lines(path), 1):
        fields = [clean(field) for field in line.split()]
        if len(fields) < 7 or fields[6] != ':' or (len(fields) - 7) % 3 or fields[4] not in SOURCE_KINDS:
            unreadable(path, number, line)
        pins = [tuple(fields[index:index + 3]) for index in range(7, len(fields), 3)]
        if any(kind not in PIN_KINDS for pin, kind, branch in pins):
            unreadable(path, number, line)
        try:
            area = float(fields[2])
        except ValueError:
            unreadable(path, number, line)
        cells.append((fields[0], fields[1], area, tuple(fields[3:6]), pins))
    return cells


# A pin behind a port counts for the port unless it is a macro pin, and an SI pin that no register launches
# (a chain input through logic) counts as other.
def pin_class(source, kind, branch):
    source_pin, source_kind, source_branch = source
    if kind == 'macro':
        return 'sram_pin'
    if source_kind == 'port':
        return 'input_port'
    if kind == 'si' and source_kind == 'register':
        return 'hop_within_branch' if branch == source_branch else 'hop_across_branches'
    if kind in ('register', 'logic'):
        return 'functional'
    return 'other'


def hold_classes(cells):
    order = [key for key, label in CLASSES]
    records = []
    for name, master, area, source, pins in cells:
        reached = {pin_class(source, kind, branch) for pin, kind, branch in pins}
        if source[1] == 'port':
            reached.add('input_port')
        if not reached:
            reached.add('other')
        reached = sorted(reached, key=order.index)
        records.append({'name': name, 'master': master, 'area': area, 'class': reached[0], 'also': reached[1:]})
    return records


# Scan hops with the clock_branch of both registers, the last two fields of hops.txt.
def read_hop_branches(path):
    hops = []
    for number, line in enumerate(read_lines(path), 1):
        fields = [clean(field) for field in line.split()]
        if len(fields) != 14 or not fields[2].isdigit():
            unreadable(path, number, line)
        hops.append({'pin': fields[0], 'source': fields[1], 'buffers': int(fields[2]),
                     'capture': fields[12], 'launch': fields[13]})
    return hops


def final_only(folder):
    cells = read_reach(folder / 'hold_reach.txt')
    listed = [line for line in read_lines(folder / 'cells.txt') if re.match(r'(\S*/)?hold[0-9]+ ', clean(line))]
    if len(listed) != len(cells):
        fail(f'{len(listed):,} hold cells in cells.txt, {len(cells):,} in hold_reach.txt')
    hops = read_hop_branches(folder / 'hops.txt')
    records = hold_classes(cells)

    with open(folder / 'hold_classes.txt', 'w') as out:
        for record in records:
            also = ' also ' + ','.join(record['also']) if record['also'] else ''
            out.write(f'{record["name"]} {record["master"]} {record["class"]}{also}\n')

    masters = sorted({record['master'] for record in records})
    families = sorted({master.split('_')[0] for master in masters})
    rows = []
    for key, label in CLASSES:
        chosen = [record for record in records if record['class'] == key]
        rows.append([label, f'{len(chosen):,}'] +
                    [f'{sum(1 for record in chosen if record["master"].startswith(family + "_")):,}'
                     for family in families] +
                    [f'{sum(record["area"] for record in chosen):.1f}',
                     f'{sum(1 for record in chosen if record["also"]):,}'])
    rows.append(['total', f'{len(records):,}'] +
                [f'{sum(1 for record in records if record["master"].startswith(family + "_")):,}'
                 for family in families] +
                [f'{sum(record["area"] for record in records):.1f}',
                 f'{sum(1 for record in records if record["also"]):,}'])
    print(table(['class', 'hold cells'] + families + ['area um2', 'also reach a later class'], rows))

    rows = []
    for master in masters:
        chosen = [record for record in records if record['master'] == master]
        rows.append([master, f'{len(chosen):,}', f'{sum(record["area"] for record in chosen):.1f}'])
    print()
    print(table(['master', 'hold cells', 'area um2'], rows))

    labels = dict(CLASSES)
    overlaps = collections.Counter((record['class'], tuple(record['also'])) for record in records if record['also'])
    if overlaps:
        print('\ncells that reach more than one class, counted in the first\n')
        print(table(['counted as', 'also reaches', 'hold cells'],
                    [[labels[first], ', '.join(labels[key] for key in also), f'{count:,}']
                     for (first, also), count in overlaps.most_common()]))

    functional = collections.Counter()
    for (name, master, area, source, pins), record in zip(cells, records):
        if record['class'] == 'functional':
            kinds = {kind for pin, kind, branch in pins} & {'register', 'logic'}
            functional[' and '.join(sorted(kinds))] += 1
    if functional:
        print('\nfunctional cells by the inputs that they reach (register pins, logic gate inputs)\n')
        print(table(['inputs', 'hold cells'], [[kinds, f'{count:,}'] for kinds, count in functional.most_common()]))

    rows = []
    for relation in ['within a branch', 'across branches']:
        chosen = [hop for hop in hops if hop['launch'] != '-' and
                  (hop['launch'] == hop['capture']) == (relation == 'within a branch')]
        buffered = [hop for hop in chosen if hop['buffers']]
        rows.append([relation, f'{len(chosen):,}', f'{len(buffered):,}', f'{len(chosen) - len(buffered):,}',
                     f'{sum(hop["buffers"] for hop in chosen):,}'])
    inputs = [hop for hop in hops if hop['launch'] == '-']
    print('\nscan hops by clock branch (register to register)\n')
    print(table(['hop', 'hops', 'with buffers', 'without', 'buffers on them'], rows))
    print(f'\nchain inputs and other SI pins without a launching register: {len(inputs):,}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--probe', type=pathlib.Path, help='folder with cts/ and route/ probe files')
    parser.add_argument('--final-only', type=pathlib.Path, metavar='DIR',
                        help='hold_paths.tcl output on one database: hold cells by class, without the probe')
    parser.add_argument('--final', type=pathlib.Path, help='hold_paths.tcl output on the final database')
    parser.add_argument('--logs', type=pathlib.Path, help='the build folder logs/')
    parser.add_argument('--signoff', type=pathlib.Path, help="sign-off's report.json")
    arguments = parser.parse_args()
    if arguments.final_only:
        final_only(arguments.final_only)
        return
    if not arguments.probe:
        parser.error('--probe or --final-only is required')

    stages = {}
    for stage in ['cts', 'route']:
        folder = arguments.probe / stage
        if not (folder / f'{stage}_added.txt').exists():
            print(f'HOLD BUFFERS: no probe files in {folder}', file=sys.stderr)
            sys.exit(1)
        stages[stage] = classify(stage, folder)
    print(buffers_tables(stages))
    for stage, (buffers, endpoints) in stages.items():
        print(f'\nslack before the {stage} stage repair, over the endpoints that got buffers\n')
        print(slack_table(stage, buffers))
    print('\nbuffers by the FF slack of their endpoint before the repair, scan_en free\n')
    print(bins_table(stages))
    print('\nsteps of FF hold between readings\n')
    print(steps_table(arguments.probe, arguments.final, stages))
    if arguments.final:
        print('\nscan hops of the final database\n')
        print(skew_table(arguments.final))
        print('\nhold of the final database by the pin that each mode captures\n')
        print(mode_split(arguments.final))
    if arguments.logs:
        print('\nhold WNS by stage, in ps\n')
        print(stage_table(arguments.logs, arguments.probe, arguments.signoff))

if __name__ == '__main__':
    main()
