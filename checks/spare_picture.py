import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import PHYSICAL, REGISTER, InputError, find_groups, outline, read_def, read_lef  # noqa: E402

try:
    cells = read_lef(lefs.split())
    design = read_def(in_def, keep=lambda master: not PHYSICAL.match(master))
except InputError as error:
    print(f"spare picture: {error}")
    sys.exit(1)
groups, _ = find_groups(design["components"])
if not groups:
    print(f"spare picture: no spare groups in {in_def}")
    sys.exit(1)
units = design["units"]
die = [value / units for value in design["die"]]
pixels = int(width)

colours = {'die': 0xffffff, 'tile': 0xd9d9d9, 'sram': 0xf5b041, 'cell': 0xa6acaf, 'register': 0x85c1e9,
           'spare': 0x7d3c98, 'group': 0xd81b60}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.path.splitext(os.path.basename(picture))[0])
layer = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}


def box(kind, x1, y1, x2, y2):
    top.shapes(layer[kind]).insert(pya.DBox(x1, y1, x2, y2))


box('die', *die)
spares = set()
for group in groups.values():
    spares.update(name for name, _, _ in group.values())
for name, master, place in design["components"]:
    if place is None or master not in cells:
        continue
    x, y, w, h = outline(cells, master, place, units)
    if cells[master]["class"].startswith("BLOCK"):
        kind = 'tile' if master == 'pec_tile' else 'sram'
    elif name in spares:
        kind = 'spare'
    elif REGISTER.match(master):
        kind = 'register'
    else:
        kind = 'cell'
    box(kind, x, y, x + w, y + h)

# each group as a square of about fourteen pixels at the mean of its cells' centres
side = 14 * (die[2] - die[0]) / pixels
for group in groups.values():
    points = []
    for _, master, place in group.values():
        if place is not None and master in cells:
            x, y, w, h = outline(cells, master, place, units)
            points.append((x + w / 2, y + h / 2))
    if not points:
        continue
    cx = sum(x for x, _ in points) / len(points)
    cy = sum(y for _, y in points) / len(points)
    box('group', cx - side / 2, cy - side / 2, cx + side / 2, cy + side / 2)

os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
path = os.path.splitext(picture)[0] + '.oas'
layout.write(path)
view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.load_layout(path, True)
os.remove(path)
for kind, colour in colours.items():
    props = pya.LayerPropertiesNode()
    props.source = f'{list(colours).index(kind)}/0'
    props.fill_color = colour
    props.frame_color = 0x404040 if kind in ('die', 'tile', 'sram', 'group') else colour
    props.dither_pattern = 0
    props.width = 2 if kind == 'group' else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, pixels, round(pixels * (die[3] - die[1]) / (die[2] - die[0])))
print(f"spare picture: {len(groups)} groups of {in_def} drawn into {picture}")
