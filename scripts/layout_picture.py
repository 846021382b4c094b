#!/usr/bin/env python3
# Layout picture by unit
import glob
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 5, 9):
    sys.exit("usage: layout_picture.py PLATFORM_DIR DEF PNG [HIGHLIGHT_REGEX [X0 Y0 X1 Y1]]")
platform, def_path, png_path = sys.argv[1:4]
highlight = re.compile(sys.argv[4]) if len(sys.argv) > 4 else None
window = [float(value) for value in sys.argv[5:9]] if len(sys.argv) == 9 else None

# read cell and macro sizes from the LEF views
size = {}
for lef in glob.glob(platform + "/lef/*.lef"):
    name = None
    for line in open(lef):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            size[name] = (float(match.group(1)), float(match.group(2)))
if not size:
    sys.exit(f"layout_picture: no LEF sizes under {platform}/lef")

# read the placed components
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top")
layer_of = {}


def layer(unit):
    if unit not in layer_of:
        layer_of[unit] = layout.layer(len(layer_of) + 1, 0, unit)
    return layer_of[unit]


# draw each cell in the colour of its unit
count = 0
pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
for match in re.finditer(pattern, components):
    name, master, x, y, orient = match.groups()
    if master not in size:
        continue
    width, height = size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith(("FILLER", "DECAP")):
        continue
    if highlight and highlight.search(name):
        unit = "highlighted"
    elif master.startswith("fakeram"):
        unit = "macros"
    elif master.startswith("TAPCELL"):
        unit = "taps"
    elif name.startswith(("clkbuf", "clkload", "clk_walk", "clk_cfg")):
        unit = "clock tree"
    elif name.startswith("u_reset"):
        unit = "resets"
    elif re.match(r"[^\\]+/", name):
        unit = name.split("/")[0]
    else:
        unit = "top level"
    x0 = int(x) / units
    y0 = int(y) / units
    top.shapes(layer(unit)).insert(db.DBox(x0, y0, x0 + width, y0 + height))
    count += 1
if count == 0:
    sys.exit(f"layout_picture: no placed component in {def_path}")
top.shapes(layer("die")).insert(db.DBox(*die))
print(f"layout_picture: {count} components")

# colour the layers and save
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#000000", "#aec7e8", "#ffbb78", "#98df8a"]
fixed_colors = {"macros": "#808080", "taps": "#d0d0d0", "die": "#000000", "u_slots": "#1f77b4",
                "u_fill": "#8c564b", "u_decode_fill": "#d62728", "u_read": "#bcbd22", "u_lookup": "#e377c2",
                "u_decode_lookup": "#9467bd", "u_regs": "#000000", "u_cfg_bridge": "#2ca02c",
                "clock tree": "#ff7f0e", "top level": "#17becf", "resets": "#ffbb78",
                "highlighted": "#ff0000"}
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for index, (unit, layer_index) in enumerate(sorted(layer_of.items(), key=lambda item: (item[0] == "highlighted", item[1]))):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer_index).layer}/0"
    color = fixed_colors.get(unit, palette[index % len(palette)])
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if unit == "die" else 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
    print(f"layout_picture: {unit} {color}")
view.max_hier()
if window:
    view.zoom_box(db.DBox(*window))
    view.save_image(png_path, 1200, 900)
else:
    view.zoom_fit()
    view.save_image(png_path, 1600, 580)
print(f"layout_picture: wrote {png_path}")
