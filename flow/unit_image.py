# Layout picture by unit

import os
import re

import pya

result_dir = os.environ["RESULT_DIR"]
platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
stage = os.environ.get("IMAGE_STAGE", "final")
width = int(os.environ.get("IMAGE_WIDTH", "560"))
def_file = os.path.join(result_dir, f"{stage}.def")
image_file = os.path.join(result_dir, "units_full.png")

# Units by instance name prefix, in legend order
units = [
    ("walkers", r"g_walker\[", 0x1f77b4),
    ("crossbar", r"u_xbar\.", 0xff7f0e),
    ("banks", r"g_bank\[", 0x2ca02c),
    ("dispatcher", r"u_(frontier_dispatch|level_control)\.", 0xd62728),
    ("AXI reader", r"u_axi_reader\.", 0x9467bd),
    ("network port", r"u_net_port\.", 0xe7d01e),
    ("ring and test", r"u_(ring_node|tile_regs|mbist|ring_reset_sync|core_reset_sync|core_clock_mux|ring_clock_mux)\.", 0xe377c2),
    ("clock tree and repair", None, 0x808080),
]
unit_patterns = [(index, re.compile(pattern)) for index, (_, pattern, _) in enumerate(units) if pattern]
other_unit = len(units) - 1
physical_masters = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Clock trunk from release 2.0 on, absent before
trunk_net = re.compile(r"clock_(spine|branch)_net")
fanout_net = re.compile(r"clock_fanout_net")
trunk_cell = re.compile(r"clock_(root|branch|fanout|port_buffer)")

# Read cell sizes from the LEFs
sizes = {}
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
             if name.startswith("asap7sc7p5t_28_") or name.startswith("fake")]
