# The APB corner of the cluster after the metal-only change: the cells, the spares that the patch used,
# the old wiring of the nets that it routed again, and their new wiring on each layer.
import os
import re
import pya

platform = os.environ['PLATFORM_DIR']
lefs = [f'{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef' for vt in ('R', 'L', 'SL')] + \
    [f'{platform}/lef/fakeram_256x128.lef', f'{platform}/lef/fakeram_256x64.lef', os.environ['TILE_LEF']]
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['MACRO']:
            macro = words[1]
        elif words[:1] == ['SIZE'] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

nets = set(line.strip() for line in open(os.environ['PICTURE_NETS']) if line.strip())
used = set(re.findall(r'"instance": "([^"]+)"', open(os.environ['PICTURE_PATCH']).read()))
x1, y1, x2, y2 = (float(v) for v in os.environ['PICTURE_AREA'].split())


def read(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    body = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M).group(1)
    return text, units, body


def wires(path):
    """The segments of the patch's nets, by layer, in um."""
    _, units, body = read(path)
    found = []
    for entry in re.findall(r'^\s*-\s.*?;\s*$', body, re.S | re.M):
        if entry.split()[1].replace('\\', '') not in nets:
            continue
        for match in re.finditer(r'(?:ROUTED|NEW)\s+(M\d)(?:\s+TAPER)?\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)', entry):
            xa, ya = int(match.group(2)), int(match.group(3))
            xb = xa if match.group(4) == '*' else int(match.group(4))
            yb = ya if match.group(5) == '*' else int(match.group(5))
            found.append((match.group(1), xa / units, ya / units, xb / units, yb / units))
    return found


colours = {'cell': 0xd0d3d4, 'macro': 0xf2f3f4, 'spare': 0x85c1e9, 'used': 0xc0392b, 'old': 0xf5b7b1,
           'M1': 0x1f618d, 'M2': 0x1e8449, 'M3': 0xd68910}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('eco')
layer = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}
top.shapes(layer['macro']).insert(pya.DBox(x1, y1, x2, y2))

text, units, _ = read(os.environ['PICTURE_DEF'])
components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
placed = re.compile(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')
for entry in components.split(';'):
    words = entry.split()
    where = placed.search(entry)
    if len(words) < 3 or not where or words[2] not in sizes or words[2].startswith(('TAPCELL', 'FILLER')):
        continue
    width, height = sizes[words[2]]
    x, y = int(where.group(1)) / units, int(where.group(2)) / units
    if x > x2 or y > y2 or x + width < x1 or y + height < y1:
        continue
    name = words[1].replace('\\', '')
    kind = 'used' if name in used else 'spare' if name.startswith('spare_') else \
        'macro' if words[2] in ('pec_tile', 'fakeram_256x128', 'fakeram_256x64') else 'cell'
    top.shapes(layer[kind]).insert(pya.DBox(x, y, x + width, y + height))

for kind, path, width in (('old', os.environ['PICTURE_BASE'], 0.6), (None, os.environ['PICTURE_DEF'], 0.3)):
    for metal, xa, ya, xb, yb in wires(path):
        target = layer[kind or metal]
        top.shapes(target).insert(pya.DPath([pya.DPoint(xa, ya), pya.DPoint(xb, yb)], width, width / 2, width / 2))

path = os.path.splitext(os.environ['PICTURE'])[0] + '.oas'
layout.write(path)
view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.load_layout(path, True)
os.remove(path)
for kind, colour in colours.items():
    props = pya.LayerPropertiesNode()
    props.source = f'{list(colours).index(kind)}/0'
    props.fill_color = colour
    props.frame_color = colour if kind not in ('macro',) else 0x909497
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(os.environ['PICTURE'], int(900 * (x2 - x1) / (y2 - y1)), 900)
