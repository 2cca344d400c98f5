import argparse
import collections
import os
import re
import sys

import odb
import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--view", choices=("place", "route"), default="place")
parser.add_argument("--title", default="")
parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
parser.add_argument("--size", type=int, default=1000)
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"error: no database {args.database}")
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"error: no block in {args.database}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()

cells = []
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(inst)
if not cells or any(not inst.isPlaced() for inst in cells):
    sys.exit(f"error: {args.database} has unplaced standard cells")

# CELL CLASSES
# Both levels are synthesized flat, so only registers, clock gates and cells added by the flow
# keep a telling name. Combinational cells (_N_) are given a unit further down.
UNIT = re.compile(r"(u_distributor\.g_lane\[\d+\]\.u_buffer|g_lane\[\d+\]\.u_lane|u_\w+)\.")
CLOCK = re.compile(r"(clkbuf|clkload|clock_|slice_clock|sram_clock|delaybuf|detour_clock|u_slice_\d+_clock)")
HOLD = re.compile(r"hold\d+$")
LOGIC = re.compile(r"_\d+_$")

CLOCK_CLASS = "clock tree buffers"
HOLD_CLASS = "hold buffers"
BUFFER_CLASS = "repeaters, port and other buffers"
TOP_CLASS = "top-level registers"
OPEN_CLASS = "logic without a unit"
FLOW_CLASSES = (CLOCK_CLASS, HOLD_CLASS, BUFFER_CLASS)


def drives_clock(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def classify(inst):
    name = inst.getName().replace("\\", "")
    unit = UNIT.match(name)
    if CLOCK.match(name):
        return CLOCK_CLASS
    if unit:
        return re.sub(r"\[\d+\]", "[N]", unit.group(1))
    if drives_clock(inst):
        return CLOCK_CLASS
    if HOLD.match(name):
        return HOLD_CLASS
    if LOGIC.match(name):
        return None
    if "$_" in name:
        return TOP_CLASS
    return BUFFER_CLASS


kind = {inst.getId(): classify(inst) for inst in cells}

# UNIT OF UNNAMED LOGIC
# Units spread from the named cells one net at a time, through logic and buffers alike, and a
# cell takes the unit most of its labelled neighbours have. Wide nets (scan enable, resets)
# would carry a unit across the whole block, so they are left out.
MAX_FANOUT = 40
unit_of = {i: found for i, found in kind.items() if found is not None and found not in FLOW_CLASSES}

nets = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() not in ("SIGNAL", "RESET", "SCAN"):
        continue
    members = [iterm.getInst().getId() for iterm in net.getITerms()
               if iterm.getInst().getId() in kind and kind[iterm.getInst().getId()] != CLOCK_CLASS]
    if 1 < len(members) <= MAX_FANOUT:
        nets.append(members)

while True:
    votes = collections.defaultdict(collections.Counter)
    for members in nets:
        known = collections.Counter(unit_of[i] for i in members if i in unit_of)
        if known:
            for i in members:
                if i not in unit_of:
                    votes[i].update(known)
    if not votes:
        break
    for i, counter in votes.items():
        unit_of[i] = counter.most_common(1)[0][0]

for i, found in kind.items():
    if found is None:
        kind[i] = unit_of.get(i, OPEN_CLASS)

# PICTURE LAYERS
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("picture")
styles = []
labels = []


def layer(fill, frame=None, hollow=False, width=1):
    index = layout.layer(len(styles), 0)
    styles.append((index, fill, frame or fill, hollow, width))
    return index


def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


text_height = max(die.dx(), die.dy()) / 65
text_advance = 0.85
die_frame = layer("#000000", hollow=True, width=2)
top.shapes(die_frame).insert(box(die))
legend = []

# CELLS
UNIT_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
                "#17becf", "#bcbd22", "#393b79", "#ad494a", "#637939"]
OTHER_COLOURS = {TOP_CLASS: "#f0e442", OPEN_CLASS: "#b15928", BUFFER_CLASS: "#7f7f7f",
                 HOLD_CLASS: "#c7c7c7", CLOCK_CLASS: "#000000"}

if args.view == "place":
    counts = collections.Counter(kind.values())
    units = sorted((c for c in counts if c not in OTHER_COLOURS), key=lambda c: -counts[c])
    order = units + [c for c in OTHER_COLOURS if c in counts]
    colour = dict(zip(units, UNIT_COLOURS))
    colour.update(OTHER_COLOURS)
    class_layer = {c: layer(colour[c]) for c in order}
    for inst in cells:
        top.shapes(class_layer[kind[inst.getId()]]).insert(box(inst.getBBox()))
    legend = [(class_layer[c], f"{c}  {counts[c]:,}") for c in order]

