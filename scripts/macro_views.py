#!/usr/bin/env python3
"""Write a macro's Liberty with the power that the specification sets.

The kit's memory views carry placeholder power: a clock pin costs 1.345 pJ an
edge, so a register file clocked every cycle at 1.5 GHz draws 8.1 mW. The Plan
of bfs_tile, section Power grid, takes the macros at 2.5 mW per
fakeram7_2048x39, 1.0 mW per fakeregfile_64x64 and 0.8 mW per
fakeregfile_32x46 at full activity. This script copies the kit's view and
multiplies every internal power table and the leakage by one factor, chosen
so that the clock pins toggling every cycle plus the leakage give that figure.
Timing, pins and everything else are copied unchanged.

Usage: macro_power.py KIT_LIB OUT_LIB --mw FIGURE --period-ns PERIOD
"""

import argparse
import re
import sys


def fail(message):
    print(f"macro_power: {message}", file=sys.stderr)
    sys.exit(1)


def clock_energy_pj(text):
    """Energy of one cycle on every clock pin: the largest rise and fall entries."""
    total = 0.0
    clock_pins = 0
    for match in re.finditer(r"pin\((\w+)\)\s*\{", text):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        if not re.search(r"clock\s*:\s*true\s*;", body):
            continue
        clock_pins += 1
        for kind in ("rise_power", "fall_power"):
            tables = re.findall(kind + r"\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", body)
            if len(tables) != 1:
                fail(f"clock pin {match.group(1)} has {len(tables)} {kind} tables, expected 1")
            values = [float(value) for value in re.findall(r"[-+0-9.eE]+", tables[0])]
            total += max(values)
    if clock_pins == 0:
        fail("no clock pin found")
    return total


def scale_power(text, factor):
    """Multiply the values of every internal power table and the leakage."""
    scaled_tables = 0

    def scale_values(match):
        nonlocal scaled_tables
        scaled_tables += 1
        numbers = re.sub(
            r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?",
            lambda number: f"{float(number.group(0)) * factor:.6g}",
            match.group(2))
        return match.group(1) + numbers + match.group(3)

    text = re.sub(r"((?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))",
                  scale_values, text)
    text, leakages = re.subn(
        r"((?<!default_)cell_leakage_power\s*:\s*)([0-9.eE+-]+)",
        lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.6g}",
        text)
    if scaled_tables == 0 or leakages != 1:
        fail(f"scaled {scaled_tables} power tables and {leakages} leakage figures")
    return text, scaled_tables


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit_lib")
    parser.add_argument("out_lib")
    parser.add_argument("--mw", type=float, required=True, help="power at full activity in mW")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period")
    arguments = parser.parse_args()

    with open(arguments.kit_lib) as kit:
        text = kit.read()
    leakage = re.findall(r"(?<!default_)cell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
    if len(leakage) != 1:
        fail(f"{arguments.kit_lib}: {len(leakage)} leakage figures, expected 1")
    if not re.search(r'leakage_power_unit\s*:\s*"1uW"', text):
        fail(f"{arguments.kit_lib}: leakage is not in uW")
    # Energies are in pJ with the library's ns and pF units, so pJ / ns gives mW
    full_mw = clock_energy_pj(text) / arguments.period_ns + float(leakage[0]) / 1000.0
    factor = arguments.mw / full_mw
    text, tables = scale_power(text, factor)
    header = (f"/* Written by scripts/macro_power.py from the kit's {arguments.kit_lib.split('/')[-1]}:\n"
              f"   power scaled by {factor:.5f}, from {full_mw:.3f} mW to {arguments.mw:.3f} mW\n"
              f"   at full activity and a {arguments.period_ns} ns clock. */\n")
    with open(arguments.out_lib, "w") as out:
        out.write(header + text)
    print(f"macro_power: {arguments.kit_lib.split('/')[-1]}: {full_mw:.3f} mW to {arguments.mw:.3f} mW "
          f"(factor {factor:.5f}, {tables} tables)")


if __name__ == "__main__":
    main()
