# Layout picture of the top with its spare cells marked

import os
import re
import sys

import pya

# KLayout runs the script without flow/lib on the module path.
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lib"))
from layout_picture import load_view

MARK_UM = 12.0

# read the spare cells' places from the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = re.findall(r"-\s+(spare_\d+_\S+)\s+\S+\s+\+\s+PLACED\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
if not places:
    raise SystemExit(f"no spare cell in {def_file}")

view = load_view(def_file, macros, [os.path.abspath(partition)])
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(pya.LayerInfo(1000, 0, "spares"))

# mark each spare with a square, bigger than the cell so that it shows at full size
half = MARK_UM / 2
for name, x, y in places:
    centre = pya.DPoint(int(x) / units, int(y) / units)
    top.shapes(marks).insert(pya.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.fill_color = 0x00FFFF
properties.frame_color = 0x00FFFF
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.save_image(image, 1600, 1600)
print(f"marked {len(places)} spare cells, wrote {image}")
