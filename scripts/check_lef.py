#!/usr/bin/env python3
"""Pin edges, supply pins and obstructions of the tile's abstract."""

import argparse
import fnmatch
import math
import os
import re
import sys

# Planned edge and layer of each signal pin, as the pin placement lays them
PLAN = [
    ("axi_*", "north", "M5"),
    ("net_*", "east", "M4"),
    ("ring_*", "south", "M5"),
    ("scan_*", "south", "M5"),
    ("mbist_*", "south", "M5"),
    ("core_clk", "west", "M4"),
    ("core_rst_n", "west", "M4"),
]
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 9)]

# Sensor keep-out, 25 um square, its centre a third of the way in from the
# north and east edges, open on these layers and blocked around it
KEEPOUT_SIZE = 25.0
KEEPOUT_OPEN = re.compile(r"^(M[1-4]|V[1-3]|S?L?R?VT[NP])$")

# Sensor landing inside the keep-out's east side, open on M5, V4 and V5, and
# the channel from it to the east edge, open on M6 (Plan of bfs_tile,
# section Floorplan)
LANDING = (175.167, 197.816, 179.167, 202.168)
CHANNEL = (175.167, 197.816, 250.000, 202.168)
LANDING_OPEN = re.compile(r"^(M5|V4|V5)$")
CHANNEL_OPEN = re.compile(r"^M6$")
CHANNEL_LAYER = "M6"
MINIMUM_TRACKS = 64
TOLERANCE = 0.0005

# The tile's M6 tracks start 0.016 um above the die's south edge
TRACK_OFFSET = 0.016


def read_lef(path):
    """Size, pins {name: {use, shapes [(layer, rect)]}} and obstructions [(layer, rect)]."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "shapes": []}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction:
                in_obstruction = False
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pins[pin]["shapes"].append((layer, rect))
                elif in_obstruction:
                    obstructions.append((layer, rect))
    return size, pins, obstructions


def edges_of(rect, width, height):
    x0, y0, x1, y1 = rect
    found = set()
    if x0 <= 0.0:
        found.add("west")
    if x1 >= width:
        found.add("east")
    if y0 <= 0.0:
        found.add("south")
    if y1 >= height:
        found.add("north")
    return found


def read_tech_layer(path, name):
    """Pitch, width, minimum spacing and spacing table of one routing layer of the technology LEF."""
    rule = {"pitch": None, "width": None, "spacing": None, "lengths": None, "rows": []}
    found = False
    in_table = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["LAYER", name] and len(words) == 2:
                found = True
                continue
            if not found:
                continue
            if words[:2] == ["END", name]:
                break
            values = line.replace(";", " ").split()
            if values[0] == "PITCH":
                rule["pitch"] = float(values[-1])
            elif values[0] == "WIDTH" and not in_table and len(values) == 2:
                rule["width"] = float(values[1])
            elif values[0] == "SPACING" and len(values) == 2 and rule["spacing"] is None:
                rule["spacing"] = float(values[1])
            elif values[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and values[0] == "PARALLELRUNLENGTH":
                rule["lengths"] = [float(value) for value in values[1:]]
            elif in_table and values[0] == "WIDTH":
                rule["rows"].append((float(values[1]), [float(value) for value in values[2:]]))
            if in_table and ";" in line and values[0] != "SPACINGTABLE":
                in_table = False
    if not found:
        raise ValueError(f"no layer {name}")
    for key in ("pitch", "width", "spacing", "lengths"):
        if rule[key] is None:
            raise ValueError(f"no {key} on {name}")
    if not rule["rows"] or any(len(spacings) != len(rule["lengths"]) for _, spacings in rule["rows"]):
        raise ValueError(f"spacing table of {name} does not read")
    return rule


def table_spacing(rule, width, length):
    """Spacing from the table for the wider shape's width and the parallel run length."""
    row = [spacings for row_width, spacings in rule["rows"] if width >= row_width - 1e-9][-1]
    column = [index for index, value in enumerate(rule["lengths"]) if length >= value - 1e-9][-1]
    return row[column]


def snap(values):
    """Sorted coordinates, those closer than the tolerance merged into one."""
    merged = []
    for value in sorted(values):
        if not merged or value - merged[-1] > TOLERANCE:
            merged.append(value)
    return merged


def index_of(grid, value):
    return min(range(len(grid)), key=lambda index: abs(grid[index] - value))


