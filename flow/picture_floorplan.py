import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

data_file, picture_file = sys.argv[1:3]

# units and their colours, in legend order
units = [
    ("fetch", ("u_fetch.",), 0x1F5FBF),
    ("contexts", ("u_context[",), 0xE8A317),
    ("scheduler", ("u_sched.",), 0xE377C2),
    ("unpacker and stitcher", ("u_unpack.", "u_stitch."), 0x1A9E5C),
    ("live ingress", ("u_live0.", "u_live1."), 0x5BC0EB),
    ("output stage", ("u_isp_out.",), 0xD7263D),
    ("command decoder", ("u_cmd.",), 0x6A3D9A),
]
other_colour = 0x9A9A9A
fill_colour = 0xE4E4E4
ink = 0x202020

macro_names = {
    r"u_fetch\.u_reorder\[(\d)\]": "reorder {}",
    r"u_live0\.u_buffer\[(\d)\]": "live0 buffer {}",
    r"u_live1\.u_buffer\[(\d)\]": "live1 buffer {}",
    r"u_stitch\.u_buffer\[(\d)\]": "stitch buffer {}",
}

# read the dump
dbu = 1000
insts = {}
nets = []
ports = {}
straps = []
with open(data_file) as dump:
    for line in dump:
        # names come escaped from the DEF
        fields = line.replace("\\", "").split()
        kind = fields[0]
        if kind == "dbu":
            dbu = int(fields[1])
        elif kind == "die":
            die = db.Box(*map(int, fields[1:5]))
        elif kind == "core":
            core = db.Box(*map(int, fields[1:5]))
        elif kind == "inst":
            # rds_deep holds rds as u_core, so its units are named one level down
            name = re.sub(r"^u_core[./]", "", fields[2])
            insts[int(fields[1])] = (name, fields[3], fields[4], db.Box(*map(int, fields[5:9])))
        elif kind == "net":
            pins = fields[3:]
            nets.append((fields[1], fields[2], [tuple(pins[i:i + 3]) for i in range(0, len(pins), 3)]))
        elif kind == "port":
            ports[fields[1]] = db.Box(*map(int, fields[2:6]))
        elif kind == "strap":
            straps.append(db.Box(*map(int, fields[2:6])))
um = dbu

# units by instance name
unit_of = {}
for inst_id, (name, master, kind, box) in insts.items():
    for index, (unit, prefixes, colour) in enumerate(units):
        if name.startswith(prefixes):
            unit_of[inst_id] = index
named_count = len(unit_of)

# control nets
# Clock nets, the nets of the clock, reset, test and scan-enable ports, and the outputs of the
# reset synchronizers are followed forward through buffers and inverters, so the whole reset and
# scan-enable trees are left out of the search below.
control_ports = {"core_clk", "cam_clk", "core_rst_n", "cam_rst_n", "test_mode", "scan_en"}
repeater = re.compile(r"^(BUF|INV|HB|CKINV)")
driven_by = {}
for net_index, (name, sig_type, pins) in enumerate(nets):
    for inst, pin, direction in pins:
        if inst != "port" and direction == "OUTPUT":
            driven_by[net_index] = int(inst)
control = set()
for net_index, (name, sig_type, pins) in enumerate(nets):
    driver = driven_by.get(net_index)
    if sig_type == "CLOCK" or any(inst == "port" and pin in control_ports for inst, pin, direction in pins):
        control.add(net_index)
    elif driver is not None and insts[driver][0].startswith(("u_core_reset_sync/", "u_cam_reset_sync/")):
        control.add(net_index)
inputs_of = defaultdict(list)
outputs_of = defaultdict(list)
for net_index, (name, sig_type, pins) in enumerate(nets):
    for inst, pin, direction in pins:
        if inst == "port":
            continue
        if direction == "OUTPUT":
            outputs_of[int(inst)].append(net_index)
        else:
            inputs_of[int(inst)].append(net_index)
frontier = list(control)
while frontier:
    reached = []
    for net_index in frontier:
        for inst, pin, direction in nets[net_index][2]:
            if inst == "port" or direction == "OUTPUT" or not repeater.match(insts[int(inst)][1]):
                continue
            for out_net in outputs_of[int(inst)]:
                if out_net not in control:
                    control.add(out_net)
                    reached.append(out_net)
    frontier = reached

# port buffers
port_cells = set()
for name, sig_type, pins in nets:
    if any(inst == "port" for inst, pin, direction in pins):
        port_cells.update(int(inst) for inst, pin, direction in pins if inst != "port")

# units by connectivity
# A cell without a unit prefix takes the unit of the nearest registers and macros, counted in
# nets crossed, by a breadth-first search from all units at once. Control nets, nets on ports
# and nets of more than max_pins pins are not crossed, and ties go to the unit with most
# neighbours at the previous step.
max_pins = 32
neighbours = defaultdict(list)
for net_index, (name, sig_type, pins) in enumerate(nets):
    if net_index in control or len(pins) > max_pins:
        continue
    if any(inst == "port" for inst, pin, direction in pins):
        continue
    members = [int(inst) for inst, pin, direction in pins]
    for member in members:
        neighbours[member].extend(m for m in members if m != member)
