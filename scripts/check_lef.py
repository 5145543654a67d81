#!/usr/bin/env python3
"""Pin edges, supply pins and obstructions of the tile's abstract."""

import fnmatch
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
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]

# Sensor keep-out, 25 um square, its centre a third of the way in from the
# north and east edges, open on these layers and blocked around it
KEEPOUT_SIZE = 25.0
KEEPOUT_OPEN = re.compile(r"^(M[1-4]|S?L?R?VT[NP])$")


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


def overlaps(rect, box):
    """True where the rectangle reaches into the box's interior."""
    return rect[0] < box[2] - 1e-3 and rect[2] > box[0] + 1e-3 and rect[1] < box[3] - 1e-3 and rect[3] > box[1] + 1e-3


def covers(rects, area, hole, step=0.5):
    """True where the rectangles cover every point of the area outside the hole, on a grid."""
    steps_x = int((area[2] - area[0]) / step)
    steps_y = int((area[3] - area[1]) / step)
    for i in range(steps_x + 1):
        x = min(area[0] + i * step, area[2] - 1e-3)
        for j in range(steps_y + 1):
            y = min(area[1] + j * step, area[3] - 1e-3)
            if hole and hole[0] < x < hole[2] and hole[1] < y < hole[3]:
                continue
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def main():
    if len(sys.argv) != 2:
        print("usage: check_lef.py ABSTRACT.lef")
        return 1
    path = sys.argv[1]
    try:
        size, pins, obstructions = read_lef(path)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: FAIL cannot read {path}: {error}")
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

    # Obstructions over the die on the signal layers, open over the keep-out
    # on the layers that the sensor uses, none over the supply pins
    keepout = (width - width / 3.0 - KEEPOUT_SIZE / 2.0, height - height / 3.0 - KEEPOUT_SIZE / 2.0,
               width - width / 3.0 + KEEPOUT_SIZE / 2.0, height - height / 3.0 + KEEPOUT_SIZE / 2.0)
    covered = set()
    for layer in sorted({layer for layer, _ in obstructions}):
        rects = [rect for shape_layer, rect in obstructions if shape_layer == layer]
        opened = bool(KEEPOUT_OPEN.match(layer))
        if opened and any(overlaps(rect, keepout) for rect in rects):
            faults.append(f"an obstruction on {layer} reaches into the keep-out {keepout}")
        if covers(rects, (0.0, 0.0, width, height), keepout if opened else None):
            covered.add(layer)
    for layer in BLOCKED_LAYERS:
        if layer not in covered:
            faults.append(f"no obstruction over the die on {layer}")
    print(f"check_lef: keep-out {keepout[0]:.2f} {keepout[1]:.2f} to {keepout[2]:.2f} {keepout[3]:.2f} um open on "
          + ", ".join(layer for layer in sorted({layer for layer, _ in obstructions}) if KEEPOUT_OPEN.match(layer)))
    if any(layer == SUPPLY_LAYER for layer, _ in obstructions):
        faults.append(f"an obstruction on {SUPPLY_LAYER} covers the supply pins")
    print(f"check_lef: obstructions over the die on {', '.join(layer for layer in BLOCKED_LAYERS if layer in covered)}")

    for fault in faults[:20]:
        print(f"check_lef: {fault}")
    if faults:
        print(f"check_lef: FAIL {len(faults)} faults in {path}")
        return 1
    print(f"check_lef: PASS {len(signals)} signal pins and both supply pins in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
