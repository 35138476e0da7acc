#!/usr/bin/env python3
import argparse
import csv
import math
import os
import struct
import sys
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DIE_UM = (239.76, 159.84)

# Sign-off states the drop of both rails as a share of the typical corner's supply, so VSS is measured
# against 0.7 V as well.
REFERENCE_VOLTS = 0.7

# BUMPS
# The M9 pattern of flow/pdn.tcl puts a VDD pad's two straps 7.5 um left and 2.5 um right of the pad centre,
# and a VSS pad's 2.5 um left and 7.5 um right, so a pad is not centred on the pair of straps it feeds.
PAD_SHIFT_UM = {"VDD": 2.5, "VSS": -2.5}
PAD_UM = 20.0
BUMP_PITCH_UM = 50.0
BUMP_ORIGIN_UM = 25.0

# DRAWING
PIXELS_PER_UM = 3.5
TEXT_SCALE = 2
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
NO_NODE = (215, 215, 215)
OVER_SCALE = (190, 0, 190)

# FONT
# Rows of 5x7 glyphs, top first, the leftmost pixel in bit 4.
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "-": (0x00, 0x00, 0x00, 0x0E, 0x00, 0x00, 0x00),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11),
    "y": (0x00, 0x00, 0x11, 0x11, 0x0F, 0x01, 0x0E),
}


def fail(message):
    print(f"IR PICTURE FAIL: {message}")
    sys.exit(1)


class Parser(argparse.ArgumentParser):
    def error(self, message):
        fail(f"{message}\n{self.format_usage().strip()}")


def colour(fraction):
    if fraction > 1.0:
        return OVER_SCALE
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 190, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    fraction = max(fraction, 0.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def layer_number(name):
    digits = "".join(ch for ch in name if ch.isdigit())
    return int(digits) if digits else None


# CONFIGURATION
def read_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    limit = None
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        try:
            with open(ROOT / include, "rb") as handle:
                limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct", limit)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {include}, included by {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    if sorted(sources) != ["VDD", "VSS"]:
        fail(f"{path}: power.sources names {sorted(sources)}, not VDD and VSS")
    return limit, sources


def bump_centres(net, points, path):
    groups = []
    for layer, x, y in points:
        near = [group for group in groups if any(abs(x - gx) < PAD_UM and abs(y - gy) < PAD_UM for gx, gy in group)]
        merged = [(x, y)]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)

    centres = []
    for group in groups:
        straps = sorted({round(x, 3) for x, _ in group})
        ys = [y for _, y in group]
        if len(straps) != 2:
            fail(f"{path}: the {net} feed points near ({straps[0]:g}, {min(ys):g}) lie on {len(straps)} straps, "
                 f"not on the two under one pad")
        x = (straps[0] + straps[1]) / 2 + PAD_SHIFT_UM[net]
        y = (min(ys) + max(ys)) / 2

        # Site on the bump grid
        i = (x - BUMP_ORIGIN_UM) / BUMP_PITCH_UM
        j = (y - BUMP_ORIGIN_UM) / BUMP_PITCH_UM
        on_grid = abs(i - round(i)) < 1e-3 and abs(j - round(j)) < 1e-3
        if not on_grid or ((round(i) + round(j)) % 2 == 0) != (net == "VDD"):
            fail(f"{path}: the {net} feed points give a pad at ({x:g}, {y:g}), which is no {net} site of the "
                 f"{BUMP_PITCH_UM:g} um bump grid")
        centres.append((x, y))
    return sorted(centres, key=lambda c: (c[1], c[0]))


