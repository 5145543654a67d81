#!/usr/bin/env python3
"""Tile Liberty against flat routed timing at each corner."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "SS", "fast": "FF"}
LIMIT_PS = 5.0
LIMIT_PCT = 5.0

# Arcs: (name, port, clock, kind), where kind is setup, hold, late or early
ARCS = [
    ("axi_rdata[0] setup", "axi_rdata[0]", "core_clk", "setup"),
    ("axi_rdata[0] hold", "axi_rdata[0]", "core_clk", "hold"),
    ("axi_arvalid clock to output, late", "axi_arvalid", "core_clk", "late"),
    ("axi_arvalid clock to output, early", "axi_arvalid", "core_clk", "early"),
    ("net_out_valid clock to output, late", "net_out_valid", "core_clk", "late"),
    ("net_out_valid clock to output, early", "net_out_valid", "core_clk", "early"),
    ("net_in_flit[0] setup", "net_in_flit[0]", "core_clk", "setup"),
    ("net_in_flit[0] hold", "net_in_flit[0]", "core_clk", "hold"),
    ("ring_in_data[0] setup", "ring_in_data[0]", "ring_clk", "setup"),
    ("ring_in_data[0] hold", "ring_in_data[0]", "ring_clk", "hold"),
]


def fail(message):
    print(f"check_views_timing: FAIL {message}")
    sys.exit(1)


def constraints(view_sdc, flat):
    """The view constraints with every port delay at 0 ps from the clock at the port,
    no uncertainty and no driving cell. The model keeps the design's derates, which
    the top level applies to the tile's delay arcs as to any cell, and drops
    those on the memory macros inside it, which its arcs already hold."""
    lines = []
    for line in view_sdc.read_text().splitlines():
        command = line.strip().split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay", "set_clock_uncertainty", "set_driving_cell"):
            continue
        if not flat and command == "set_timing_derate" and "[" in line:
            continue
        lines.append(line)
    for name, port, clock, kind in ARCS:
        command = "set_input_delay" if kind in ("setup", "hold") else "set_output_delay"
        lines.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def measure_script():
    """Tcl that prints one ARC line per arc."""
    lines = ["set_propagated_clock [all_clocks]",
             "set_operating_conditions -analysis_type on_chip_variation"]
    for name, port, clock, kind in ARCS:
        side = "max" if kind in ("setup", "late") else "min"
        direction = "-from" if kind in ("setup", "hold") else "-to"
        lines.append(f"with_output_to_variable text {{report_checks {direction} [get_ports {{{port}}}] "
                     f"-path_delay {side} -digits 4}}")
        lines.append("set slack none; set arrival none; set period [get_property [get_clocks "
                     f"{clock}] period]")
        lines.append(r"regexp {(-?[0-9.]+)\s+slack \(} $text -> slack")
        lines.append(r"regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival")
        lines.append(f'puts "ARC {kind} {port} $period $slack $arrival"')
    return "\n".join(lines) + "\n"


def arc_value(kind, period, slack, arrival):
    if "none" in (slack, arrival):
        return None
    if kind == "setup":
        return float(period) - float(slack)
    if kind == "hold":
        return -float(slack)
    return float(arrival)


def run_sta(script, log):
    with open(log, "w") as sink:
        status = subprocess.run(["sta", "-no_splash", "-exit", str(script)], stdout=sink,
                                stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    if status != 0 or re.search(r"^Error", text, re.MULTILINE):
        fail(f"sta stopped, see {log}")
    found = {}
    for line in text.splitlines():
        if line.startswith("ARC "):
            _, kind, port, period, slack, arrival = line.split()
            found[(kind, port)] = arc_value(kind, period, slack, arrival)
    if len(found) != len(ARCS):
        fail(f"only {len(found)} of {len(ARCS)} arcs in {log}")
    return found


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


def kit_libraries(corner):
    """The corner's cell and macro Liberty, as the layout settings list them."""
    query = (f"source {ROOT}/flow/settings.tcl; "
             f"puts [concat ${corner}_libs $macro_libs]")
    script = Path(f"/tmp/check_views_timing_libs_{corner}.tcl")
    script.write_text(query + "\n")
    output = subprocess.run(["tclsh", str(script)], capture_output=True, text=True)
    script.unlink()
    if output.returncode != 0:
        fail(f"cannot list the {corner} libraries: {output.stderr.strip()}")
    return output.stdout.split()


