"""Draws the placement of a DEF into a PNG with KLayout: macros, and standard cells coloured by unit."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

source, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

UNITS = [
    ("u_sum_in", "#1f77b4"),
    ("u_survivor", "#d62728"),
    ("u_traceback", "#ff7f0e"),
    ("u_wipe", "#bcbd22"),
    ("u_fft", "#2ca02c"),
    ("u_result_out", "#9467bd"),
    ("u_mbist", "#8c564b"),
    ("u_regs", "#e377c2"),
    ("u_cfg_port", "#e377c2"),
]
OTHER = "#a0a0a0"
MACRO = "#404040"

# SIZES
sizes = {}
for name in os.listdir(os.path.join(platform, "lef")):
    if name.endswith(".lef"):
        text = open(os.path.join(platform, "lef", name)).read()
        for macro, w, h in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(w), float(h))

# PLACEMENT
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not components:
    sys.exit(f"no COMPONENTS in {source}")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("acq")
layers = {}
for label, colour in UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000")]:
    layers.setdefault(colour, layout.layer(len(layers) + 1, 0))

top.shapes(layers["#000000"]).insert(db.DBox(*die))
placed = 0
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
    if master not in sizes:
        sys.exit(f"no LEF size for {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = int(x) / units, int(y) / units
    if master.startswith("fake"):
        colour = MACRO
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        colour = next((c for prefix, c in UNITS if name.lstrip("\\").startswith(prefix)), OTHER)
    top.shapes(layers[colour]).insert(db.DBox(x0, y0, x0 + w, y0 + h))
    placed += 1

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for colour, layer in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer + 1}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if colour != "#000000" else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print(f"wrote {picture}: {placed} instances")