# NODE VOLTAGES
def read_voltages(path, supply, bin_um, die):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Lines starting with # are skipped, so that a generated test file can name its generator.
    position = [0]

    def lines():
        for number, text in enumerate(handle, start=1):
            position[0] = number
            if not text.startswith("#"):
                yield text

    reader = csv.reader(lines())
    header = next(reader, None)
    if not header:
        fail(f"{path} is empty")
    names = [name.strip().lower() for name in header]
    needed = ["layer", "x location", "y location", "voltage"]
    missing = [name for name in needed if name not in names]
    if missing:
        fail(f"{path}: the header {header} has no column {', '.join(missing)}")
    layer_col, x_col, y_col, v_col = (names.index(name) for name in needed)
    instance_col = names.index("instance") if "instance" in names else None

    bins = {}                                   # (column, row): [layer, worst drop]
    count = 0
    layers = set()
    worst_node = None                           # (drop, x, y, layer)
    worst_instance = None                       # (drop, x, y, instance)
    for row in reader:
        if not row:
            continue
        try:
            layer = layer_number(row[layer_col])
            x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            instance = row[instance_col].replace("\\", "").strip() if instance_col is not None else ""
        except (ValueError, IndexError):
            fail(f"{path}, line {position[0]}: cannot read {row}")
        if layer is None or not all(math.isfinite(v) for v in (x, y, volts)):
            fail(f"{path}, line {position[0]}: cannot read {row}")
        if not (-0.01 <= x <= die[0] + 0.01 and -0.01 <= y <= die[1] + 0.01):
            fail(f"{path}, line {position[0]}: node at ({x:g}, {y:g}) is outside the {die[0]:g} x {die[1]:g} um die")

        drop = abs(volts - supply)
        count += 1
        layers.add(layer)
        if worst_node is None or drop > worst_node[0]:
            worst_node = (drop, x, y, f"M{layer}")
        if instance and (worst_instance is None or drop > worst_instance[0]):
            worst_instance = (drop, x, y, instance)

        # Each bin keeps the worst drop on the lowest layer it holds: M1 rails in the core, the macros' own
        # supply stripes over a macro.
        key = (min(int(x / bin_um), int(die[0] / bin_um - 1e-9)), min(int(y / bin_um), int(die[1] / bin_um - 1e-9)))
        kept = bins.get(key)
        if kept is None or layer < kept[0]:
            bins[key] = [layer, drop]
        elif layer == kept[0] and drop > kept[1]:
            kept[1] = drop
    handle.close()
    if count == 0:
        fail(f"{path} has a header but no node")

    # Sign-off takes the worst drop at a cell or macro pin, so the rows with an instance are preferred.
    worst = worst_instance or worst_node
    return bins, count, sorted(layers), worst


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def box(self, x0, y0, x1, y1, rgb):
        x0, y0 = max(0, int(x0)), max(0, int(y0))
        x1, y1 = min(self.width, int(x1)), min(self.height, int(y1))
        if x1 <= x0:
            return
        line = bytes(rgb) * (x1 - x0)
        for y in range(y0, y1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(line)] = line

    def frame(self, x0, y0, x1, y1, thick, rgb, dash=0):
        x0, y0, x1, y1 = (int(round(v)) for v in (x0, y0, x1, y1))
        for x in range(x0, x1):
            if not dash or (x - x0) // dash % 2 == 0:
                self.box(x, y0, x + 1, y0 + thick, rgb)
                self.box(x, y1 - thick, x + 1, y1, rgb)
        for y in range(y0, y1):
            if not dash or (y - y0) // dash % 2 == 0:
                self.box(x0, y, x0 + thick, y + 1, rgb)
                self.box(x1 - thick, y, x1, y + 1, rgb)

    def ring(self, cx, cy, inner, outer, rgb):
        for y in range(int(cy - outer) - 1, int(cy + outer) + 2):
            for x in range(int(cx - outer) - 1, int(cx + outer) + 2):
                if inner * inner <= (x + 0.5 - cx) ** 2 + (y + 0.5 - cy) ** 2 <= outer * outer:
                    self.box(x, y, x + 1, y + 1, rgb)

    @staticmethod
    def text_width(text, scale=TEXT_SCALE):
        return 6 * scale * len(text) - scale

    def text(self, x, y, text, scale=TEXT_SCALE, rgb=BLACK, backing=None):
        if backing:
            self.box(x - 3, y - 3, x + self.text_width(text, scale) + 3, y + 7 * scale + 3, backing)
        for index, char in enumerate(text):
            for row, bits in enumerate(GLYPHS[char]):
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + (6 * index + column) * scale
                        top = y + row * scale
                        self.box(left, top, left + scale, top + scale, rgb)

    def write_png(self, path):
        stride = 3 * self.width
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        try:
            with open(path, "wb") as out:
                out.write(b"\x89PNG\r\n\x1a\n")
                out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
                out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
                out.write(chunk(b"IEND", b""))
        except OSError as error:
            fail(f"cannot write {path}: {error}")


def tick_step(span, most):
    for step in (0.5, 1, 2, 5, 10, 20, 50, 100):
        if span / step <= most:
            return step
    return 200


def bump_symbol(canvas, x0, y0, x1, y1, net):
    if net == "VDD":
        canvas.frame(x0, y0, x1, y1, 2, BLACK)
    else:
        canvas.frame(x0, y0, x1, y1, 2, WHITE)
        canvas.frame(x0, y0, x1, y1, 2, BLACK, dash=5)


