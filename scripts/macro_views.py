#!/usr/bin/env python3
"""Write a memory macro's Liberty for sign-off with no power of its own.

The kit's memory views carry placeholder power (1.345 pJ a clock edge, so a
register file clocked every cycle at 1.5 GHz draws 8.1 mW). The specification
sets each macro's power at full activity instead, and sign-off adds that
figure to every macro instance from the limits. This script copies the kit's
view with every internal power table and the leakage set to zero, so that the
macro power is counted once, from the specification's figure. Timing, pins
and everything else are copied unchanged.

Usage: macro_views.py KIT_LIB OUT_LIB
"""

import argparse
import re
import sys


def fail(message):
    print(f"macro_views: {message}", file=sys.stderr)
    sys.exit(1)


def zero_power(text):
    """Set the values of every internal power table and the leakage to zero."""
    zeroed_tables = 0

    def zero_values(match):
        nonlocal zeroed_tables
        zeroed_tables += 1
        numbers = re.sub(r"[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?", "0", match.group(2))
        return match.group(1) + numbers + match.group(3)

    text = re.sub(r"((?:rise|fall)_power\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))",
                  zero_values, text)
    text, leakages = re.subn(r"((?<!default_)cell_leakage_power\s*:\s*)([0-9.eE+-]+)",
                             r"\g<1>0", text)
    return text, zeroed_tables, leakages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kit_lib")
    parser.add_argument("out_lib")
    arguments = parser.parse_args()

    with open(arguments.kit_lib) as kit:
        text = kit.read()

    # Count the power groups first, so that a view in another layout fails here
    internal_groups = len(re.findall(r"internal_power\s*\(\s*\)", text))
    power_tables = len(re.findall(r"(?:rise|fall)_power\(", text))
    if internal_groups == 0 or power_tables != 2 * internal_groups:
        fail(f"{arguments.kit_lib}: {internal_groups} internal power groups with {power_tables} tables")
    if re.search(r"\bleakage_power\s*\(", text):
        fail(f"{arguments.kit_lib}: leakage by state is not handled")

    text, tables, leakages = zero_power(text)
    if tables != power_tables or leakages != 1:
        fail(f"{arguments.kit_lib}: zeroed {tables} of {power_tables} power tables and {leakages} leakage figures")

    name = arguments.kit_lib.split("/")[-1]
    header = (f"/* Written by scripts/macro_views.py from the kit's {name}:\n"
              f"   internal power and leakage set to zero, since sign-off adds the\n"
              f"   specification's power for each instance. Timing unchanged. */\n")
    with open(arguments.out_lib, "w") as out:
        out.write(header + text)
    print(f"macro_views: {name}: {tables} power tables and the leakage set to zero")


if __name__ == "__main__":
    main()
