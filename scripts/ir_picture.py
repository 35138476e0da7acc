#!/usr/bin/env python3
"""Draws the static IR drop of one supply net into a PNG.

Usage: ir_picture.py VOLTAGE_CSV SUPPLY_VOLTS PICTURE [BIN_UM] [SCALE_MV]

VOLTAGE_CSV is the node voltage file that the sign-off's ir check writes for the net (one row a node, with
columns for the layer, x and y in um and the voltage). For a supply net the drop is SUPPLY_VOLTS minus the
node voltage; for a ground net (SUPPLY_VOLTS given as 0) it is the node voltage. The die is cut into square
bins of BIN_UM (default 3 um, a little more than the spacing of the M1 nodes along the rows), and each bin
is painted with the worst drop of its nodes on the lowest layer in the file, from blue (no drop) through
green and yellow to red (SCALE_MV, default the worst drop found). Bins without a node stay white. A colour
bar runs along the bottom. Only the Python standard library is used, so that the picture can be drawn
wherever the flow runs.

The script fails, with a message and exit status 1, on a missing or empty file, a header without the needed
columns, or a row that cannot be read.
"""
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"IR PICTURE FAIL: {message}")
    sys.exit(1)


def column(header, *keys):
    for index, name in enumerate(header):
        lowered = name.strip().lower()
        if any(lowered == key or lowered.startswith(key) for key in keys):
            return index
    return None


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0.0, (40, 60, 200)), (0.25, (0, 190, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[y] for v in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        fail("usage: ir_picture.py VOLTAGE_CSV SUPPLY_VOLTS PICTURE [BIN_UM] [SCALE_MV]")
    source, supply, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
    scale_mv = float(sys.argv[5]) if len(sys.argv) > 5 else None
    try:
        handle = open(source, newline="")
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    reader = csv.reader(handle)
    header = next(reader, None)
    if not header:
        fail(f"{source} is empty")
    x_col = column(header, "x")
    y_col = column(header, "y")
    v_col = column(header, "voltage", "v")
    layer_col = column(header, "layer")
    if None in (x_col, y_col, v_col):
        fail(f"{source}: no x, y or voltage column in the header {header}")

    nodes = []
    for number, row in enumerate(reader, start=2):
        if not row:
            continue
        try:
            layer = row[layer_col].strip() if layer_col is not None else ""
            nodes.append((layer, float(row[x_col]), float(row[y_col]), float(row[v_col])))
        except (ValueError, IndexError):
            fail(f"{source}, line {number}: cannot read {row}")
    if not nodes:
        fail(f"{source} has no node")

    # The lowest layer in the file is where the cells draw their current.
    def layer_number(name):
        digits = "".join(ch for ch in name if ch.isdigit())
        return int(digits) if digits else 0

    lowest = min((layer_number(n[0]) for n in nodes))
    cell_nodes = [n for n in nodes if layer_number(n[0]) == lowest]
    drops = [(x, y, (supply - v) if supply > 0 else v) for _, x, y, v in cell_nodes]
    worst = max(d for _, _, d in drops)
    scale = (scale_mv / 1000.0) if scale_mv else worst
    if scale <= 0:
        scale = 1e-6

    x0 = min(x for x, _, _ in drops)
    y0 = min(y for _, y, _ in drops)
    x1 = max(x for x, _, _ in drops)
    y1 = max(y for _, y, _ in drops)
    columns = int((x1 - x0) / bin_um) + 1
    rows = int((y1 - y0) / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x, y, d in drops:
        i, j = int((y - y0) / bin_um), int((x - x0) / bin_um)
        if grid[i][j] is None or d > grid[i][j]:
            grid[i][j] = d

    zoom = max(1, int(900 / columns))
    bar = 24
    width, height = columns * zoom, rows * zoom + bar + 6
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for i in range(rows):
        for j in range(columns):
            if grid[i][j] is None:
                continue
            rgb = colour(grid[i][j] / scale)
            for dy in range(zoom):
                line = pixels[(rows - 1 - i) * zoom + dy]
                for dx in range(zoom):
                    line[j * zoom + dx] = rgb
    for x in range(width):
        rgb = colour(x / (width - 1))
        for y in range(rows * zoom + 6, height):
            pixels[y][x] = rgb
    write_png(picture, width, height, pixels)
    print(f"ir picture: {len(cell_nodes)} nodes on layer {lowest}, worst drop {worst * 1000:.2f} mV, "
          f"scale 0 to {scale * 1000:.2f} mV, {columns} x {rows} bins of {bin_um} um, {picture}")


if __name__ == "__main__":
    main()
