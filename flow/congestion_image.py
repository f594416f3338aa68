"""Global route congestion picture, from the route guides and the router's resources.

Usage: congestion_image.py ROUTE.guide ROUTE_GLOBAL.log PICTURE.png [TILE_UM]
Each tile is coloured by its share of the router's demand, placed by the guides, over the
routing resources that the router reported (the derated resources spread evenly over the die),
from green through yellow to red at full use. The picture draws in headless sessions, where the router's own heat map stays
empty.
"""

import re
import sys
from collections import defaultdict

import klayout.db as kdb
import klayout.lay as lay

guides, log, picture = sys.argv[1:4]
tile_um = float(sys.argv[4]) if len(sys.argv) > 4 else 5.0

text = open(log).read()
die = re.search(r"Die area:\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
x0, y0, x1, y1 = (int(value) for value in die.groups())
units = int(re.search(r"^Units:\s+(\d+)", text, re.M)[1])
resources = {layer: int(derated) for layer, derated in
             re.findall(r"^(M\d)\s+\w+\s+\d+\s+(\d+)\s+[\d.]+%", text, re.M)}
tile = round(tile_um * units)
columns = (x1 - x0) // tile + 1
rows = (y1 - y0) // tile + 1

# Demand: each guide counts once in every tile that it crosses, on its own layer
demand = defaultdict(float)
gcell = None
with open(guides) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in resources:
            continue
        gx0, gy0, gx1, gy1 = (int(value) for value in fields[:4])
        gcell = gcell or min(gx1 - gx0, gy1 - gy0)
        for column in range((gx0 - x0) // tile, (gx1 - 1 - x0) // tile + 1):
            for row in range((gy0 - y0) // tile, (gy1 - 1 - y0) // tile + 1):
                cover_x = min(gx1, x0 + (column + 1) * tile) - max(gx0, x0 + column * tile)
                cover_y = min(gy1, y0 + (row + 1) * tile) - max(gy0, y0 + row * tile)
                demand[column, row] += max(cover_x, cover_y) / gcell

# Capacity of a tile: the router's derated resources are counted per gcell. Guides are wider
# than the routes in them, so their count is scaled to the router's own total demand.
gcells = ((x1 - x0) // gcell) * ((y1 - y0) // gcell)
per_tile = sum(resources.values()) / gcells * (tile / gcell) ** 2
total, used = (int(value) for value in re.findall(r"^Total\s+(\d+)\s+(\d+)\s+[\d.]+%", text, re.M)[-1])
scale = used / sum(demand.values())
demand = {key: value * scale for key, value in demand.items()}

layout = kdb.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
steps = 10
layers = [layout.layer(step + 1, 0) for step in range(steps + 1)]
for (column, row), used in demand.items():
    step = min(steps, int(steps * used / per_tile))
    box = kdb.Box(x0 + column * tile, y0 + row * tile, x0 + (column + 1) * tile, y0 + (row + 1) * tile)
    top.shapes(layers[step]).insert(box)
frame = layout.layer(steps + 2, 0)
top.shapes(frame).insert(kdb.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(top.cell_index(), index)
for step, layer in enumerate(layers):
    share = step / steps
    red = round(255 * min(1.0, 2 * share))
    green = round(255 * min(1.0, 2 * (1 - share)))
    node = lay.LayerPropertiesNode()
    node.source = f"{step + 1}/0@1"
    node.fill_color = (red << 16) | (green << 8)
    node.frame_color = node.fill_color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"{steps + 2}/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 1100)
