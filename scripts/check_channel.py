#!/usr/bin/env python3
"""Sensor channel and landing in the routed layout."""

import argparse
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print(f"check_channel: FAIL no klayout module in {sys.executable}")
    sys.exit(1)

# Sensor channel, landing and keep-out in um (Plan of bfs_tile, section
# Floorplan). The channel on M6 takes in the landing, so the landing is
# checked on M5 and the cut layers alone.
REGIONS = [
    ("channel", (175.167, 197.816, 250.000, 202.168), ["M6"]),
    ("landing", (175.167, 197.816, 179.167, 202.168), ["M5", "V4", "V5"]),
    ("keep-out", (154.167, 187.500, 179.167, 212.500), ["M1", "M2", "M3", "M4"]),
]
KINDS = ["power", "clock", "signal", "fill", "cell"]
EXAMPLES = 3
VIA_PREFIX = "VIA_"
FILL_SUFFIX = "_DEF_FILL"
SKIPPED_PURPOSES = {"LABEL", "BLK"}


def kit_lefs(platform_dir):
    lef_dir = os.path.join(platform_dir, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += [f"{master}.lef" for master in ("fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_32x46")]
    return [os.path.join(lef_dir, name) for name in names]


def read_def_nets(path, via_names, window):
    """Special nets, clock nets and the net of every via placed in the window, from the DEF text."""
    special = set()
    clock = set()
    vias = {}
    declared = {}
    counted = {"SPECIALNETS": 0, "NETS": 0}
    closed = set()
    section = None
    net = None
    point = None
    pending = None
    fill_via = None
    ended = False

    def place(name, x, y, columns=1, rows=1, step_x=0, step_y=0):
        for column in range(columns):
            for row in range(rows):
                px, py = x + column * step_x, y + row * step_y
                if window[0] <= px <= window[2] and window[1] <= py <= window[3]:
                    vias[(name, px, py)] = net

    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("SPECIALNETS", "NETS", "FILLS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if pending:
                    place(*pending)
                    pending = None
                closed.add(section)
                section = None
                net = None
                continue

            index = 0
            while index < len(words):
                word = words[index]
                if word == "-" and net is None and section == "FILLS":
                    net = "(fill)"
                    point = None
                elif word == "-" and net is None:
                    # Drop the DEF escapes in names, as the layout reader does
                    index += 1
                    net = re.sub(r"\\(.)", r"\1", words[index])
                    counted[section] += 1
                    if section == "SPECIALNETS":
                        special.add(net)
                    point = None
                elif word == ";":
                    if pending:
                        place(*pending)
                        pending = None
                    net = None
                    fill_via = None
                elif word == "VIA" and section == "FILLS":
                    index += 1
                    fill_via = words[index]
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) in (2, 3) and all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                        if pending:
                            place(*pending)
                            pending = None
                        last = point or (0, 0)
                        point = tuple(last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
                        if fill_via:
                            place(fill_via, *point)
                    index = close
                elif word == "DO" and pending:
                    # DO columns BY rows STEP dx dy
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    place(pending[0], pending[1], pending[2], columns, rows, step_x, step_y)
                    pending = None
                    index += 6
                elif word == "NEW":
                    if pending:
                        place(*pending)
                        pending = None
                    point = None
                elif word == "USE" and index + 1 < len(words) and section == "NETS" and words[index - 1] == "+":
                    if words[index + 1] == "CLOCK":
                        clock.add(net)
                elif net is not None and point is not None and word in via_names:
                    if pending:
                        place(*pending)
                    pending = (word, point[0], point[1])
                index += 1

    faults = []
    for name in ("SPECIALNETS", "NETS"):
        if name not in declared:
            faults.append(f"no {name} section")
        elif name not in closed:
            faults.append(f"{name} section has no END")
        elif counted[name] != declared[name]:
            faults.append(f"{name} declares {declared[name]} nets, {counted[name]} read")
    if not ended:
        faults.append("no END DESIGN")
    return special, clock, vias, faults


def layer_map(layout):
    """Layer indices by layer name, each with its purpose ('' for routing and vias)."""
    layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name:
            continue
        base, _, purpose = name.partition(".")
        if purpose in SKIPPED_PURPOSES:
            continue
        layers.setdefault(base, []).append((index, purpose))
    return layers


def cell_polygons(layout, cell, transform, layers):
    """Polygons of a placed cell and its children on the given layers, in the top level's coordinates."""
    polygons = []
    for index, _ in layers:
        shapes = layout.begin_shapes(cell, index)
        while not shapes.at_end():
            if shapes.shape().polygon is not None:
                polygons.append(shapes.shape().polygon.transformed(transform * shapes.trans()))
            shapes.next()
    return polygons


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def reaches_in(polygon, box):
    """True where the polygon reaches into the box's interior (touching an edge is not inside)."""
    if (polygon.bbox() & box).area() == 0:
        return False
    return polygon.is_box() or not (db.Region(polygon) & db.Region(box)).is_empty()


def microns(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Check the sensor channel and landing in a routed DEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    arguments = parser.parse_args()
    started = time.time()

    # Check the inputs exist
    lefs = kit_lefs(arguments.platform)
    missing = [path for path in [arguments.def_file] + lefs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"check_channel: FAIL {path} is missing")
        return 1

    # Read the layout with the kit's LEFs, net and instance names as properties
    print(f"check_channel: reading {arguments.def_file} with {len(lefs)} LEFs")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_inst_names = True
    config.instance_property_name = "instance"
    config.produce_fills = True
    config.via_cellname_prefix = VIA_PREFIX
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(arguments.def_file, options)
    except RuntimeError as error:
        print(f"check_channel: FAIL cannot read {arguments.def_file}: {error}")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu
    if top is None:
        print(f"check_channel: FAIL no design in {arguments.def_file}")
        return 1
    print(f"check_channel: {top.name}, die {microns(top.bbox(), dbu)} um, read in {time.time() - started:.0f} s")

    # Name the vias' nets from the DEF text. The layout reader gives wires
    # their net but not the vias, so the via points are matched up here.
    boxes = {name: db.DBox(*corners).to_itype(dbu) for name, corners, _ in REGIONS}
    window = boxes["channel"] + boxes["landing"] + boxes["keep-out"]
    window = window.enlarged(2000, 2000)
    via_names = {layout.cell(index).name[len(VIA_PREFIX):] for index in range(layout.cells())
                 if layout.cell(index).name.startswith(VIA_PREFIX)}
    try:
        special, clock, via_nets, faults = read_def_nets(arguments.def_file, via_names,
                                                         (window.left, window.bottom, window.right, window.top))
    except (ValueError, IndexError) as error:
        print(f"check_channel: FAIL cannot parse the nets of {arguments.def_file}: {error}")
        return 1
    print(f"check_channel: {len(special)} special nets ({', '.join(sorted(special))}), {len(clock)} clock nets, "
          f"{len(via_nets)} vias near the channel and keep-out")
    if faults:
        for fault in faults:
            print(f"check_channel: FAIL {fault} in {arguments.def_file}")
        return 1

    # Check that each layer has shapes somewhere in the tile
    layers = layer_map(layout)
    for _, _, names in REGIONS:
        for name in names:
            routing = [index for index, purpose in layers.get(name, []) if purpose == ""]
            if not routing or top.begin_shapes_rec(routing[0]).at_end():
                faults.append(f"no shapes read on {name}")
    if faults:
        for fault in faults:
            print(f"check_channel: FAIL {fault} in {arguments.def_file}")
        return 1

    def net_kind(net):
        if net == "(fill)":
            return "fill"
        if net in special:
            return "power"
        if net in clock:
            return "clock"
        return "signal"

    # Find the shapes that reach into each region
    findings = []
    unnamed = 0
    for region, _, names in REGIONS:
        box = boxes[region]
        for name in names:
            found = {kind: [] for kind in KINDS}

            # Wires, special wires, pins and fill of the top level
            for index, purpose in layers[name]:
                for shape in top.shapes(index).each_overlapping(box):
                    polygon = shape.polygon
                    if polygon is None or not reaches_in(polygon, box):
                        continue
                    if purpose == "FILL":
                        found["fill"].append(("fill", polygon.bbox(), "fill"))
                    else:
                        net = shape.property("net") or "?"
                        found[net_kind(net)].append((net, polygon.bbox(), "pin" if purpose == "PIN" else "wire"))

            # Vias, fill and cells placed in the top level
            for instance in top.each_overlapping_inst(box):
                cell = instance.cell
                for transform in instance.cell_inst.each_cplx_trans():
                    inside = [polygon for polygon in cell_polygons(layout, cell, transform, layers[name])
                              if reaches_in(polygon, box)]
                    if not inside:
                        continue
                    extent = db.Box()
                    for polygon in inside:
                        extent += polygon.bbox()
                    if cell.name.startswith(VIA_PREFIX):
                        via = cell.name[len(VIA_PREFIX):]
                        origin = transform.disp
                        net = via_nets.get((via, origin.x, origin.y))
                        if net is None:
                            unnamed += 1
                            net = "?"
                        found[net_kind(net)].append((f"{net} {via}", extent, "via"))
                    elif cell.name.endswith(FILL_SUFFIX):
                        found["fill"] += [("fill", polygon.bbox(), "fill") for polygon in inside]
                    else:
                        found["cell"].append((f"{instance.property('instance')} {cell.name}", extent, "cell"))
            findings.append((region, name, box, found))

    # Report by region, layer and kind
    total = 0
    summary = []
    for region, name, box, found in findings:
        count = sum(len(items) for items in found.values())
        total += count
        if not count:
            print(f"check_channel: {region} {name}: clear")
            continue
        print(f"check_channel: {region} {name}: {plural(count, 'shape')}")
        summary.append(f"{region} {name} {count}")
        for kind in KINDS:
            if not found[kind]:
                continue
            forms = [form for _, _, form in found[kind]]
            parts = ""
            if set(forms) != {kind}:
                parts = " (" + ", ".join(plural(forms.count(form), form) for form in sorted(set(forms))) + ")"
            print(f"check_channel:   {kind} {len(found[kind])}{parts}, e.g. "
                  + "; ".join(f"{label} {microns(extent, dbu)}" for label, extent, _ in found[kind][:EXAMPLES]))
    if unnamed:
        print(f"check_channel: {unnamed} vias found with no net in the DEF text")
    print(f"check_channel: checked in {time.time() - started:.0f} s")
    if total:
        print(f"check_channel: FAIL {total} shapes in the sensor channel, landing or keep-out "
              f"({', '.join(summary)}) in {arguments.def_file}")
        return 1
    print(f"check_channel: PASS channel, landing and keep-out clear in {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
