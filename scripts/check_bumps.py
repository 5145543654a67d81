#!/usr/bin/env python3
"""Bump map check."""

import argparse
import csv
import re
import sys
from pathlib import Path

# The specification places bumps on a 50 um pitch over the whole outline
PITCH = 50.0
TOLERANCE = 0.001
NETS = ("VDD", "VSS")


def fail(message):
    print(f"check_bumps: FAIL, {message}")
    sys.exit(1)


def pad_size(settings):
    try:
        text = Path(settings).read_text()
    except OSError as error:
        fail(f"cannot read {settings}: {error.strerror}")
    match = re.search(r"^set bump_size\s+([\d.]+)", text, re.MULTILINE)
    if not match:
        fail(f"no bump_size in {settings}")
    return float(match.group(1))


def read_bumps(path):
    try:
        with open(path, newline="") as handle:
            return [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(handle)]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (KeyError, ValueError) as error:
        fail(f"bad line in {path}: {error}")


def read_layout(path):
    """Return the die corners and the M9 straps of each supply net, in um."""
    units = None
    die = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    done = False
    coordinate = r"\(\s*(\S+)\s+(\S+)\s*\)"
    route = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?" + coordinate + r"\s*" + coordinate)
    try:
        with open(path) as handle:
            for line in handle:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("SPECIALNETS"):
                    in_special = True
                elif line.startswith("END SPECIALNETS"):
                    done = True
                    break
                elif in_special:
                    start = re.match(r"\s*-\s+(\S+)", line)
                    if start:
                        net = start.group(1)
                    match = route.search(line)
                    if match and net in straps:
                        width = float(match.group(1))
                        x1, y1 = float(match.group(2)), float(match.group(3))
                        x2 = x1 if match.group(4) == "*" else float(match.group(4))
                        y2 = y1 if match.group(5) == "*" else float(match.group(5))
                        straps[net].append((width, x1, y1, x2, y2))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if units is None or die is None or not done:
        fail(f"no units, die area or special nets in {path}")
    die = [value / units for value in die]
    for net in NETS:
        straps[net] = [tuple(value / units for value in strap) for strap in straps[net]]
    return die, straps


def over_strap(x, y, straps, pad):
    for width, x1, y1, x2, y2 in straps:
        if x1 == x2 and abs(x1 - x) <= (pad + width) / 2 and min(y1, y2) <= y <= max(y1, y2):
            return True
        if y1 == y2 and abs(y1 - y) <= (pad + width) / 2 and min(x1, x2) <= x <= max(x1, x2):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="net, x, y in um")
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with bump_size")
    args = parser.parse_args()

    # Read the map, the outline and the straps
    pad = pad_size(args.settings)
    bumps = read_bumps(args.bumps)
    print(f"check_bumps: {len(bumps)} bumps in {args.bumps}, pads of {pad:g} um")
    die, straps = read_layout(args.layout)
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"check_bumps: die {width:g} x {height:g} um, {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps on M9 in {args.layout}")
    errors = []

    # Place every bump on a site centre of the pitch grid
    columns = round(width / PITCH)
    rows = round(height / PITCH)
    if abs(columns * PITCH - width) > TOLERANCE or abs(rows * PITCH - height) > TOLERANCE:
        errors.append(f"die of {width:g} x {height:g} um is no whole number of {PITCH:g} um sites")
    sites = {}
    for net, x, y in bumps:
        column = (x - die[0]) / PITCH - 0.5
        row = (y - die[1]) / PITCH - 0.5
        if net not in NETS:
            errors.append(f"bump at {x:g} {y:g} on net {net}")
        elif abs(column - round(column)) > TOLERANCE / PITCH or abs(row - round(row)) > TOLERANCE / PITCH:
            errors.append(f"{net} bump at {x:g} {y:g} is off the {PITCH:g} um pitch")
        elif not (0 <= round(column) < columns and 0 <= round(row) < rows):
            errors.append(f"{net} bump at {x:g} {y:g} is outside the die")
        elif (round(column), round(row)) in sites:
            errors.append(f"two bumps at {x:g} {y:g}")
        else:
            sites[(round(column), round(row))] = net
    print(f"check_bumps: {len(sites)} of {columns * rows} sites on the {PITCH:g} um pitch have a bump")

    # Cover every site
    empty = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in sites]
    for column, row in empty:
        errors.append(f"no bump on the site centred at {die[0] + (column + 0.5) * PITCH:g} {die[1] + (row + 0.5) * PITCH:g}")

    # Alternate VDD and VSS in both directions
    same = 0
    for (column, row), net in sorted(sites.items()):
        for neighbour in ((column + 1, row), (column, row + 1)):
            if sites.get(neighbour) == net:
                same += 1
                errors.append(f"{net} bumps side by side at sites {column},{row} and {neighbour[0]},{neighbour[1]}")
    print(f"check_bumps: {same} neighbouring pairs on the same net")

    # Find an M9 strap of the bump's own net under each pad
    unfed = 0
    for (column, row), net in sorted(sites.items()):
        x = die[0] + (column + 0.5) * PITCH
        y = die[1] + (row + 0.5) * PITCH
        if not over_strap(x, y, straps[net], pad):
            unfed += 1
            errors.append(f"no {net} strap on M9 under the bump at {x:g} {y:g}")
    print(f"check_bumps: {unfed} bumps without an M9 strap of their net under the pad")

    for error in errors:
        print(f"check_bumps: {error}")
    if errors:
        fail(f"{len(errors)} errors in the bump map")
    print(f"check_bumps: PASS, {len(sites)} bumps on a {columns} x {rows} checkerboard, each over its own strap")


if __name__ == "__main__":
    main()
