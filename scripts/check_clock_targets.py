# Clock tree targets

import argparse
import bisect
import json
import math
import re
import sys

NAME = "check_clock_targets"
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|.', re.S)
TIME_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
PUNCTUATION = set("(){}:;,")
JUDGED_CLOCK = "core_clk"
INFORMATION_CLOCKS = ["ring_clk"]


class CheckError(Exception):
    pass


def say(line):
    print(f"{NAME}: {line}", flush=True)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path):
    with open(path) as source:
        text = source.read()
    line_starts = [0] + [match.end() for match in re.finditer(r"\n", text)]
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        line = bisect.bisect_right(line_starts, match.start())
        if token in ('"', "\\"):
            raise CheckError(f"{path}:{line}: stray '{token}'")
        tokens.append((token, line))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Read the Liberty file into nested groups. Simple attributes keep their
# value and complex ones their argument list, both by name in each group.
def read_liberty(path):
    tokens = tokenize(path)
    position = 0
    root = Group("file", [], 0)
    stack = [root]

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: file ends inside {stack[-1].kind} {','.join(stack[-1].names)}")
        token, line = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}:{line}: '{expected}' expected, '{token}' found")
        return token, line

    while position < len(tokens):
        name, line = take()
        if name == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}:{line}: '}}' outside any group")
            stack.pop()
            continue
        if name in PUNCTUATION:
            raise CheckError(f"{path}:{line}: statement starts with '{name}'")
        separator, _ = take()
        if separator == ":":
            value, _ = take()
            take(";")
            stack[-1].attributes.setdefault(name, []).append(unquote(value))
            continue
        if separator != "(":
            raise CheckError(f"{path}:{line}: '{name}' is neither an attribute nor a group")
        arguments = []
        while True:
            token, _ = take()
            if token == ")":
                break
            if token != ",":
                arguments.append(unquote(token))
        closing, closing_line = take()
        if closing == "{":
            group = Group(name, arguments, line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif closing == ";":
            stack[-1].attributes.setdefault(name, []).append(arguments)
        else:
            raise CheckError(f"{path}:{closing_line}: ';' or '{{' expected after {name}(...)")
    if len(stack) != 1:
        raise CheckError(f"{path}: file ends inside {stack[-1].kind} {','.join(stack[-1].names)}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, exactly one expected")
    return libraries[0]


def single(group, attribute, path):
    values = group.attributes.get(attribute)
    if not values:
        raise CheckError(f"{path}:{group.line}: {group.kind} {','.join(group.names)} has no {attribute}")
    if len(values) != 1:
        raise CheckError(f"{path}:{group.line}: {group.kind} {','.join(group.names)} has {len(values)} {attribute}")
    return values[0]


def time_scale(library, path):
    text = single(library, "time_unit", path)
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)\s*", text)
    if not match:
        raise CheckError(f"{path}: time_unit '{text}' is not understood")
    return float(match.group(1)) * TIME_UNITS_PS[match.group(2)], text


def numbers(text, path, line):
    try:
        values = [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise CheckError(f"{path}:{line}: '{text}' is not a list of numbers")
    if not values or not all(math.isfinite(value) for value in values):
        raise CheckError(f"{path}:{line}: '{text}' is not a list of numbers")
    return values


def find_pin(cell, name, path):
    found = []
    for group in cell.groups:
        if group.kind == "pin" and name in group.names:
            found.append(group)
        elif group.kind in ("bus", "bundle"):
            found += [pin for pin in group.children("pin") if name in pin.names]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} pin groups for {name} in cell {cell.names[0]}, exactly one expected")
    return found[0]