def wrapper(netlist):
    """A module that holds the tile as one cell, with the tile's own ports."""
    header = []
    with open(netlist) as source:
        for line in source:
            if line.strip().startswith("wire"):
                break
            header.append(line)
    text = "".join(header)
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", text, re.MULTILINE)
    if not declarations:
        fail(f"no ports in {netlist}")
    names = [name for _, _, name in declarations]
    body = [f"module bfs_tile_wrapper ({', '.join(names)});"]
    body += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in declarations]
    body.append("  bfs_tile u_tile (" + ", ".join(f".{name}({name})" for name in names) + ");")
    body.append("endmodule")
    return "\n".join(body) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--lib-slow", type=Path, help="Liberty to check in place of the slow view")
    parser.add_argument("--lib-fast", type=Path, help="Liberty to check in place of the fast view")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)
    overrides = {"slow": arguments.lib_slow, "fast": arguments.lib_fast}

    jobs = {}
    (arguments.work / "wrapper.v").write_text(wrapper(arguments.netlist))
    for corner, signoff_corner in CORNERS.items():
        view_sdc = arguments.views / f"bfs_tile.func.{corner}.sdc"
        view_lib = overrides[corner] or arguments.views / f"bfs_tile_{corner}.lib"
        spef = arguments.signoff / "parasitics" / f"{signoff_corner}.spef"
        for path in (view_sdc, view_lib, spef, arguments.netlist):
            if not path.is_file():
                fail(f"missing {path}")
        for flat in (True, False):
            kind = "flat" if flat else "model"
            sdc = arguments.work / f"{kind}.{corner}.sdc"
            sdc.write_text(constraints(view_sdc, flat))
            if flat:
                head = (f"foreach lib [list {tcl_list(kit_libraries(corner))}] {{ read_liberty $lib }}\n"
                        f"read_verilog {arguments.netlist.resolve()}\nlink_design bfs_tile\n"
                        f"read_spef {spef.resolve()}\n")
            else:
                head = (f"read_liberty {view_lib.resolve()}\n"
                        f"read_verilog {(arguments.work / 'wrapper.v').resolve()}\nlink_design bfs_tile_wrapper\n")
            script = arguments.work / f"{kind}.{corner}.tcl"
            script.write_text(head + f"read_sdc {sdc.resolve()}\n" + measure_script())
            jobs[(corner, kind)] = (script, arguments.work / f"{kind}.{corner}.log", view_lib)
            print(f"check_views_timing: {kind} timing at the {corner} corner, log in {jobs[(corner, kind)][1]}")

    with ThreadPoolExecutor(max_workers=4) as pool:
        futures = {key: pool.submit(run_sta, script, log) for key, (script, log, _) in jobs.items()}
        results = {key: future.result() for key, future in futures.items()}

    print(f"check_views_timing: {'corner':6} {'arc':40} {'flat ps':>9} {'model ps':>9} {'diff ps':>8} {'diff %':>7}")
    failures = 0
    for corner in CORNERS:
        for name, port, clock, kind in ARCS:
            flat = results[(corner, "flat")][(kind, port)]
            model = results[(corner, "model")][(kind, port)]
            if flat is None or model is None:
                print(f"check_views_timing: {corner:6} {name:40} {str(flat):>9} {str(model):>9}  FAIL no path")
                failures += 1
                continue
            difference = model - flat
            percent = 100.0 * abs(difference) / abs(flat) if flat else float("inf") if difference else 0.0
            allowed = max(LIMIT_PS, LIMIT_PCT / 100.0 * abs(flat))
            verdict = "ok" if abs(difference) <= allowed else "FAIL"
            failures += verdict == "FAIL"
            print(f"check_views_timing: {corner:6} {name:40} {flat:9.2f} {model:9.2f} {difference:8.2f} {percent:7.2f} {verdict}")
    if failures:
        fail(f"{failures} arcs differ by more than {LIMIT_PS} ps and {LIMIT_PCT}%")
    print(f"check_views_timing: PASS {len(ARCS) * len(CORNERS)} arcs within {LIMIT_PS} ps or {LIMIT_PCT}%, whichever is larger")


if __name__ == "__main__":
    main()
