"""Picture of the ECO partition's spare column and trackers: used spares red, hold-off and last-bin registers blue."""

import csv
import os
import re

import klayout.db as db
import klayout.lay as lay

route = os.environ["PICTURE_ROUTE"]
used = set()
with open(os.path.join(route, "mapping.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        used.update(row["cells"].split())
with open(os.path.join(route, "shared.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        used.add(row["cell"])

# Places of the used spares, the flags under their register names, and of
# the trackers' hold-off and last-bin registers, from the final DEF
places = {}
registers = {}
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
tracker = re.compile(r"u_tracker\.(holdoff_q|last_bin_q)")
with open(os.environ["PICTURE_DEF"]) as layout_def:
    for line in layout_def:
        match = component.match(line)
        if match and match.group(1) in used:
            places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif match and tracker.search(match.group(1)):
            registers[match.group(1)] = (int(match.group(3)), int(match.group(4)))
if len(places) < len(used):
    raise SystemExit(f"eco picture: {len(used) - len(places)} used spares not found in the DEF")

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"])
view.load_layer_props(os.environ["PICTURE_LYP"])
layout = view.cellview(0).layout()
top = view.cellview(0).cell
size = int(4 / layout.dbu)
for number, group in ((1000, places), (1001, registers)):
    marks = layout.layer(db.LayerInfo(number, 0))
    for x, y in group.values():
        # DEF units here equal the GDS's database unit (nm)
        top.shapes(marks).insert(db.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))

# Drawn layers dimmed, the marks on top in a bright colour
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.transparent = True
    properties.dither_pattern = 1
    iterator.next()
for source, colour in (("1000/0@1", 0xFF2020), ("1001/0@1", 0x2040FF)):
    mark = lay.LayerPropertiesNode()
    mark.source = source
    mark.fill_color = colour
    mark.frame_color = colour
    mark.dither_pattern = 0
    mark.width = 2
    view.insert_layer(view.end_layers(), mark)

view.max_hier()
x0, y0, x1, y1 = [float(value) for value in os.environ["PICTURE_BOX"].split()]
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = int(os.environ["PICTURE_PIXELS"])
view.save_image(os.environ["PICTURE_PNG"], width, int(width * (y1 - y0) / (x1 - x0)))
print(f"eco picture: {len(places)} used spares and {len(registers)} tracker registers marked")
