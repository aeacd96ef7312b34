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

text = open(os.environ['PICTURE_DEF']).read()
units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
die = [int(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]

def section(name):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
    return match.group(1) if match else ''

colours = {'die': 0xffffff, 'tile': 0xd9d9d9, 'kernel': 0xe07b00, 'memory': 0xf5b041, 'cell': 0x7f8c8d,
           'repeater': 0x2e86c1, 'stall': 0xc0392b, 'link': 0x1e8449, 'apb': 0x8e44ad, 'rowctl': 0x17a589}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell('pec_cluster')
layer = {kind: layout.layer(index, 0) for index, kind in enumerate(colours)}

def box(kind, x1, y1, x2, y2):
    top.shapes(layer[kind]).insert(pya.DBox(x1, y1, x2, y2))

box('die', die[0], die[1], die[2], die[3])
placed = re.compile(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')
for entry in section('COMPONENTS').split(';'):
    words = entry.split()
    where = placed.search(entry)
    if len(words) < 3 or not where:
        continue
    master = words[2]
    if master.startswith('TAPCELL') or master not in sizes:
        continue
    width, height = sizes[master]
    if where.group(3) in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    x, y = int(where.group(1)) / units, int(where.group(2)) / units
    if master == 'pec_tile':
        kind = 'tile'
    elif master == 'fakeram_256x128':
        kind = 'kernel'
    elif master == 'fakeram_256x64':
        kind = 'memory'
    else:
        region = re.search(r'\+ REGION (\S+)', entry)
        kind = re.sub(r'_?r?\d.*$', '', region.group(1)) if region else 'cell'
        kind = kind if kind in colours else 'cell'
    box(kind, x, y, x + width, y + height)

path = os.path.splitext(os.environ['PICTURE'])[0] + '.oas'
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
    props.frame_color = 0x404040 if kind in ('tile', 'kernel', 'memory', 'die') else colour
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ['PICTURE'], 900, 510)