# WIRES
if args.view == "route":
    wanted = args.layers.split(",")
    colours = ["#4477aa", "#ee6677", "#228833", "#ccbb44", "#66ccee", "#aa3377"]
    wire_layer = {name: layer(colours[i % len(colours)]) for i, name in enumerate(wanted)}
    length = collections.Counter()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia() or shape.getTechLayer().getName() not in wire_layer:
                    continue
                name = shape.getTechLayer().getName()
                top.shapes(wire_layer[name]).insert(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                length[name] += abs(shape.getDX() - shape.getDY())
    if not length:
        sys.exit(f"error: no signal wires on {args.layers} in {args.database}")
    legend = [(wire_layer[n], f"{n}  {length[n] / micron / 1000:,.1f} mm") for n in wanted if length[n]]

# MACROS
if args.view == "place":
    block_layer = layer("#f2f2f2", "#000000", width=2)
    sram_layer = layer("#dde6f4", "#1f3b73", width=2)
else:
    block_layer = layer("#000000", hollow=True, width=2)
    sram_layer = layer("#1f3b73", hollow=True, width=2)
backing = layer("#ffffff")

masters = collections.Counter()
for inst in macros:
    rect = box(inst.getBBox())
    is_sram = re.search("ram|regfile", inst.getMaster().getName()) is not None
    top.shapes(sram_layer if is_sram else block_layer).insert(rect)
    masters[(inst.getMaster().getName(), is_sram)] += 1

    parts = inst.getName().replace("\\", "").split(".")
    name = parts[-2] if parts[-1] == "u_ram" and len(parts) > 1 else parts[-1]
    vertical = rect.height() > rect.width()
    along, across = (rect.height(), rect.width()) if vertical else (rect.width(), rect.height())
    height = min(text_height if is_sram else 2 * text_height,
                 0.85 * along / (text_advance * len(name)), 0.5 * across)
    span = text_advance * height * len(name)
    centre = rect.center()
    if vertical:
        start = kdb.Point(centre.x, centre.y - span / 2)
        back = kdb.Box(centre.x - height, start.y - height / 4, centre.x + height, start.y + span + height / 4)
    else:
        start = kdb.Point(centre.x - span / 2, centre.y)
        back = kdb.Box(start.x - height / 4, centre.y - height, start.x + span + height / 4, centre.y + height)
    if args.view == "route":
        top.shapes(backing).insert(back)
    labels.append((name, start, height, vertical))

for (master, is_sram), count in sorted(masters.items()):
    legend.append((sram_layer if is_sram else block_layer, f"{master}  {count}"))

# LEGEND
step = 1.6 * text_height
x = die.xMax() + 2 * step
y = die.yMax() - 2 * text_height
if args.title:
    labels.append((args.title, kdb.Point(x, y), 1.15 * text_height, False))
    y -= 2 * step
for index, caption in legend:
    top.shapes(index).insert(kdb.Box(x, y - step / 2 + 1, x + step, y + step / 2 - 1))
    labels.append((caption, kdb.Point(x + 1.5 * step, y), text_height, False))
    y -= step

notes = ["standard cells only, supply mesh hidden", "unnamed logic takes the unit",
         "it shares most nets with"]
if args.view == "route":
    notes = ["signal wires only, M8 and M9 hidden", "length of wire per layer"]
notes += ["", "drawn by scripts/layout_picture.py", f"from {args.database}"]
y -= step / 2
for line in notes:
    labels.append((line, kdb.Point(x, y), 0.85 * text_height, False))
    y -= step

# TEXT
# KLayout marks the origin of every text with a dot in the text colour. A small white box over
# each origin hides it, which is why every label is placed by its left end.
ink = layer("#000000")
eraser = layer("#ffffff")
right = max(start.x + text_advance * height * len(string) for string, start, height, vertical in labels)
area = kdb.Box(die.xMin(), min(die.yMin(), y), right, die.yMax()).enlarged(int(1.5 * text_height))
pixel = max(area.width(), area.height()) / args.size
for string, start, height, vertical in labels:
    label = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if vertical else kdb.Trans.R0, start.x, start.y))
    label.size = int(height)
    label.font = 2
    label.valign = kdb.Text.VAlignCenter
    top.shapes(ink).insert(label)
    top.shapes(eraser).insert(kdb.Box(start.x - pixel, start.y - pixel, start.x + pixel, start.y + pixel))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, hollow, width in styles:
    props = lay.LayerProperties()
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)

target = kdb.DBox(area.left, area.bottom, area.right, area.top) * layout.dbu
view.save_image_with_options(args.output, round(area.width() / pixel), round(area.height() / pixel),
                             0, 1, 0, target, False)
print(f"wrote {args.output}")
