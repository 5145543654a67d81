#!/usr/bin/env python3
"""Core clock tree budget"""

import argparse
import glob
import gzip
import math
import os
import re
import subprocess
import sys
import textwrap

# Corner and budget
CORNER = "SS"
BUDGET = 350.0

# Cells by role
CELLS = {
    "drive": "BUFx4_ASAP7_75t_R",
    "port": "BUFx6f_ASAP7_75t_SL",
    "mux": "OA222x2_ASAP7_75t_SL",
    "root": "BUFx24_ASAP7_75t_SL",
    "spine": "BUFx24_ASAP7_75t_SL",
    "branch": "BUFx16f_ASAP7_75t_SL",
    "fanout": "BUFx12f_ASAP7_75t_SL",
    "tree": "BUFx12f_ASAP7_75t_L",
    "leaf": "BUFx8_ASAP7_75t_L",
    "gate": "ICGx4_ASAP7_75t_SL",
    "register": "SDFHx1_ASAP7_75t_R",
    "macro": "fakeram7_2048x39",
}
LVT_ROLES = ("port", "root", "spine", "branch", "fanout")

# A BUFx16f at 20 ps and 40 fF must take 20 to 40 ps, or the table units were misread.
CHECK_CELL = "BUFx16f_ASAP7_75t_SL"

# The core clock enters the synthesized OA222 on B2 and C2, so the worse arc is taken.
MUX_PINS = ("B2", "C2")

# Trunk geometry in um
PIN_Y = 233.4
SPINE_START = (1.0, 233.0)
SPINE_Y = 173.0
SPINE_BUFFER_X = 125.0
PORT_WIRE = 1.0
CHANNELS_X = (31.6, 93.9, 156.1, 218.3)
BRANCHES_PER_CHANNEL = 2
PATH_CHANNEL_X = 218.3
NORTH_END_Y = 285.0
NORTH_TAPS_Y = (180.0, 200.0, 240.0, 260.0, 285.0)
CHANNEL_END_Y = 10.0
CHANNEL_TAPS_Y = (155.0, 100.0, 60.0)
MUX_WIRE = 3.0
TRUNK_WIDTH = 0.16
DEFAULT_SPACING = 0.032
TRUNK_SPACING = 0.072

# Tree builder model
FIRST_LOADS = 8
FIRST_WIRE = 60.0
SECOND_LOADS = 6
SECOND_WIRE = 25.0
LEAF_REGISTERS = 24
LEAF_WIRE = 20.0
FAR_LEAF_MACROS = 1
GATE_REGISTERS = 10
GATE_WIRE = 15.0

# Paths into the kit
LIB_FAMILIES = (
    (("BUF", "INV", "CKINV", "HB"), "INVBUF"),
    (("OA",), "OA"),
    (("AO",), "AO"),
    (("ICG", "SDF", "DFF", "DHL", "DLL"), "SEQ"),
)
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class BudgetError(Exception):
    pass


def say(line):
    print(f"clock_budget: {line}")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = []
    for match in re.finditer(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]|\n', text):
        tokens.append(match.group(0))
    return tokens


def parse_statements(tokens, start, label):
    """Parse Liberty statements up to the closing brace, as (kind, name, args, body) tuples."""
    statements = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            return statements, index + 1
        name = token
        index += 1
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        if index >= len(tokens):
            raise BudgetError(f"{label}: statement {name} is cut off")
        if tokens[index] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index] not in (";", "\n", "}"):
                value.append(tokens[index])
                index += 1
            if not value:
                raise BudgetError(f"{label}: attribute {name} has no value")
            statements.append(("attribute", name, [" ".join(value).strip('"')], None))
            continue
        if tokens[index] != "(":
            raise BudgetError(f"{label}: cannot parse near '{name} {tokens[index]}'")
        index += 1
        args = []
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] not in (",", "\n"):
                args.append(tokens[index].strip('"'))
            index += 1
        index += 1
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        if index < len(tokens) and tokens[index] == "{":
            body, index = parse_statements(tokens, index + 1, label)
            statements.append(("group", name, args, body))
        else:
            statements.append(("complex", name, args, None))
    return statements, index


def find(statements, kind, name, arg=None):
    for statement in statements:
        if statement[0] == kind and statement[1] == name and (arg is None or statement[2][:1] == [arg]):
            return statement
    return None


def find_all(statements, kind, name):
    return [statement for statement in statements if statement[0] == kind and statement[1] == name]


def attribute(statements, name):
    statement = find(statements, "attribute", name)
    return statement[2][0] if statement else None


