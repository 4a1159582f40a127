# Map of a top's floorplan from its final DEF, drawn by KLayout: the
# partitions and SRAMs as outlined blocks, the top's own logic cells in one
# colour, its fill, taps and decaps in a pale one, so that the channels
# between the blocks and the logic in them can be told apart.
#   level_map_png.py DEF PNG --lef FILE ... [--width N] [--title TEXT]
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--title", default="")
args = parser.parse_args()

# cell sizes from the LEF views
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None

# die, units and components of the DEF
units = None
die = None
components = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = component.match(line)
            if match:
                components.append(match.groups())
if units is None or die is None or not components:
    sys.exit(f"level_map_png: no units, die area or placed components in {args.def_file}")

missing = sorted({master for _, master, *_ in components if master not in sizes})
if missing:
    sys.exit(f"level_map_png: no LEF size for {', '.join(missing[:5])}")


def kind(master):
    if master.startswith(("cma_lane", "cma_update")):
        return "partition"
    if master.startswith("fakeram"):
        return "sram"
    if re.match(r"(FILLER|TAPCELL|DECAP)", master):
        return "fill"
    return "logic"


layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "fill", "logic", "sram", "partition", "label"], 1)}
top.shapes(layers["die"]).insert(db.Box(*die))
counts = {}
for name, master, x, y, orient in components:
    width, height = sizes[master]
    w, h = round(width * units), round(height * units)
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    x, y = int(x), int(y)
    group = kind(master)
    counts[group] = counts.get(group, 0) + 1
    top.shapes(layers[group]).insert(db.Box(x, y, x + w, y + h))
    if group == "partition":
        text = db.Text(name, db.Trans(db.Point(x + w // 2, y + h // 2)))
        text.halign = 1
        text.valign = 1
        top.shapes(layers["label"]).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
index = view.show_layout(layout, False)
view.active_cellview_index = index
style = {
    "die": ("#000000", 1, "#ffffff", 1),
    "fill": ("#e8e8e8", 0, "#e8e8e8", 0),
    "logic": ("#c0392b", 0, "#c0392b", 0),
    "sram": ("#1f4e9c", 2, "#9db7e0", 0),
    "partition": ("#1e7b3a", 2, "#b9e2c4", 0),
    "label": ("#000000", 1, "#000000", 0),
}
for name, (frame, width, fill, dither) in style.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = dither
    props.width = width
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(200, int(args.width * box.height() / max(box.width(), 1e-6)))
view.save_image(args.png, args.width, height)
print(f"level_map_png: {args.png}: " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)))
