"""Draws a level's macros and the gcells that global routing left over capacity (run in KLayout)."""
import re
import tempfile
from pathlib import Path

import pya

DEF_PATH = Path(def_file)
REPORT = Path(report)
OUT = Path(out)
LEFS = lef.split()


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


text = DEF_PATH.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = macro_sizes(LEFS)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
over_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
for master, x, y, orient in re.findall(
        r"\n    - \S+ (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    top.shapes(macro_layer).insert(pya.DBox(x, y, x + width, y + height))

gcells = 0
for x1, y1, x2, y2 in re.findall(
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", REPORT.read_text()):
    top.shapes(over_layer).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))
    gcells += 1

with tempfile.TemporaryDirectory() as folder:
    gds = str(Path(folder) / "congestion.gds")
    layout.write(gds)
    view = pya.LayoutView()
    view.load_layout(gds, True)
    for layer, colour, pattern in ((die_layer, 0x808080, 1), (macro_layer, 0x4060c0, 0), (over_layer, 0xff2020, 0)):
        info = layout.get_info(layer)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_fit()
    width = 800
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(str(OUT), width, height)
print(f"{gcells} gcells over capacity drawn into {OUT}")