def numbers(args, label):
    values = []
    for arg in args:
        for field in arg.split(","):
            field = field.strip()
            if field:
                try:
                    values.append(float(field))
                except ValueError:
                    raise BudgetError(f"{label}: '{field}' is not a number")
    return values


def unit_factor(text, units, label):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([A-Za-z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise BudgetError(f"{label}: unit '{text}' is not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    def __init__(self, index_1, index_2, values, label):
        if len(values) != len(index_1) * len(index_2):
            raise BudgetError(f"{label}: {len(values)} values for a {len(index_1)} x {len(index_2)} table")
        self.index_1 = index_1
        self.index_2 = index_2
        self.rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]

    @staticmethod
    def bracket(index, value):
        if len(index) < 2:
            return 0, 0, 0.0
        position = 0
        while position < len(index) - 2 and value > index[position + 1]:
            position += 1
        low, high = index[position], index[position + 1]
        return position, position + 1, (value - low) / (high - low)

    def lookup(self, slew, load):
        # Points outside the table are extrapolated from its edge cells, as static timing does.
        i0, i1, u = self.bracket(self.index_1, slew)
        j0, j1, v = self.bracket(self.index_2, load)
        near = self.rows[i0][j0] + (self.rows[i0][j1] - self.rows[i0][j0]) * v
        far = self.rows[i1][j0] + (self.rows[i1][j1] - self.rows[i1][j0]) * v
        return near + (far - near) * u


class Library:
    def __init__(self, path):
        self.path = path
        self.name = os.path.basename(path)
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                self.text = handle.read()
        except OSError as error:
            raise BudgetError(f"cannot read {path}: {error}")
        first_cell = re.search(r"\n\s*cell\s*\(", self.text)
        header_start = re.search(r"library\s*\([^)]*\)\s*\{", self.text)
        if not header_start or not first_cell:
            raise BudgetError(f"{self.name}: no library header or no cell")
        header, _ = parse_statements(tokenize(self.text[header_start.end():first_cell.start()]), 0, self.name)
        self.time_scale = unit_factor(attribute(header, "time_unit"), {"ps": 1.0, "ns": 1000.0}, self.name)
        load_unit = find(header, "complex", "capacitive_load_unit")
        if not load_unit or len(load_unit[2]) != 2:
            raise BudgetError(f"{self.name}: no capacitive_load_unit")
        self.cap_scale = unit_factor("".join(load_unit[2]), {"ff": 1.0, "pf": 1000.0}, self.name)
        self.resistance_unit = attribute(header, "pulling_resistance_unit")
        self.thresholds = [attribute(header, f"slew_{edge}_threshold_pct_rise") for edge in ("lower", "upper")]
        if None in self.thresholds:
            raise BudgetError(f"{self.name}: no rising slew thresholds")
        self.templates = {}
        for group in find_all(header, "group", "lu_table_template"):
            self.templates[group[2][0]] = group[3]
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            raise BudgetError(f"{self.name}: no cell {name}")
        depth = 1
        position = match.end()
        while depth and position < len(self.text):
            if self.text[position] == "{":
                depth += 1
            elif self.text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise BudgetError(f"{self.name}: cell {name} is not closed")
        body, _ = parse_statements(tokenize(self.text[match.end():position]), 0, f"{self.name} {name}")
        self.cells[name] = body
        return body

    def pin(self, cell, pin):
        body = self.cell(cell)
        for group in find_all(body, "group", "pin"):
            if pin in group[2]:
                return group[3]
        raise BudgetError(f"{self.name}: cell {cell} has no pin {pin}")

    def capacitance(self, cell, pin):
        statements = self.pin(cell, pin)
        value = attribute(statements, "rise_capacitance") or attribute(statements, "capacitance")
        if value is None:
            raise BudgetError(f"{self.name}: {cell}/{pin} has no capacitance")
        return numbers([value], f"{cell}/{pin}")[0] * self.cap_scale

    def table(self, group, label):
        template = self.templates.get(group[2][0] if group[2] else "", [])
        variables = (attribute(template, "variable_1"), attribute(template, "variable_2"))
        index_1 = find(group[3], "complex", "index_1") or find(template, "complex", "index_1")
        index_2 = find(group[3], "complex", "index_2") or find(template, "complex", "index_2")
        values = find(group[3], "complex", "values")
        if not index_1 or not index_2 or not values:
            raise BudgetError(f"{label}: table has no index_1, index_2 or values")
        first = [value * self.time_scale for value in numbers(index_1[2], label)]
        second = [value * self.cap_scale for value in numbers(index_2[2], label)]
        table = numbers(values[2], label)
        table = [value * self.time_scale for value in table]
        if variables == ("total_output_net_capacitance", "input_net_transition"):
            swapped = Table(second, first, table, label)
            transposed = [[swapped.rows[i][j] for i in range(len(second))] for j in range(len(first))]
            return Table(first, second, [value for row in transposed for value in row], label)
        if variables[0] not in (None, "input_net_transition") \
                or variables[1] not in (None, "total_output_net_capacitance"):
            raise BudgetError(f"{label}: template variables {variables} are not slew and load")
        return Table(first, second, table, label)

    def arcs(self, cell, related, output):
        label = f"{self.name} {cell} {related}->{output}"
        arcs = []
        for timing in find_all(self.pin(cell, output), "group", "timing"):
            if attribute(timing[3], "related_pin") != related:
                continue
            delay = find(timing[3], "group", "cell_rise")
            slew = find(timing[3], "group", "rise_transition")
            if delay and slew:
                arcs.append((self.table(delay, label + " cell_rise"), self.table(slew, label + " rise_transition")))
        if not arcs:
            raise BudgetError(f"{label}: no arc with cell_rise and rise_transition")
        return arcs


class Kit:
    def __init__(self, flow_home):
        self.platform = os.path.join(flow_home, "platforms", "asap7")
        self.lib_dir = os.path.join(self.platform, "lib", "NLDM")
        self.libraries = {}

    def library_for(self, cell):
        if cell.startswith("fakeram"):
            path = os.path.join(self.lib_dir, f"{cell}.lib")
            if not os.path.exists(path):
                raise BudgetError(f"no Liberty file {path}")
        else:
            family = next((name for prefixes, name in LIB_FAMILIES if cell.startswith(prefixes)), None)
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if not family or not match:
                raise BudgetError(f"cell {cell} is not a kit cell with a known library")
            pattern = f"asap7sc7p5t_{family}_{VT_NAMES[match.group(1)]}_{CORNER}_nldm_*.lib*"
            paths = sorted(glob.glob(os.path.join(self.lib_dir, pattern)))
            if len(paths) != 1:
                raise BudgetError(f"{len(paths)} Liberty files match {pattern} in {self.lib_dir}")
            path = paths[0]
        if path not in self.libraries:
            say(f"reading {os.path.basename(path)}")
            self.libraries[path] = Library(path)
        return self.libraries[path]

    def capacitance(self, cell, pin):
        return self.library_for(cell).capacitance(cell, pin)

    def arc(self, cell, related_pins, output):
        library = self.library_for(cell)
        arcs = []
        for related in related_pins:
            arcs += library.arcs(cell, related, output)
        return arcs


def read_layer_rc(path):
    if not os.path.exists(path):
        raise BudgetError(f"no layer RC file {path}")
    layers = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for layer in ("M4", "M5", "M6", "M7"):
        if layer not in layers:
            raise BudgetError(f"{path}: no set_layer_rc for {layer}")
    return layers


def read_rules(path, layer):
    """Widths of a layer and its table between the layers below and above, from the extraction rules."""
    if not os.path.exists(path):
        raise BudgetError(f"no extraction rules {path}")
    with open(path) as handle:
        text = handle.read()
    number = int(layer[1:])
    widths = re.search(rf"^Metal {number} RESOVER\s*\nWIDTH Table (\d+) entries:\s*([0-9. ]+)$", text, re.M)
    if not widths:
        raise BudgetError(f"{path}: no width table for {layer}")
    width_list = [float(value) for value in widths.group(2).split()]
    title = f"Metal {number} OVER {number - 1} UNDER {number + 1}"
    block = re.search(rf"^{title}\s*\nDIST count (\d+) width ([0-9.]+)\s*\n(.*?)^END DIST", text, re.M | re.S)
    if not block:
        raise BudgetError(f"{path}: no table '{title}'")
    rows = []
    for line in block.group(3).strip().splitlines():
        fields = line.split()
        if len(fields) != 4:
            raise BudgetError(f"{path}: cannot parse '{line}' in '{title}'")
        rows.append([float(field) for field in fields])
    if len(rows) != int(block.group(1)):
        raise BudgetError(f"{path}: '{title}' has {len(rows)} rows, not {block.group(1)}")
    return width_list, float(block.group(2)), rows


def interpolate(rows, column, distance):
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            return low[column] + (high[column] - low[column]) * (distance - low[0]) / (high[0] - low[0])
    raise BudgetError(f"spacing {distance} is outside the extraction rules")


class Net:
    """A wire of uniform pieces with pin loads tapped along it."""

    def __init__(self, pieces, taps, target):
        self.pieces = pieces
        self.taps = sorted(taps)
        self.target = target

    def total(self):
        return sum(length * rc[1] for length, rc in self.pieces) + sum(cap for _, cap in self.taps)

    def elmore(self):
        segments = []
        start = 0.0
        for length, rc in self.pieces:
            inside = {position for position, _ in self.taps if start < position < start + length}
            cuts = sorted({start, start + length} | inside)
            segments += [(low, high, rc) for low, high in zip(cuts, cuts[1:])]
            start += length
        delay = 0.0
        for low, high, (resistance, capacitance) in segments:
            if high > self.target + 1e-9:
                break
            downstream = sum((h - l) * rc[1] for l, h, rc in segments if l >= high - 1e-9)
            downstream += sum(cap for position, cap in self.taps if position >= high - 1e-9)
            delay += (high - low) * resistance * ((high - low) * capacitance / 2 + downstream)
        return delay


def spread(loads, length, rc):
    """Loads spaced evenly along a wire, the path pin last at the far end."""
    step = length / len(loads)
    return Net([(length, rc)], [((k + 1) * step, cap) for k, cap in enumerate(loads)], length)


def build_paths(kit, cells, wires):
    cap = {
        "port": kit.capacitance(cells["port"], "A"),
        "root": kit.capacitance(cells["root"], "A"),
        "spine": kit.capacitance(cells["spine"], "A"),
        "branch": kit.capacitance(cells["branch"], "A"),
        "fanout": kit.capacitance(cells["fanout"], "A"),
        "tree": kit.capacitance(cells["tree"], "A"),
        "leaf": kit.capacitance(cells["leaf"], "A"),
        "gate": kit.capacitance(cells["gate"], "CLK"),
        "register": kit.capacitance(cells["register"], "CLK"),
        "macro": kit.capacitance(cells["macro"], "clk"),
        "mux": sum(kit.capacitance(cells["mux"], pin) for pin in MUX_PINS),
    }

    # Pin, port buffer and mux
    pin_net = Net([], [(0.0, cap["port"])], 0.0)
    port_net = Net([(PORT_WIRE, wires["M4"])], [(PORT_WIRE, cap["mux"])], PORT_WIRE)
    mux_net = Net([(MUX_WIRE, wires["M4"])], [(MUX_WIRE, cap["root"])], MUX_WIRE)

    # Root net down to the spine and east to the spine buffer
    drop = SPINE_START[1] - SPINE_Y
    run = SPINE_BUFFER_X - SPINE_START[0]
    root_net = Net([(drop, wires["M7 trunk"]), (run, wires["M6 trunk"])], [(drop + run, cap["spine"])], drop + run)

    # Spine from its buffer out to the branch pairs on either side, taken as
    # one line with each pair at its distance from the buffer
    spine_taps = sorted((abs(x - SPINE_BUFFER_X), BRANCHES_PER_CHANNEL * cap["branch"]) for x in CHANNELS_X)
    spine = Net([(spine_taps[-1][0], wires["M6 trunk"])], spine_taps, abs(PATH_CHANNEL_X - SPINE_BUFFER_X))

    # Branches
    north = Net([(NORTH_END_Y - SPINE_Y, wires["M7 trunk"])],
                [(y - SPINE_Y, cap["fanout"]) for y in NORTH_TAPS_Y], NORTH_TAPS_Y[-1] - SPINE_Y)
    channel = Net([(SPINE_Y - CHANNEL_END_Y, wires["M7 trunk"])],
                  [(SPINE_Y - y, cap["fanout"]) for y in CHANNEL_TAPS_Y], SPINE_Y - CHANNEL_TAPS_Y[-1])

    # Tree builder levels
    first = spread([cap["tree"]] * FIRST_LOADS, FIRST_WIRE, wires["tree"])
    second_gated = spread([cap["leaf"]] * (SECOND_LOADS - 1) + [cap["gate"]], SECOND_WIRE, wires["tree"])
    second = spread([cap["leaf"]] * SECOND_LOADS, SECOND_WIRE, wires["tree"])
    far_loads = [cap["macro"]] * FAR_LEAF_MACROS + [cap["register"]] * LEAF_REGISTERS
    far_leaf = spread(far_loads, LEAF_WIRE, wires["tree"])
    leaf = spread([cap["register"]] * LEAF_REGISTERS, LEAF_WIRE, wires["tree"])
    gate_net = spread([cap["register"]] * GATE_REGISTERS, GATE_WIRE, wires["tree"])

    head = [
        ("core_clk pin", "drive", ("A",), "Y", pin_net),
        ("port buffer", "port", ("A",), "Y", port_net),
        ("clock mux", "mux", MUX_PINS, "Y", mux_net),
        ("root buffer", "root", ("A",), "Y", root_net),
        ("spine buffer", "spine", ("A",), "Y", spine),
    ]
    far = head + [
        ("channel branch", "branch", ("A",), "Y", channel),
        ("fan-out buffer", "fanout", ("A",), "Y", first),
        ("tree buffer", "tree", ("A",), "Y", second),
        ("leaf buffer", "leaf", ("A",), "Y", far_leaf),
    ]
    band = head + [
        ("north branch", "branch", ("A",), "Y", north),
        ("fan-out buffer", "fanout", ("A",), "Y", first),
        ("tree buffer", "tree", ("A",), "Y", second_gated),
        ("clock gate", "gate", ("CLK",), "GCLK", gate_net),
    ]
    return {"far-corner": far, "north-band": band}


def time_path(kit, cells, stages, slew_factor):
    rows = []
    slew = 0.0
    arrival = 0.0
    for name, role, inputs, output, net in stages:
        cell = cells[role]
        load = net.total()
        arcs = kit.arc(cell, inputs, output)
        delay = max(delay_table.lookup(slew, load) for delay_table, _ in arcs)
        out_slew = max(slew_table.lookup(slew, load) for _, slew_table in arcs)
        wire = net.elmore()
        far_slew = math.sqrt(out_slew ** 2 + (slew_factor * wire) ** 2)

        # The pin's drive cell sets the slew at the pin and adds no delay, as arrival starts there.
        if role == "drive":
            rows.append({"stage": name, "cell": cell + " (drive)", "load": load, "slew": None,
                         "delay": None, "wire": 0.0, "arrival": 0.0})
        else:
            arrival += delay + wire
            rows.append({"stage": name, "cell": cell, "load": load, "slew": slew,
                         "delay": delay, "wire": wire, "arrival": arrival})
        slew = far_slew
    rows.append({"stage": "register clock pin", "cell": cells["register"], "load": None, "slew": slew,
                 "delay": None, "wire": None, "arrival": arrival})
    return rows


def largest(rows):
    stages = [row for row in rows if row["delay"] is not None]
    return max(stages, key=lambda row: row["delay"] + row["wire"])


def git_version(repo):
    try:
        result = subprocess.run(["git", "-C", repo, "describe", "--always", "--dirty"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise BudgetError(f"cannot read the commit of {repo}: {error}")
    return result.stdout.strip()


def number(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, text in enumerate(row):
            lead = "   * -" if column == 0 else "     -"
            lines.append(f"{lead} {text}" if text else lead)
    return lines + [""]


def words(count):
    names = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine")
    return names[count] if count < len(names) else str(count)


def paragraph(text):
    return textwrap.fill(text, 78).splitlines() + [""]


def path_table(title, rows, lvt_rows):
    header = ["Stage", "Cell", "Load (fF)", "Input slew (ps)", "Cell delay (ps)", "Wire delay (ps)",
              "Arrival (ps)", "Arrival with LVT (ps)"]
    body = []
    for row, lvt in zip(rows, lvt_rows):
        cell = f"``{row['cell'].split()[0]}``" + (" (drive cell)" if row["cell"].endswith("(drive)") else "")
        body.append([row["stage"], cell, number(row["load"]), number(row["slew"]), number(row["delay"]),
                     number(row["wire"]), number(row["arrival"]), number(lvt["arrival"])])
    return list_table(title, header, body)


def write_fragment(output, results, light_totals, trunk_notes, wires, slew_factor, version, read):
    m6, m7 = trunk_notes["M6"], trunk_notes["M7"]
    channels = ", ".join(f"{x:g}" for x in CHANNELS_X[:-1]) + f" and {CHANNELS_X[-1]:g}"
    lines = [".. This file is generated by scripts/clock_budget.py. Do not edit it by hand.", "",
             "Clock tree budget", "~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"The core clock enters at ``core_clk`` on the west edge (x 0, y {PIN_Y:g} um) and passes the "
        f"port buffer, the clock mux and the root buffer, all placed beside the pin. The root buffer "
        f"drives a {TRUNK_WIDTH} um wire down M7 to y {SPINE_Y:g} um and east along M6 to the spine "
        f"buffer at x {SPINE_BUFFER_X:g} um, which drives the spine to "
        f"{words(BRANCHES_PER_CHANNEL)} branch buffers at each bank channel (x {channels} um). At each "
        f"channel a north branch climbs to y {NORTH_END_Y:g} um past {words(len(NORTH_TAPS_Y))} fan-out "
        f"buffers, and a channel branch runs down to y {CHANNEL_END_Y:g} um past "
        f"{words(len(CHANNEL_TAPS_Y))}. Below every "
        f"fan-out buffer the tree builder's tree takes the clock to the registers.")
    lines += paragraph(
        f"The budget times two paths at the slow corner (SS, 0.63 V, 100 C) against the "
        f"{BUDGET:.0f} ps insertion-delay budget. The far-corner path takes the channel branch at "
        f"x {PATH_CHANNEL_X:g} um to the fan-out buffer at y {CHANNEL_TAPS_Y[-1]:g} um and ends at an "
        f"ungated register in bank channel 3. The north-band path takes the north branch at the same x "
        f"to the fan-out buffer at y {NORTH_TAPS_Y[-1]:g} um and ends at a register behind a clock gate.")
    lines += paragraph(
        "Each row is one driver and its output net. The load is the pins and wire of that net, the slew "
        "is at the driver's input, and the wire delay runs to the next pin on the path, where the "
        "arrival is given. Arrival is counted from the ``core_clk`` pin, and the drive cell of the "
        "functional constraints only sets the slew there. The last column gives the arrival with LVT "
        "cells in place of the SLVT port, root, spine, branch and fan-out buffers.")
    lines += path_table("Far-corner path", results[("far-corner", "slvt")], results[("far-corner", "lvt")])
    lines += path_table("North-band path", results[("north-band", "slvt")], results[("north-band", "lvt")])

    totals = []
    for path in ("far-corner", "north-band"):
        slvt = results[(path, "slvt")][-1]["arrival"]
        lvt = results[(path, "lvt")][-1]["arrival"]
        top = largest(results[(path, "slvt")])
        totals.append([path, f"{slvt:.1f}", f"{BUDGET - slvt:.1f}", f"{lvt:.1f}", f"{BUDGET - lvt:.1f}",
                       f"{top['stage']} ({top['delay'] + top['wire']:.1f})"])
    lines += list_table("Insertion delay against the budget",
                        ["Path", "SLVT trunk cells (ps)", "Margin (ps)", "LVT trunk cells (ps)", "Margin (ps)",
                         "Largest stage (ps)"],
                        totals)

    lines += paragraph(
        f"Cell delays and slews are interpolated bilinearly in the kit's NLDM tables for rising edges. "
        f"Where a cell has several arcs for one edge (the mux's conditional arcs from "
        f"{' and '.join(MUX_PINS)}, which both carry the core clock), the worst is taken. Every wire is a "
        f"distributed RC line with its pins tapped along it, and its delay is the Elmore delay to the "
        f"path's pin. The slew at the far end is sqrt(s^2 + ({slew_factor:.2f} x Elmore)^2), where s is "
        f"the driver's output slew and {slew_factor:.2f} = ln 9 follows from the tables' 10 to 90% slew "
        f"thresholds. The per-um values of default-width wires are the platform's layer RC settings, "
        f"which carry no units of their own and are read as OpenROAD reads them, in the units of the "
        f"Liberty library (kOhm and fF per um). Tree nets are taken as half on M4 and half on M5.")
    lines += list_table("Wire model", ["Wire", "Width (um)", "Resistance (Ohm/um)", "Capacitance (fF/um)"], [
        ["mux to root buffer, M4", "default", f"{wires['M4'][0] * 1000:.2f}", f"{wires['M4'][1]:.3f}"],
        ["tree nets, M4 and M5", "default", f"{wires['tree'][0] * 1000:.2f}", f"{wires['tree'][1]:.3f}"],
        ["trunk, M6", f"{TRUNK_WIDTH}", f"{m6['wide'][0] * 1000:.2f}", f"{m6['wide'][1]:.3f}"],
        ["trunk, M7", f"{TRUNK_WIDTH}", f"{m7['wide'][0] * 1000:.2f}", f"{m7['wide'][1]:.3f}"],
    ])
    lines += paragraph(
        f"The trunk has {TRUNK_SPACING} um spacing beside it. Its resistance is the default width's "
        f"scaled by {m6['width']} / {TRUNK_WIDTH}. The platform's extraction rules give capacitance at "
        f"one width only ({m6['width']} um), so the trunk capacitance is an estimate built from them. "
        f"Their coupling and ground terms are read at the trunk's spacing, and the extra width adds an "
        f"area term equal to the ground capacitance of an isolated default-width wire divided by its "
        f"width ({m6['area']:.2f} fF/um2 on M6 and {m7['area']:.2f} fF/um2 on M7). That term counts the "
        f"fringe of the narrow wire as area, so the result is an upper estimate. The sum is scaled by the "
        f"ratio of the platform's layer value to the rules' value at default width and "
        f"{DEFAULT_SPACING} um spacing ({m6['scale']:.2f} on M6 and {m7['scale']:.2f} on M7). The rules "
        f"are read in pF/um, and these ratios, within a factor of two of 1, confirm that unit. Without the area term the trunk "
        f"would carry {m6['lower']:.3f} fF/um on M6 and {m7['lower']:.3f} fF/um on M7, and the totals "
        f"would be {light_totals['far-corner']:.1f} ps (far-corner) and "
        f"{light_totals['north-band']:.1f} ps (north-band). The trunk capacitance must therefore be "
        f"checked by extraction once the trunk is routed.")
    lines += paragraph(
        f"The tree below each fan-out buffer is a model, not a layout. The fan-out buffer drives "
        f"{FIRST_LOADS} tree buffers over {FIRST_WIRE:g} um, each tree buffer drives {SECOND_LOADS} leaf "
        f"buffers over {SECOND_WIRE:g} um, and each leaf buffer drives {LEAF_REGISTERS} register clock "
        f"pins over {LEAF_WIRE:g} um. The far-corner leaf also clocks {words(FAR_LEAF_MACROS)} memory macro, whose "
        f"clock pin capacitance comes from its typical view. On the north-band path the clock gate takes "
        f"the place of one leaf buffer on a tree buffer's net and drives {GATE_REGISTERS} register clock "
        f"pins over {GATE_WIRE:g} um. Pins are spaced evenly along each net with the path's pin at the "
        f"far end.")
    lines += paragraph(
        f"The figures were computed by ``scripts/clock_budget.py`` at commit {version} from "
        + ", ".join(f"``{name}``" for name in read)
        + ", the platform's layer RC settings and its extraction rules. No layout, extraction or "
        "timing run was used.")
    with open(output, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")


def main():
    repo = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Stage delay budget of the core clock tree at the slow corner")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--output", default=os.path.join(repo, "doc", "clock_budget.rst"))
    parser.add_argument("--cell", action="append", default=[], metavar="ROLE=CELL",
                        help=f"replace the cell of a role ({', '.join(CELLS)})")
    args = parser.parse_args()

    try:
        cells = dict(CELLS)
        for item in args.cell:
            role, _, cell = item.partition("=")
            if role not in cells or not cell:
                raise BudgetError(f"--cell {item} is not ROLE=CELL with a known role")
            cells[role] = cell
        lvt_cells = dict(cells)
        for role in LVT_ROLES:
            lvt_cells[role] = re.sub(r"_SL$", "_L", cells[role])

        # Print the model
        say(f"corner {CORNER}, budget {BUDGET:.0f} ps, flow home {args.flow_home}")
        for role, cell in cells.items():
            say(f"cell {role:8s} {cell}" + (f" (LVT {lvt_cells[role]})" if lvt_cells[role] != cell else ""))
        say(f"tree: first level {FIRST_LOADS} loads over {FIRST_WIRE:g} um, second level {SECOND_LOADS} loads "
            f"over {SECOND_WIRE:g} um, leaf {LEAF_REGISTERS} registers over {LEAF_WIRE:g} um, "
            f"far-corner leaf plus {FAR_LEAF_MACROS} macro clock pin")
        say(f"gate: GCLK drives {GATE_REGISTERS} register clock pins over {GATE_WIRE:g} um")

        # Read the layer RC and check its units
        kit = Kit(args.flow_home)
        buffers = kit.library_for(cells["root"])
        kohm = unit_factor(buffers.resistance_unit, {"kohm": 1.0, "ohm": 0.001}, buffers.name)
        setrc = os.path.join(kit.platform, "setRC.tcl")
        say(f"reading {setrc} per um in the library units ({buffers.resistance_unit}, "
            f"{buffers.cap_scale:g} fF)")
        layers = {name: (values[0] * kohm, values[1] * buffers.cap_scale)
                  for name, values in read_layer_rc(setrc).items()}

        # Derive the trunk wires
        rules_path = os.path.join(kit.platform, "rcx_patterns.rules")
        say(f"reading {rules_path}")
        wires = {"M4": layers["M4"],
                 "tree": ((layers["M4"][0] + layers["M5"][0]) / 2, (layers["M4"][1] + layers["M5"][1]) / 2)}
        trunk_notes = {}
        for layer in ("M6", "M7"):
            width_list, width, rows = read_rules(rules_path, layer)
            if len(width_list) != 1 or width_list[0] != width:
                raise BudgetError(f"{rules_path}: {layer} has widths {width_list}, a width model is needed")
            resistance, capacitance = layers[layer]

            # Scale the rules to the platform value
            dense = (2 * interpolate(rows, 1, DEFAULT_SPACING) + interpolate(rows, 2, DEFAULT_SPACING)) * 1000.0
            scale = capacitance / dense
            area = rows[-1][2] * 1000.0 / width
            sides = (2 * interpolate(rows, 1, TRUNK_SPACING) + interpolate(rows, 2, TRUNK_SPACING)) * 1000.0
            upper = scale * (sides + area * (TRUNK_WIDTH - width))
            lower = scale * sides
            wide = (resistance * width / TRUNK_WIDTH, upper)
            wires[f"{layer} trunk"] = wide
            trunk_notes[layer] = {"width": width, "default": (resistance, capacitance), "area": area,
                                  "dense": dense, "scale": scale, "wide": wide, "lower": lower}
            say(f"{layer}: rules give one width {width} um, {dense:.3f} fF/um at {DEFAULT_SPACING} um spacing "
                f"against {capacitance:.3f} in setRC (scale {scale:.2f})")
            say(f"{layer}: default {resistance:.5f} kOhm/um {capacitance:.4f} fF/um, at {TRUNK_WIDTH} um "
                f"{wide[0]:.5f} kOhm/um and {lower:.4f} to {upper:.4f} fF/um (area term {area:.2f} fF/um2)")
        say(f"tree wires (mean of M4 and M5): {wires['tree'][0]:.5f} kOhm/um {wires['tree'][1]:.4f} fF/um")

        # Derive the far-end slew factor from the library thresholds
        low, high = (numbers([value], buffers.name)[0] / 100 for value in buffers.thresholds)
        slew_factor = math.log((1 - low) / (1 - high))
        say(f"slew thresholds {low:.0%}-{high:.0%}, far-end slew factor ln((1-lo)/(1-hi)) = {slew_factor:.3f}")

        # Check the table units at a known point
        arcs = kit.arc(CHECK_CELL, ("A",), "Y")
        check = max(table.lookup(20.0, 40.0) for table, _ in arcs)
        say(f"check: {CHECK_CELL} at 20 ps and 40 fF gives {check:.1f} ps")
        if not 20.0 <= check <= 40.0:
            raise BudgetError(f"{CHECK_CELL} at 20 ps and 40 fF gives {check:.1f} ps, outside 20 to 40 ps")

        # Time both paths in both flavours
        results = {}
        for flavour, flavour_cells in (("slvt", cells), ("lvt", lvt_cells)):
            paths = build_paths(kit, flavour_cells, wires)
            for path, stages in paths.items():
                results[(path, flavour)] = time_path(kit, flavour_cells, stages, slew_factor)

        # Time again with the trunk at its lower capacitance
        light = dict(wires)
        for layer in ("M6", "M7"):
            light[f"{layer} trunk"] = (wires[f"{layer} trunk"][0], trunk_notes[layer]["lower"])
        light_totals = {}
        for path, stages in build_paths(kit, cells, light).items():
            light_totals[path] = time_path(kit, cells, stages, slew_factor)[-1]["arrival"]

        for (path, flavour), rows in results.items():
            say(f"{path} ({flavour}):")
            for row in rows:
                say(f"  {row['stage']:20s} {row['cell']:34s} load {number(row['load']):>6s} "
                    f"slew {number(row['slew']):>6s} cell {number(row['delay']):>6s} "
                    f"wire {number(row['wire']):>6s} arrival {number(row['arrival']):>6s}")
            top = largest(rows)
            total = rows[-1]["arrival"]
            say(f"  total {total:.1f} ps, margin {BUDGET - total:.1f} ps, largest stage {top['stage']} "
                f"({top['delay'] + top['wire']:.1f} ps)")
        for path, total in light_totals.items():
            say(f"{path} with the trunk at its lower capacitance: {total:.1f} ps")

        version = git_version(repo)
    except BudgetError as error:
        say(f"FAIL {error}")
        return 1

    # Write the fragment
    write_fragment(args.output, results, light_totals, trunk_notes, wires, slew_factor, version,
                   sorted(library.name for library in kit.libraries.values()))
    say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