def main():
    parser = Parser(prog="ir_picture.py")
    parser.add_argument("voltages", help="node voltage file of one net, as the sign-off's ir check writes it")
    parser.add_argument("supply", type=float, help="the net's voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--run", default=os.environ.get("IR_RUN"), help="run name in the title (default: $IR_RUN)")
    parser.add_argument("--net", help="net name (default: the file name up to its first dot)")
    parser.add_argument("--bin", type=float, default=3.0, help="bin size in um (default 3)")
    parser.add_argument("--scale-mv", type=float,
                        help="top of the colour scale in mV (default: the ir_drop_pct limit of 0.7 V)")
    parser.add_argument("--config", default=str(ROOT / "signoff/acq.toml"), help="sign-off configuration")
    args = parser.parse_args()

    net = args.net or Path(args.voltages).name.split(".")[0]
    if not args.run:
        fail("no run name: give --run NAME, or IR_RUN=NAME to make ir_pictures")
    for label in (net, args.run):
        unknown = sorted(set(label) - set(GLYPHS))
        if unknown:
            fail(f"the picture's font has no glyph for {''.join(unknown)!r} in {label!r}")
    if not args.bin > 0:
        fail(f"bin of {args.bin:g} um")

    limit_pct, sources = read_config(args.config)
    if net not in sources:
        fail(f"{net} is not a net of power.sources in {args.config}")
    if args.scale_mv is None:
        if limit_pct is None:
            fail(f"no ir_drop_pct limit in the files that {args.config} includes; give --scale-mv")
        args.scale_mv = limit_pct / 100 * REFERENCE_VOLTS * 1000
    if not args.scale_mv > 0:
        fail(f"scale of {args.scale_mv:g} mV")
    pads = {name: bump_centres(name, points, args.config) for name, points in sorted(sources.items())}

    bins, count, layers, worst = read_voltages(args.voltages, args.supply, args.bin, DIE_UM)
    scale = args.scale_mv / 1000

    # LAYOUT
    s = PIXELS_PER_UM
    left, top = 84, 92
    plot_width, plot_height = round(DIE_UM[0] * s), round(DIE_UM[1] * s)
    bar_x = left + plot_width + 34
    bar_width = 22
    width = bar_x + bar_width + 8 + Canvas.text_width("00.0") + 16
    legend_y = top + plot_height + 66
    height = legend_y + 62
    canvas = Canvas(width, height)

    def px(x_um):
        return left + x_um * s

    def py(y_um):
        return top + (DIE_UM[1] - y_um) * s

    # BINS
    for j in range(plot_height):
        y_um = DIE_UM[1] - (j + 0.5) / s
        row = int(y_um / args.bin)
        start = 3 * ((top + j) * width + left)
        line = bytearray()
        for i in range(plot_width):
            kept = bins.get((int((i + 0.5) / s / args.bin), row))
            line += bytes(NO_NODE if kept is None else colour(kept[1] / scale))
        canvas.pixels[start:start + len(line)] = line

    # BUMPS AND FEED POINTS
    for name, centres in pads.items():
        for x, y in centres:
            x0, x1 = max(0.0, x - PAD_UM / 2), min(DIE_UM[0], x + PAD_UM / 2)
            y0, y1 = max(0.0, y - PAD_UM / 2), min(DIE_UM[1], y + PAD_UM / 2)
            bump_symbol(canvas, px(x0), py(y1), px(x1), py(y0), name)
            label_x = round(px(x)) - Canvas.text_width(name) // 2
            canvas.text(label_x, round(py(y + 4.5)) - 7, name, backing=WHITE)
        for _, x, y in sources[name]:
            canvas.box(round(px(x)) - 1, round(py(y)) - 1, round(px(x)) + 2, round(py(y)) + 2, BLACK)

    # WORST POINT
    drop, worst_x, worst_y, where = worst
    cx, cy = px(worst_x), py(worst_y)
    canvas.ring(cx, cy, 8, 12, WHITE)
    canvas.ring(cx, cy, 9, 11, BLACK)
    note = f"{drop * 1000:.1f} mV"
    note_width = Canvas.text_width(note)
    note_x = cx + 18 if cx + 18 + note_width < left + plot_width - 4 else cx - 18 - note_width
    note_y = min(max(cy - 7, top + 6), top + plot_height - 20)
    canvas.text(round(note_x), round(note_y), note, backing=WHITE)

    # DIE OUTLINE AND AXES
    canvas.frame(left - 1, top - 1, left + plot_width + 1, top + plot_height + 1, 1, BLACK)
    x_ticks = [20.0 * k for k in range(int(DIE_UM[0] / 20) + 1) if DIE_UM[0] - 20.0 * k > 10] + [DIE_UM[0]]
    y_ticks = [20.0 * k for k in range(int(DIE_UM[1] / 20) + 1) if DIE_UM[1] - 20.0 * k > 5] + [DIE_UM[1]]
    for x in x_ticks:
        tick = round(px(x))
        canvas.box(tick, top + plot_height + 1, tick + 1, top + plot_height + 8, BLACK)
        label = f"{x:g}"
        canvas.text(tick - Canvas.text_width(label) // 2, top + plot_height + 12, label)
    for y in y_ticks:
        tick = round(py(y))
        canvas.box(left - 8, tick, left - 1, tick + 1, BLACK)
        label = f"{y:g}"
        canvas.text(left - 12 - Canvas.text_width(label), tick - 7, label)
    axis = "x (um)"
    canvas.text(left + (plot_width - Canvas.text_width(axis)) // 2, top + plot_height + 34, axis)
    canvas.text(8, top - 30, "y (um)")

    # COLOUR BAR
    for j in range(plot_height):
        canvas.box(bar_x, top + j, bar_x + bar_width, top + j + 1, colour(1 - (j + 0.5) / plot_height))
    canvas.frame(bar_x - 1, top - 1, bar_x + bar_width + 1, top + plot_height + 1, 1, BLACK)
    step = tick_step(args.scale_mv, 10)
    marks = [step * k for k in range(int(args.scale_mv / step + 1e-9) + 1)]
    marks = [m for m in marks if (args.scale_mv - m) * plot_height / args.scale_mv > 18] + [args.scale_mv]
    for mark in marks:
        tick = round(top + plot_height * (1 - mark / args.scale_mv))
        canvas.box(bar_x + bar_width, tick, bar_x + bar_width + 5, tick + 1, BLACK)
        canvas.text(bar_x + bar_width + 8, tick - 7, f"{mark:g}")
    canvas.box(bar_x, top - 26, bar_x + bar_width, top - 12, OVER_SCALE)
    canvas.text(bar_x + bar_width + 8, top - 26, "OVER")
    canvas.text(bar_x, top - 48, "mV")

    # TITLE
    title = f"{net} {args.supply:g} V   PEAK-CASE STATIC IR DROP   {args.run}"
    canvas.text(8, 8, title)
    subtitle = f"BIN {args.bin:g} um, SCALE 0 TO {args.scale_mv:g} mV, DIE {DIE_UM[0]:g} x {DIE_UM[1]:g} um"
    canvas.text(8, 34, subtitle)

    # LEGEND
    x = 8
    for name in ("VDD", "VSS"):
        bump_symbol(canvas, x, legend_y - 2, x + 28, legend_y + 16, name)
        text = f"{name} BUMP, 20 um PAD"
        canvas.text(x + 38, legend_y, text)
        x += 38 + Canvas.text_width(text) + 30
    canvas.box(x + 12, legend_y + 5, x + 15, legend_y + 8, BLACK)
    canvas.text(x + 26, legend_y, "FEED POINT")
    x += 26 + Canvas.text_width("FEED POINT") + 30
    canvas.box(x, legend_y - 1, x + 22, legend_y + 15, NO_NODE)
    canvas.text(x + 32, legend_y, "NO NODE")
    worst_y_px = legend_y + 32
    canvas.ring(20, worst_y_px + 7, 8, 12, WHITE)
    canvas.ring(20, worst_y_px + 7, 9, 11, BLACK)
    text = (f"WORST {drop * 1000:.1f} mV ({100 * drop / REFERENCE_VOLTS:.2f}% OF {REFERENCE_VOLTS:g} V) "
            f"AT ({worst_x:.2f}, {worst_y:.2f}) um")
    canvas.text(46, worst_y_px, text)

    canvas.write_png(args.picture)
    over = sum(1 for kept in bins.values() if kept[1] > scale)
    print(f"ir picture: {net} {args.run}, {count} nodes on layers {', '.join(f'M{n}' for n in layers)}, "
          f"worst {drop * 1000:.2f} mV ({100 * drop / REFERENCE_VOLTS:.2f}%) at {where} ({worst_x:g}, {worst_y:g}), "
          f"{len(bins)} bins of {args.bin:g} um, {over} over the {args.scale_mv:g} mV scale, "
          f"bumps {len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS, {args.picture}")


if __name__ == "__main__":
    main()