def compare(rects, area, holes):
    """Compare the union of the rectangles with the area less the holes, exactly.

    Returns the blocked area inside the holes and the open area outside them
    (um2), each with the extent of the cells that differ."""
    rects = [(max(rect[0], area[0]), max(rect[1], area[1]), min(rect[2], area[2]), min(rect[3], area[3]))
             for rect in rects]
    rects = [rect for rect in rects if rect[2] - rect[0] > TOLERANCE and rect[3] - rect[1] > TOLERANCE]
    xs = snap([area[0], area[2]] + [value for box in rects + holes for value in (box[0], box[2])])
    ys = snap([area[1], area[3]] + [value for box in rects + holes for value in (box[1], box[3])])

    def cells(boxes):
        marked = set()
        for box in boxes:
            for i in range(index_of(xs, box[0]), index_of(xs, box[2])):
                for j in range(index_of(ys, box[1]), index_of(ys, box[3])):
                    marked.add((i, j))
        return marked

    covered = cells(rects)
    opened = cells(holes)
    inside = cells([area])
    results = []
    for differing in (covered & opened, inside - covered - opened):
        total = sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in differing)
        extent = None
        if differing:
            extent = (min(xs[i] for i, _ in differing), min(ys[j] for _, j in differing),
                      max(xs[i + 1] for i, _ in differing), max(ys[j + 1] for _, j in differing))
        results.append((total, extent))
    return results


def channel_bounds(rects, channel):
    """Obstruction edges south and north of the channel, with the bounding rectangles."""
    middle = (channel[1] + channel[3]) / 2.0
    xs = snap([channel[0], channel[2]] + [value for rect in rects for value in (rect[0], rect[2])
                                         if channel[0] < value < channel[2]])
    south, north = None, None
    for left, right in zip(xs, xs[1:]):
        centre = (left + right) / 2.0
        column = [rect for rect in rects if rect[0] < centre < rect[2]]
        if any(rect[1] < middle < rect[3] for rect in column):
            return None
        below = [rect for rect in column if rect[3] <= middle]
        above = [rect for rect in column if rect[1] >= middle]
        if not below or not above:
            return None
        nearest = max(below, key=lambda rect: rect[3])
        if south is None or nearest[3] > south[3]:
            south = nearest
        nearest = min(above, key=lambda rect: rect[1])
        if north is None or nearest[1] < north[1]:
            north = nearest
    return south, north


def tracks(low, high, pitch, offset=None):
    """Track centres in [low, high], on the grid from offset, or at the worst offset when none is given."""
    if high < low:
        return 0
    if offset is None:
        return int(math.floor((high - low) / pitch + 1e-6))
    first = math.ceil((low - offset) / pitch - 1e-6)
    last = math.floor((high - offset) / pitch + 1e-6)
    return max(0, last - first + 1)


def span(box):
    return f"{box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f}"