frontier = list(unit_of)
while frontier:
    votes = defaultdict(Counter)
    for inst_id in frontier:
        for neighbour in neighbours[inst_id]:
            if neighbour not in unit_of and neighbour not in port_cells:
                votes[neighbour][unit_of[inst_id]] += 1
    for inst_id, count in votes.items():
        unit_of[inst_id] = min(count, key=lambda unit: (-count[unit], unit))
    frontier = list(votes)

# cell counts
logic = [i for i, (name, master, kind, box) in insts.items() if kind not in ("BLOCK", "CORE_WELLTAP")]
port_buffers = [i for i in logic if i in port_cells and i not in unit_of]
control_cells = [i for i in logic if i not in unit_of and i not in port_cells
                 and all(n in control for n in inputs_of[i] + outputs_of[i])]
unassigned = [i for i in logic if i not in unit_of and i not in port_cells and i not in control_cells]
print(f"{'named by unit':40} {named_count:7}")
print(f"{'assigned by connectivity':40} {len(unit_of) - named_count:7}")
print(f"{'port buffers':40} {len(port_buffers):7}")
print(f"{'clock, reset and scan-enable trees':40} {len(control_cells):7}")
print(f"{'unassigned':40} {len(unassigned):7}")
for unit_index, (unit, prefixes, colour) in enumerate(units):
    print(f"  {unit:38} {sum(1 for u in unit_of.values() if u == unit_index):7}")

# pin labels
# One label for each run of a family's pins, split where pins are more than 20 um apart.
families = [
    (r"^mem_", "mem_*"), (r"^cmd_", "cmd_*"), (r"^isp_", "isp_*"),
    (r"^live0_", "live0_*"), (r"^live1_", "live1_*"), (r"^scan_", "scan_*"),
]
pin_groups = defaultdict(list)
for name, box in ports.items():
    if box.bottom <= die.bottom:
        side, position = "south", box.center().x
    elif box.top >= die.top:
        side, position = "north", box.center().x
    elif box.left <= die.left:
        side, position = "west", box.center().y
    else:
        side, position = "east", box.center().y
    family = next((text for pattern, text in families if re.match(pattern, name)), re.sub(r"\[.*", "", name))
    pin_groups[(side, family)].append(position)
pin_labels = defaultdict(list)
for (side, family), positions in pin_groups.items():
    positions.sort()
    runs = [[positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][-1] > 20 * um:
            runs.append([])
        runs[-1].append(position)
    for run in runs:
        lines = [family, f"({len(run)})"] if len(run) > 1 else [family]
        if side in ("north", "south"):
            lines = [" ".join(lines)]
        pin_labels[side].append(((run[0] + run[-1]) / 2, lines))

# picture scale
# Labels use the viewer's fixed font, whose size is set in pixels, so the side margins and
# the spacing of labels are worked out in pixels.
picture_width = 1000
char_pixels = 9.5
line_pixels = 16
stub_pixels = 7
side_pixels = {
    side: stub_pixels + char_pixels * (1 + max(len(line) for centre, lines in pin_labels[side] for line in lines))
    for side in ("west", "east")
}
scale = die.width() / (picture_width - side_pixels["west"] - side_pixels["east"] - 8)
char_width = char_pixels * scale
line_height = line_pixels * scale
stub = stub_pixels * scale

# drawing
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("rds")
layers = []


def layer(fill, frame=None, pattern=0, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame if frame is not None else fill, pattern, width))
    return index


