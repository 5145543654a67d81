#!/usr/bin/env python3
"""Global-route demand in a window"""

import argparse
import collections
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_pitches(path):
    """Pitch of each routing layer of the technology LEF, in microns."""
    pitches = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "PITCH" and layer is not None:
                pitches[layer] = float(words[1])
    return pitches


def read_guides(path, window, dbu):
    """Nets covering each gcell of the window, by layer, and the gcell size."""
    rects = []
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5:
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                rects.append((net, words[4], x0, y0, x1, y1))
    if not rects:
        raise ValueError(f"no guides in {path}")

    # Take the gcell size from the smallest guide side
    size = collections.Counter(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in rects).most_common(1)[0][0]
    low_x, low_y, high_x, high_y = (round(value * dbu) for value in window)
    cells = collections.defaultdict(set)
    for net, layer, x0, y0, x1, y1 in rects:
        if layer not in LAYERS:
            continue
        x0, y0, x1, y1 = max(x0, low_x), max(y0, low_y), min(x1, high_x), min(y1, high_y)
        if x0 >= x1 or y0 >= y1:
            continue
        for column in range(x0 // size, (x1 - 1) // size + 1):
            for row in range(y0 // size, (y1 - 1) // size + 1):
                cells[(layer, column, row)].add(net)
    return cells, size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--window", nargs=4, type=float, action="append", required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("guides", nargs="+")
    args = parser.parse_args()

    pitches = read_pitches(args.tech)
    missing = [layer for layer in LAYERS if layer not in pitches]
    if missing:
        print(f"guide_congestion: FAIL no pitch for {', '.join(missing)} in {args.tech}")
        return 1
    for window in args.window:
        print("guide_congestion: window " + " ".join(f"{value:.3f}" for value in window) + " um")
        for path in args.guides:
            try:
                cells, size = read_guides(path, window, args.dbu)
            except (OSError, ValueError) as error:
                print(f"guide_congestion: FAIL {error}")
                return 1
            columns = int(round((window[2] - window[0]) * args.dbu / size))
            rows = int(round((window[3] - window[1]) * args.dbu / size))
            print(f"guide_congestion: {path}, gcell {size / args.dbu:.3f} um, about {columns} x {rows} gcells")

            # Count the nets in each gcell against the tracks that cross it
            for layer in LAYERS:
                capacity = size / args.dbu / pitches[layer]
                demands = [len(nets) for (cell_layer, _, _), nets in cells.items() if cell_layer == layer]
                full = sum(1 for demand in demands if demand > capacity)
                mean = sum(demands) / (columns * rows) / capacity
                peak = max(demands, default=0) / capacity
                print(f"guide_congestion: {layer} {capacity:5.1f} tracks a gcell, mean use {100 * mean:5.1f}%, "
                      f"peak {100 * peak:5.1f}%, {full} gcells over capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