def main():
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms", "asap7"))
    parser = argparse.ArgumentParser(description="Check the tile's abstract.")
    parser.add_argument("abstract", help="abstract LEF of the tile")
    parser.add_argument("--tech", default=os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef"),
                        help="technology LEF with the routing rules")
    arguments = parser.parse_args()
    path = arguments.abstract
    try:
        size, pins, obstructions = read_lef(path)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: FAIL cannot read {path}: {error}")
        return 1
    try:
        rule = read_tech_layer(arguments.tech, CHANNEL_LAYER)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: FAIL cannot read {CHANNEL_LAYER} from {arguments.tech}: {error}")
        return 1
    faults = []
    if size is None:
        faults.append("no SIZE")
        size = (0.0, 0.0)
    width, height = size

    # Signal pins on their planned edge and layer
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    counts = {}
    for name, pin in sorted(signals.items()):
        bare = re.sub(r"\[\d+\]$", "", name)
        plan = [(edge, layer) for pattern, edge, layer in PLAN if fnmatch.fnmatchcase(bare, pattern)]
        if len(plan) != 1:
            faults.append(f"{name} has no planned edge")
            continue
        edge, layer = plan[0]
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        for shape_layer, rect in pin["shapes"]:
            if shape_layer != layer:
                faults.append(f"{name} is on {shape_layer}, planned {layer}")
            if edges_of(rect, width, height) != {edge}:
                faults.append(f"{name} at {rect} is not on the {edge} edge alone")
        counts[edge] = counts.get(edge, 0) + 1
    print("check_lef: signal pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Supply pins on the top straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{name} has shapes on {sorted(layers)}, planned {SUPPLY_LAYER} alone")
        else:
            print(f"check_lef: {name} has {len(pin['shapes'])} shapes on {SUPPLY_LAYER}")

    # Obstructions over the die on the signal layers, open over the keep-out,
    # landing and channel on the layers that the sensor uses, none over the
    # supply pins
    keepout = (width - width / 3.0 - KEEPOUT_SIZE / 2.0, height - height / 3.0 - KEEPOUT_SIZE / 2.0,
               width - width / 3.0 + KEEPOUT_SIZE / 2.0, height - height / 3.0 + KEEPOUT_SIZE / 2.0)
    die = (0.0, 0.0, width, height)
    obstructed = sorted({layer for layer, _ in obstructions})
    covered = set()
    closed = set()
    for layer in obstructed:
        rects = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        holes = [box for pattern, box in ((KEEPOUT_OPEN, keepout), (LANDING_OPEN, LANDING), (CHANNEL_OPEN, CHANNEL))
                 if pattern.match(layer)]
        (blocked, blocked_extent), (gap, gap_extent) = compare(rects, die, holes)
        if blocked > 0.0:
            closed.add(layer)
            faults.append(f"obstructions on {layer} block {blocked:.6g} um2 of its opening ({span(blocked_extent)} um)")
        if gap > 0.0:
            faults.append(f"{layer} is open over {gap:.6g} um2 outside its opening ({span(gap_extent)} um)")
        else:
            covered.add(layer)
    for layer in BLOCKED_LAYERS:
        if layer not in obstructed:
            faults.append(f"no obstruction over the die on {layer}")
    print(f"check_lef: keep-out {keepout[0]:.2f} {keepout[1]:.2f} to {keepout[2]:.2f} {keepout[3]:.2f} um open on "
          + ", ".join(layer for layer in sorted({layer for layer, _ in obstructions}) if KEEPOUT_OPEN.match(layer)))
    if any(layer == SUPPLY_LAYER for layer, _ in obstructions):
        faults.append(f"an obstruction on {SUPPLY_LAYER} covers the supply pins")
    print(f"check_lef: obstructions over the die on {', '.join(layer for layer in BLOCKED_LAYERS if layer in covered)}")
    for name, box, pattern in (("landing", LANDING, LANDING_OPEN), ("channel", CHANNEL, CHANNEL_OPEN)):
        opened = [layer for layer in obstructed if pattern.match(layer) and layer not in closed]
        print(f"check_lef: {name} {span(box)} um open on {', '.join(opened) or 'no layer'}")

    # Usable channel tracks as the router sees the abstract. A wire's centre
    # keeps half its width plus the spacing from each obstruction edge, and
    # the spacing table is read at the obstruction's own width.
    rects = [rect for layer, rect in obstructions if layer == CHANNEL_LAYER]
    bounds = channel_bounds(rects, CHANNEL) if rects else None
    if bounds is None:
        faults.append(f"no channel open on {CHANNEL_LAYER} from x {CHANNEL[0]:.3f} to {CHANNEL[2]:.3f} um")
    else:
        south, north = bounds
        length = CHANNEL[2] - CHANNEL[0]
        wire = rule["width"]
        print(f"check_lef: {CHANNEL_LAYER} channel between obstruction edges at y {south[3]:.3f} and {north[1]:.3f} um "
              f"({north[1] - south[3]:.3f} um, pitch {rule['pitch']:.3f}, wire width {wire:.3f})")
        usable = {}
        for name, spacings in (
                ("table", [table_spacing(rule, max(wire, min(rect[2] - rect[0], rect[3] - rect[1])), length)
                           for rect in (south, north)]),
                ("minimum", [rule["spacing"], rule["spacing"]])):
            low = south[3] + wire / 2.0 + spacings[0]
            high = north[1] - wire / 2.0 - spacings[1]
            usable[name] = (tracks(low, high, rule["pitch"]), tracks(low, high, rule["pitch"], TRACK_OFFSET))
            print(f"check_lef: {CHANNEL_LAYER} tracks at spacing {spacings[0]:.3f} and {spacings[1]:.3f} um ({name}): "
                  f"{usable[name][0]} at the worst offset, {usable[name][1]} on the tile's grid")
        if usable["table"][0] < MINIMUM_TRACKS:
            faults.append(f"{usable['table'][0]} usable {CHANNEL_LAYER} tracks in the channel at the worst offset, "
                          f"under {MINIMUM_TRACKS}")

    for fault in faults[:20]:
        print(f"check_lef: {fault}")
    if faults:
        print(f"check_lef: FAIL {len(faults)} faults in {path}")
        return 1
    print(f"check_lef: PASS {len(signals)} signal pins and both supply pins in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
