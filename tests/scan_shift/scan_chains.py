#!/usr/bin/env python3
"""Scan chain table for the shift bench."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CHAINS = 16


def fail(message):
    print(f"scan chains: FAIL, {message}")
    sys.exit(1)


def read_csv(path):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def scan_flops(netlist):
    pattern = re.compile(r"^\s*(SDFH\w+)\s+\\?(\S+)\s*\(")
    flops = {}
    try:
        with open(netlist) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    flops[match.group(2)] = match.group(1)
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain, position, instance")
    parser.add_argument("--parity", required=True, help="chain, length, inverting")
    parser.add_argument("--out", required=True, help="chain table for the bench")
    args = parser.parse_args()

    # Read the chains and the flops of the netlist
    print(f"scan chains: reading {args.netlist}")
    flops = scan_flops(args.netlist)
    parity = {int(row["chain"]): row for row in read_csv(args.parity)}
    members = defaultdict(dict)
    for row in read_csv(args.chains):
        instance = row["instance"].replace("\\", "")
        members[int(row["chain"])][int(row["position"])] = instance
    print(f"scan chains: {len(flops)} scan flops in the netlist, {len(parity)} chains in {args.parity}")

    # Hold the chain list to the parity file and to the netlist
    errors = []
    if sorted(parity) != list(range(CHAINS)):
        errors.append(f"chains {sorted(parity)} in {args.parity}, expected 0 to {CHAINS - 1}")
    placed = set()
    listed = 0
    for chain in sorted(parity):
        length = int(parity[chain]["length"])
        positions = members.get(chain, {})
        if sorted(positions) != list(range(length)):
            errors.append(f"chain {chain} lists {len(positions)} positions, its length is {length}")
        missing = [name for name in positions.values() if name not in flops]
        if missing:
            errors.append(f"chain {chain} has {len(missing)} instances that are no scan flop in the netlist, first {missing[0]}")
        placed.update(positions.values())
        listed += len(positions)
    if listed != len(placed):
        errors.append(f"{listed - len(placed)} scan flops are listed more than once")
    unchained = len(set(flops) - placed)
    if unchained:
        errors.append(f"{unchained} scan flops of the netlist are in no chain")
    for error in errors:
        print(f"scan chains: {error}")
    if errors:
        fail(f"{len(errors)} errors in the chain list")

    # Write the table that the bench reads
    with open(args.out, "w") as table:
        table.write("chain,length,inverting\n")
        for chain in sorted(parity):
            table.write(f"{chain},{parity[chain]['length']},{parity[chain]['inverting']}\n")
    lengths = [int(parity[chain]["length"]) for chain in parity]
    print(f"scan chains: {len(placed)} flops in {len(parity)} chains of {min(lengths)} to {max(lengths)}, table in {args.out}")


if __name__ == "__main__":
    main()
