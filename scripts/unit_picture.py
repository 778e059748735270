import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22,
           0x17becf, 0x393b79, 0xe7ba52, 0x637939, 0xad494a, 0x7b4173, 0x3182bd, 0x31a354]
CLOCK_COLOUR = 0x404040
OTHER_COLOUR = 0xc8c8c8
# nets wider than this (clocks, resets, scan enable) carry no unit to the cells on them
WIDEST_NET = 32


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = {}
    nets = []
    section = None
    connections = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if placed:
                name = words[1].replace("\\", "")
                cells[name] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
        elif section == "NETS":
            if words[0] == "-":
                connections = []
                nets.append(connections)
            if connections is not None:
                head = line.split("+", 1)[0]
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        connections.append(instance.replace("\\", ""))
                if "+" in line or ";" in line:
                    connections = None
    return units, die, cells, nets


def unit_of(name):
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return None


lef_files = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
sizes = read_sizes(lef_files)
units, die, cells, nets = read_def(os.environ["PICTURE_DEF"])
macro_masters = set(read_sizes(os.environ["MACRO_LEFS"].split()))

# unit of each cell
# registers and macros carry their unit in the name. Logic cells and repair buffers have flat
# names, so each takes the unit of the nearest named cell across nets of the data path.
drawn = {name: cell for name, cell in cells.items() if not re.match(r"sg13g2_(fill|decap)", cell[0])}
label = {}
for name, (master, *_) in drawn.items():
    if name.startswith("clkbuf"):
        label[name] = "clock tree"
    elif unit_of(name):
        label[name] = unit_of(name)
neighbours = collections.defaultdict(list)
for connections in nets:
    members = [name for name in connections if name in drawn and not name.startswith("clkbuf")]
    if 1 < len(members) <= WIDEST_NET:
        for name in members:
            neighbours[name].append(members)
queue = collections.deque(name for name in drawn if name in label and label[name] != "clock tree")
while queue:
    name = queue.popleft()
    for members in neighbours[name]:
        for other in members:
            if other not in label:
                label[other] = label[name]
                queue.append(other)

# layout
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("units")
counts = collections.Counter(label.get(name, "other") for name in drawn if drawn[name][0] not in macro_masters)
names = [name for name, _ in counts.most_common() if name not in ("clock tree", "other")]
for name in sorted({unit_of(cell) for cell in drawn if drawn[cell][0] in macro_masters} - set(names)):
    names.append(name)
colours = {name: COLOURS[index % len(COLOURS)] for index, name in enumerate(names)}
colours["clock tree"] = CLOCK_COLOUR
colours["other"] = OTHER_COLOUR
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

macros = []
for name, (master, x, y, orientation) in drawn.items():
    width, height = sizes.get(master, (0, 0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + round(width * units), y + round(height * units))
    if master in macro_masters:
        macros.append((name, box))
    else:
        top.shapes(layers[label.get(name, "other")]).insert(box)

left, bottom, right, upper = die
top.shapes(die_layer).insert(db.Box(left, bottom, right, upper))



# labels
def write(text, x, y, centred=False):
    shape = db.Text(text, db.Trans(db.Vector(x, y)))
    shape.valign = db.Text.VAlignCenter
    if centred:
        shape.halign = db.Text.HAlignCenter
    top.shapes(text_layer).insert(shape)


for name, box in macros:
    top.shapes(macro_layer).insert(box)
    write(name, box.center().x, box.center().y, centred=True)

# legend
step = round(50 * units)
side = round(36 * units)
x = right + round(60 * units)
y = upper - step
entries = names + [name for name in ("clock tree", "other") if counts[name]]
for name in entries:
    top.shapes(layers[name]).insert(db.Box(x, y, x + side, y + side))
    write(name, x + side + round(30 * units), y + side // 2)
    y -= step
top.shapes(macro_layer).insert(db.Box(x, y, x + side, y + side))
write("SRAM macro", x + side + round(30 * units), y + side // 2)
legend = db.Box(left, bottom, x + round(480 * units), upper)

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, pattern):
    properties = lay.LayerProperties()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


show(text_layer, 0x000000, 0x000000, 1)
show(macro_layer, 0xffffff, 0x000000, 1)
for name in entries:
    show(layers[name], colours[name], colours[name], 0)
show(die_layer, 0xffffff, 0x000000, 1)
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.max_hier()
target = legend.enlarged(round(20 * units), round(20 * units)).to_dtype(layout.dbu)
width = int(os.environ["PICTURE_WIDTH"])
view.save_image_with_options(os.environ["UNIT_PICTURE_PNG"], width, round(width * target.height() / target.width()),
                             0, 0, 0, target, False)
for name in entries:
    print(f"{name:16} {counts.get(name, 0):7} cells")