for lef_file in lef_files:
    master = None
    with open(lef_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
print(f"unit_image: {len(sizes)} cell sizes from {len(lef_files)} LEFs")


# Read the wire paths of a net's ROUTED statement, in nm
def routed_wires(words):
    wires = []
    points = []
    position = words.index("ROUTED") + 1 if "ROUTED" in words else len(words)
    while position < len(words) and words[position] not in ("+", ";"):
        word = words[position]
        if word == "NEW":
            wires.append(points)
            points = []
        elif word in ("RECT", "VIRTUAL"):
            position = words.index(")", position)
        elif word == "(":
            close = words.index(")", position)
            x, y = words[position + 1:position + 3]
            x = points[-1].x if x == "*" else round(int(x) * scale)
            y = points[-1].y if y == "*" else round(int(y) * scale)
            points.append(pya.Point(x, y))
            position = close
        position += 1
    wires.append(points)
    return [wire for wire in wires if len(wire) > 1]


# Read the die, the hard placement blockage, the components and the clock trunk from the DEF
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bfs_tile")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(units))]
macro_layer = layout.layer(20, 0)
keepout_layer = layout.layer(21, 0)
channel_layer = layout.layer(25, 0)
die_layer = layout.layer(22, 0)
label_layer = layout.layer(23, 0)
legend_text_layer = layout.layer(24, 0)

# Coordinates are kept in nm whatever the DEF's units
scale = 1
die = None
keepout = None
openings = []
macros = []
counts = [0] * len(units)
trunk_cells = []
trunk_nets = {}
fanout_nets = {}
section = None
statement = ""
net = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = 1000 / int(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(*[round(int(words[index]) * scale) for index in (2, 3, 6, 7)])
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        if section is None:
            continue

        # Keep only the clock trunk and fan-out nets, which are a few dozen of many thousands
        if section == "NETS":
            if words[0] == "-":
                net = words[1] if trunk_net.match(words[1]) or fanout_net.match(words[1]) else None
            if net is None:
                continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "NETS":
            nets = trunk_nets if trunk_net.match(net) else fanout_nets
            nets[net] = routed_wires(words)
            net = None
            continue
        if section == "BLOCKAGES":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
                keepout = pya.Box(*[round(number * scale) for number in numbers[:4]])
            elif words[1] == "LAYER" and words[2] in ("M5", "M6"):
                openings.append(pya.Box(*[round(number * scale) for number in numbers[:4]]))
            continue
        name = words[1].replace("\\", "")
        master = words[2]
        if physical_masters.match(master) or "PLACED" not in words and "FIXED" not in words:
            continue
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orientation = round(int(words[at + 2]) * scale), round(int(words[at + 3]) * scale), words[at + 5]
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = pya.Box(x, y, x + round(cell_width * 1000), y + round(cell_height * 1000))
        if master.startswith("fake"):
            macros.append((name, box))
            continue
        if trunk_cell.match(name):
            trunk_cells.append(box)
        unit = other_unit
        for index, pattern in unit_patterns:
            if pattern.match(name):
                unit = index
                break
        top.shapes(unit_layers[unit]).insert(box)
        counts[unit] += 1
if die is None or keepout is None or not macros:
    raise RuntimeError(f"unit_image: no die, keep-out or macros in {def_file}")
for (label, _, _), count in zip(units, counts):
    print(f"unit_image: {count:6d} cells, {label}")
print(f"unit_image: {len(macros)} macros, keep-out {keepout}")
for opening in openings:
    print(f"unit_image: sensor opening {opening}")
for name, wires in trunk_nets.items():
    if not wires:
        raise RuntimeError(f"unit_image: trunk net {name} has no routed segment in {def_file}")

# Draw text as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()


def draw_text(label, layer, x, y, height, max_length=None, upright=False, centred=False):
    glyphs = font.text(label, layout.dbu, 1.0)
    box = glyphs.bbox()
    magnification = height / font.height()
    if max_length is not None:
        magnification = min(magnification, max_length / box.width())
    glyphs.transform(pya.ICplxTrans(magnification, 0, False, 0, 0))
    box = glyphs.bbox()
    if centred:
        glyphs.move(-box.center().x, -box.center().y)
    else:
        glyphs.move(-box.left, -box.center().y)
    if upright:
        glyphs.transform(pya.Trans.R90)
    glyphs.move(x, y)
    top.shapes(layer).insert(glyphs)


# Draw the macros with short names, written along the long side
for name, box in macros:
    match = re.match(r"g_bank\[(\d+)\]\.u_bank\.u_(\w+)\.u_macro$", name)
    label = f"{match.group(2)} {match.group(1)}" if match else name
    top.shapes(macro_layer).insert(box)
    upright = box.height() > box.width()
    short_side = min(box.width(), box.height())
    long_side = max(box.width(), box.height())
    height = min(0.6 * short_side, 4500)
    length = 0.85 * long_side

    # Shorten a name that would come out too small to read, to its initial and bank
    if match and length / font.text(label, layout.dbu, 1.0).bbox().width() * font.height() < 0.8 * height:
        label = f"{match.group(2)[0]}{match.group(1)}"
    draw_text(label, label_layer, box.center().x, box.center().y, height, length, upright, centred=True)
top.shapes(keepout_layer).insert(keepout)
for opening in openings:
    top.shapes(channel_layer).insert(opening)
top.shapes(die_layer).insert(die)

# Draw the clock trunk over the units, about 3 px wide at 560 px, with a square on each trunk buffer
if trunk_nets:
    fanout_layer = layout.layer(26, 0)
    trunk_layer = layout.layer(27, 0)
    trunk_cell_layer = layout.layer(28, 0)
    for wires in fanout_nets.values():
        for wire in wires:
            top.shapes(fanout_layer).insert(pya.Path(wire, 500, 250, 250))
    for wires in trunk_nets.values():
        for wire in wires:
            top.shapes(trunk_layer).insert(pya.Path(wire, 1400, 700, 700))
    for box in trunk_cells:
        top.shapes(trunk_cell_layer).insert(pya.Box(box.center(), box.center()).enlarged(1200, 1200))
    print(f"unit_image: {len(trunk_nets)} trunk nets drawn, {len(trunk_cells)} trunk cells marked")
    print(f"unit_image: {len(fanout_nets)} fan-out nets drawn")

# Draw the legend below the die, in two columns
entries = [(label, unit_layers[index]) for index, (label, _, _) in enumerate(units)]
entries += [("memory macros", macro_layer), ("sensor keep-out", keepout_layer)]
if openings:
    entries.append(("sensor channel and landing", channel_layer))
if trunk_nets:
    entries += [("clock trunk", trunk_layer), ("trunk buffers", trunk_cell_layer), ("clock fan-out nets", fanout_layer)]
swatch = 7000
row_pitch = 10000
column_width = die.width() // 2
rows = (len(entries) + 1) // 2
legend_top = die.bottom - 5000
for position, (label, layer) in enumerate(entries):
    column, row = divmod(position, rows)
    x = die.left + column * column_width
    y = legend_top - row * row_pitch
    top.shapes(layer).insert(pya.Box(x, y - swatch, x + swatch, y))
    draw_text(label, legend_text_layer, x + swatch + 2500, y - swatch // 2, 5500)
legend_bottom = legend_top - rows * row_pitch

# Set the colours, solid for cells and macros and hatched for the keep-out
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer_index, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


solid = 0
hatched = 4
add_layer(die_layer, 0xffffff, 0x000000, 1)
for index, (_, _, colour) in enumerate(units):
    add_layer(unit_layers[index], colour, colour, solid)
add_layer(macro_layer, 0xececec, 0x404040, solid)
add_layer(keepout_layer, 0x000000, 0x000000, hatched)
add_layer(channel_layer, 0x00a0a0, 0x000000, solid)
add_layer(label_layer, 0x000000, 0x000000, solid)
add_layer(legend_text_layer, 0x000000, 0x000000, solid)
if trunk_nets:
    add_layer(fanout_layer, 0x404040, 0x404040, solid)
    add_layer(trunk_layer, 0x000000, 0x000000, solid)
    add_layer(trunk_cell_layer, 0xffffff, 0x000000, solid)

# Save the picture
margin = 2000
area = pya.DBox(
    (die.left - margin) * layout.dbu, (legend_bottom - margin) * layout.dbu,
    (die.right + margin) * layout.dbu, (die.top + margin) * layout.dbu)
height = round(width * area.height() / area.width())
view.save_image_with_options(image_file, width, height, 1, 1, 0, area, False)
print(f"unit_image: {image_file}, {width} x {height} px")