def tint(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(255 - share * (255 - channel)) for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def label(text, x, y, halign, valign):
    shape = db.Text(text, db.Trans(int(x), int(y)))
    shape.halign = halign
    shape.valign = valign
    top.shapes(text_layer).insert(shape)


background = layer(fill_colour)
top.shapes(background).insert(core)

# cells by unit
grey_layer = layer(other_colour)
unit_layers = [layer(colour) for unit, prefixes, colour in units]
grey_cells = db.Region()
unit_cells = [db.Region() for unit in units]
for inst_id, (name, master, kind, box) in insts.items():
    if kind == "BLOCK":
        continue
    if inst_id in unit_of:
        unit_cells[unit_of[inst_id]].insert(box)
    else:
        grey_cells.insert(box)
top.shapes(grey_layer).insert(grey_cells.merged())
for region, target in zip(unit_cells, unit_layers):
    top.shapes(target).insert(region.merged())

# top grid
grid_layer = layer(0x33415C, frame=tint(0x33415C, 0.35), pattern=-1)
for box in straps:
    top.shapes(grid_layer).insert(box)

# macros, tinted by unit and named upright along their long side
# The fixed font can't be turned, so these names are drawn as polygons.
macro_layers = [layer(tint(colour, 0.18), frame=ink, width=2) for unit, prefixes, colour in units]
macro_text = layer(ink)
text_layer = layer(ink)
glyphs = db.TextGenerator.default_generator()
for inst_id, (name, master, kind, box) in insts.items():
    if kind != "BLOCK":
        continue
    top.shapes(macro_layers[unit_of[inst_id]]).insert(box)
    for pattern, short in macro_names.items():
        match = re.match(pattern, name)
        if not match:
            continue
        text = glyphs.text(short.format(match.group(1)), layout.dbu, 12 * scale / um / glyphs.dheight())
        text.move(-text.bbox().center())
        text.transform(db.Trans(1, False, 0, 0))
        text.move(box.center())
        top.shapes(macro_text).insert(text)

die_layer = layer(0xFFFFFF, frame=ink, pattern=1, width=2)
top.shapes(die_layer).insert(die)

# pins
pin_layer = layer(ink)
for name, box in ports.items():
    if box.bottom <= die.bottom:
        mark = db.Box(box.left, die.bottom - stub, box.right, die.bottom)
    elif box.top >= die.top:
        mark = db.Box(box.left, die.top, box.right, die.top + stub)
    elif box.left <= die.left:
        mark = db.Box(die.left - stub, box.bottom, die.left, box.top)
    else:
        mark = db.Box(die.right, box.bottom, die.right + stub, box.top)
    top.shapes(pin_layer).insert(mark)

# Labels that would overlap along a side are moved out by a row.
outer_edge = {}
for side, side_labels in pin_labels.items():
    row_ends = []
    for centre, lines in sorted(side_labels):
        if side in ("north", "south"):
            half = len(lines[0]) * char_width / 2 + char_width
        else:
            half = len(lines) * line_height / 2 + line_height / 2
        row = next((r for r, end in enumerate(row_ends) if centre - half > end), len(row_ends))
        if row == len(row_ends):
            row_ends.append(0)
        row_ends[row] = centre + half
        offset = stub + 0.3 * line_height + row * line_height
        for index, text in enumerate(lines):
            shift = ((len(lines) - 1) / 2 - index) * line_height
            if side == "north":
                label(text, centre, die.top + offset, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
            elif side == "south":
                label(text, centre, die.bottom - offset, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
            elif side == "west":
                label(text, die.left - stub - char_width, centre + shift, db.HAlign.HAlignRight,
                      db.VAlign.VAlignCenter)
            else:
                label(text, die.right + stub + char_width, centre + shift, db.HAlign.HAlignLeft,
                      db.VAlign.VAlignCenter)
    outer_edge[side] = stub + 0.3 * line_height + len(row_ends) * line_height

# legend
swatch = 10 * scale
y = die.bottom - outer_edge.get("south", 0) - line_height
x = die.left
for target, (unit, prefixes, colour) in zip(unit_layers + [grey_layer], units + [("other", (), other_colour)]):
    entry = swatch + (len(unit) + 4) * char_width
    if x + entry > die.right:
        x = die.left
        y -= line_height
    top.shapes(target).insert(db.Box(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(unit, x + swatch + char_width, y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    x += entry
rule = [
    "Registers and macros are coloured by the unit in their instance names. Every other cell takes",
    "the unit of the nearest of them over signal nets (breadth-first search), without crossing",
    f"clock, reset, scan-enable or port nets or nets of more than {max_pins} pins. Grey: clock tree, reset",
    "synchronizers, port buffers, taps and cells reached from no unit. Faint stripes: M7 grid.",
    f"Die {die.width() / um:.1f} x {die.height() / um:.1f} um. Cells as placed in the routed layout, "
    "without the signal wires.",
]
y -= 0.5 * line_height
for text in rule:
    y -= line_height
    label(text, die.left, y, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", f"#{ink:06x}")
view.set_config("default-font-size", "1")
faint = view.add_stipple("faint", "*...\n....\n..*.\n....")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, pattern, width in layers:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = faint if pattern < 0 else pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = db.DBox(die.left - (side_pixels["west"] + 4) * scale, y - line_height,
               die.right + (side_pixels["east"] + 4) * scale,
               die.top + outer_edge.get("north", 0) + line_height / 2)
area = area * (1.0 / um)
picture_height = round(picture_width * area.height() / area.width())
view.save_image_with_options(picture_file, picture_width, picture_height, 0, 3, 0, area, False)

# generator note, as a text chunk after the header chunk
with open(picture_file, "rb") as picture:
    png = picture.read()
note = b"Comment\0generated by flow/picture_floorplan.py (make doc-picture) from the routed DEF"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(picture_file, "wb") as picture:
    picture.write(png[:33] + chunk + png[33:])
print(f"wrote {picture_file}, {picture_width} x {picture_height} pixels")