# Return the index and the cell_rise row of the pin's clock tree path of one
# kind, both in ps
def clock_tree_row(library, pin, timing_type, scale, path):
    timings = [timing for timing in pin.children("timing")
               if timing.attributes.get("timing_type") == [timing_type]]
    if len(timings) != 1:
        raise CheckError(f"{path}:{pin.line}: {len(timings)} {timing_type} timing groups "
                         f"in pin {pin.names[0]}, exactly one expected")
    tables = timings[0].children("cell_rise")
    if len(tables) != 1:
        raise CheckError(f"{path}:{timings[0].line}: {len(tables)} cell_rise tables in {timing_type}")
    table = tables[0]

    # Look up the template for the variable and, where the table has none, the index
    if not table.names:
        raise CheckError(f"{path}:{table.line}: cell_rise names no template")
    templates = [template for template in library.children("lu_table_template")
                 if template.names == table.names]
    if len(templates) != 1:
        raise CheckError(f"{path}:{table.line}: template {table.names[0]} not found")
    template = templates[0]
    variable = single(template, "variable_1", path)
    if variable != "input_net_transition" or "variable_2" in template.attributes:
        raise CheckError(f"{path}:{template.line}: template {table.names[0]} is not a table "
                         f"of input_net_transition alone")
    index_source = table if "index_1" in table.attributes else template
    index_arguments = single(index_source, "index_1", path)
    index = numbers(",".join(index_arguments), path, index_source.line)

    # Read the single row of values
    rows = single(table, "values", path)
    if len(rows) != 1:
        raise CheckError(f"{path}:{table.line}: {len(rows)} rows in a one-variable table")
    row = numbers(rows[0], path, table.line)
    if len(row) != len(index):
        raise CheckError(f"{path}:{table.line}: {len(row)} values for {len(index)} index points")
    return [value * scale for value in index], [value * scale for value in row]


def row_text(values):
    return ", ".join(f"{value:.2f}" for value in values)


def check_liberty(path, late_limit_ps):
    say(f"reading {path}")
    library = read_liberty(path)
    scale, unit = time_scale(library, path)
    say(f"library {library.names[0]}, time_unit {unit}")
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, exactly one expected")
    cell = cells[0]

    # Read both clock tree paths of every clock
    missed = 0
    for clock in [JUDGED_CLOCK] + INFORMATION_CLOCKS:
        pin = find_pin(cell, clock, path)
        for timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
            index, row = clock_tree_row(library, pin, timing_type, scale, path)
            smallest = index.index(min(index))
            value = row[smallest]
            figure = f"{clock} {timing_type} cell_rise at {index[smallest]:g} ps input transition: {value:.2f} ps"
            if clock == JUDGED_CLOCK and timing_type == "max_clock_tree_path":
                say(f"{clock} {timing_type} cell_rise index (ps): {row_text(index)}")
                say(f"{clock} {timing_type} cell_rise row (ps): {row_text(row)}")
                verdict = "met" if value <= late_limit_ps else "MISSED"
                if value > late_limit_ps:
                    missed += 1
                say(f"{figure}, limit {late_limit_ps:g} ps, {verdict} ({path})")
            else:
                say(f"{figure}, for information ({path})")
    return missed


def check_report(path, limit_mw):
    say(f"reading {path}")
    try:
        with open(path) as source:
            report = json.load(source)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise CheckError(f"{path}: no figures section")
    value = figures.get("clock_power_mw")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"{path}: figures has no clock_power_mw number")
    say(f"sign-off run {report.get('name', '(unnamed)')}, verdict {report.get('verdict', '(none)')}")
    verdict = "met" if value <= limit_mw else "MISSED"
    say(f"clock tree power {value:.3f} mW, limit {limit_mw:g} mW, {verdict} ({path})")
    return 0 if value <= limit_mw else 1


def main():
    parser = argparse.ArgumentParser(description="Check the clock tree targets of release 2.0.")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty view of the tile")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--late-limit-ps", type=float, default=400.0)
    parser.add_argument("--clock-power-limit-mw", type=float, default=12.9)
    arguments = parser.parse_args()

    # Read and judge each figure
    try:
        missed = check_liberty(arguments.liberty, arguments.late_limit_ps)
        missed += check_report(arguments.report, arguments.clock_power_limit_mw)
    except (OSError, UnicodeDecodeError, CheckError) as error:
        say(f"FAIL cannot check: {error}")
        return 2
    if missed:
        say(f"FAIL {missed} of 2 targets missed")
        return 1
    say("PASS 2 targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
