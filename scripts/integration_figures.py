#!/usr/bin/env python3
# ============================================================================
# integration_figures.py
# Run-dependent tables of the integration notes
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys
from collections import OrderedDict
from pathlib import Path

BLOCK = "sumbel_kou"
MACRO_PATTERN = re.compile(r"^fake(ram|regfile)")
CORNERS = ("ss", "tt", "ff")

# Interface of each port name, in the order of the pin map
INTERFACES = (
    ("ingest", re.compile(r"^s_ingest_")),
    ("sorted output", re.compile(r"^m_sorted_")),
    ("APB", re.compile(r"^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)$")),
    ("clocks", re.compile(r"^(clk|pclk)$")),
    ("resets", re.compile(r"^(rst_n|presetn)$")),
    ("scan", re.compile(r"^scan_")),
)

missing = []


def open_figure(what, path):
    missing.append(f"{what}: {path}")
    print(f"\nopen: {what}, {path} is missing or unreadable")


def table(title, header, rows):
    print(f"\n{title}\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ============================================================================
# Abstract LEF: outline, signal pins, supply pins
# ============================================================================

def read_abstract(path):
    size = None
    pins = OrderedDict()
    name = None
    layer = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "OBS":
                break
            if fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                name = fields[1]
                pins[name] = {"use": None, "direction": None, "shapes": []}
            elif name and fields[0] == "USE":
                pins[name]["use"] = fields[1]
            elif name and fields[0] == "DIRECTION":
                pins[name]["direction"] = fields[1]
            elif name and fields[0] == "LAYER":
                layer = fields[1]
            elif name and fields[0] == "RECT":
                pins[name]["shapes"].append((layer, *map(float, fields[1:5])))
    if size is None or not pins:
        raise ValueError(f"{path}: no SIZE or no PIN read before OBS")
    return size, pins


def edge_of(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = size
    if abs(x0) < 1e-6:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return "east", (y0 + y1) / 2
    if abs(y1 - height) < 1e-6:
        return "north", (x0 + x1) / 2
    if abs(y0) < 1e-6:
        return "south", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_tables(size, pins, run):
    groups = OrderedDict()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError(f"pin {name} has {len(pin['shapes'])} shapes, one expected")
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, size)
        bus, _ = bus_of(name)
        groups.setdefault((bus, edge, shape[0]), []).append(position)

    def interface(bus):
        for label, pattern in INTERFACES:
            if pattern.search(bus):
                return label
        return "other"

    rows = []
    order = [label for label, _ in INTERFACES] + ["other"]
    for (bus, edge, layer), positions in sorted(groups.items(),
                                                key=lambda item: (order.index(interface(item[0][0])),
                                                                  item[0][1], min(item[1]))):
        positions.sort()
        steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
        pitch = number(statistics.median(steps)) if steps else "-"
        spread = f"{number(positions[0])} to {number(positions[-1])}" if len(positions) > 1 else number(positions[0])
        rows.append((interface(bus), f"``{bus}``", edge, layer, len(positions), spread, pitch))
    table(f"Signal pins by edge (run {run}, {BLOCK}.lef; position along the edge in um, "
          "y on west and east, x on north)",
          ("Interface", "Port", "Edge", "Layer", "Pins", "Position (um)", "Pitch (um)"), rows)

    totals = OrderedDict()
    for (bus, edge, layer), positions in groups.items():
        totals[edge] = totals.get(edge, 0) + len(positions)
    table(f"Signal pins per edge (run {run})", ("Edge", "Pins"),
          [(edge, count) for edge, count in totals.items()])


def supply_table(size, pins, run):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise ValueError(f"abstract has no supply pin {net}")
        shapes = sorted(pins[net]["shapes"], key=lambda shape: shape[1])
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in shapes})
        centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        spans = sorted({(shape[2], shape[4]) for shape in shapes})
        rows.append((net, "/".join(layers), len(shapes), "/".join(number(w) for w in widths),
                     "/".join(number(s) for s in steps) or "-",
                     f"{number(centres[0])} to {number(centres[-1])}",
                     "; ".join(f"{number(low)} to {number(high)}" for low, high in spans)))
    table(f"Supply pins (run {run}, {BLOCK}.lef; straps run in y, centres in x)",
          ("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres x (um)", "Extent y (um)"), rows)
    print(f"\nOutline {number(size[0])} x {number(size[1])} um (run {run}, SIZE of {BLOCK}.lef)")


# ============================================================================
# Macros from the DEF and the kit's macro LEF
# ============================================================================

def macro_table(def_path, lef_dir, run):
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match and MACRO_PATTERN.match(match.group(2)):
                    placed.append(match.groups())
    if units is None or not placed:
        raise ValueError(f"{def_path}: no units or no macro component read")

    sizes = {}
    rows = []
    for instance, master, status, x, y, orientation in sorted(placed):
        if master not in sizes:
            lef = Path(lef_dir) / f"{master}.lef"
            text = lef.read_text()
            found = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
            if not found:
                raise ValueError(f"{lef}: no SIZE")
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        rows.append((f"``{instance}``", master, f"{number(sizes[master][0])} x {number(sizes[master][1])}",
                     orientation, f"{x0:.3f}, {y0:.3f}", f"{x0 + width:.3f}, {y0 + height:.3f}", status))
    table(f"Macros (run {run}, 6_final.def and the kit's macro LEF; DEF orientation)",
          ("Instance", "Master", "Size (um)", "Orient", "Lower left (um)", "Upper right (um)", "Status"), rows)


# ============================================================================
# Scan chains
# ============================================================================

def scan_table(chains_path, pins, size, run):
    header = {}
    counted = {}
    chain = None
    with open(chains_path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if re.match(r"^\d+\s+(clk|pclk)\s+\d+\s+(yes|no)$", line.strip()):
                header[int(fields[0])] = (fields[1], int(fields[2]), fields[3])
            elif fields[0] == "chain" and len(fields) == 2 and fields[1].isdigit():
                chain = int(fields[1])
                counted[chain] = 0
            elif chain is not None and line.startswith(" ") and fields[0].isdigit():
                counted[chain] += 1
            elif fields[0] != "chain":
                raise ValueError(f"{chains_path}: unparsed line: {line.rstrip()}")
    if not header:
        raise ValueError(f"{chains_path}: no chain table")

    rows = []
    for index in sorted(header):
        clock, length, inverting = header[index]
        if counted.get(index) != length:
            raise ValueError(f"{chains_path}: chain {index} lists {counted.get(index)} flops, the table says {length}")
        positions = []
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in pins:
                raise ValueError(f"abstract has no pin {port}")
            shape = pins[port]["shapes"][0]
            edge, position = edge_of(shape, size)
            positions.append(f"{edge} {shape[0]} x={number(position)}")
        rows.append((index, clock, length, inverting, *positions))
    table(f"Scan chains (run {run}, scan_chains_4_cts.txt and {BLOCK}.lef)",
          ("Chain", "Clock", "Flops", "Inverting", "scan_in pin", "scan_out pin"), rows)
    total = sum(length for _, length, _ in header.values())
    print(f"\nScan flops in chains: {total} (run {run})")


# ============================================================================
# Clock insertion delay
# ============================================================================

def liberty_latency(lib_path):
    text = Path(lib_path).read_text()
    found = {}
    for clock in ("clk", "pclk"):
        match = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
        if not match:
            raise ValueError(f"{lib_path}: no pin {clock}")
        for kind in ("min", "max"):
            arc = re.search(r"timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\);"
                            r"\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-0-9.]+)\"\);" % kind, match.group(1))
            if not arc:
                raise ValueError(f"{lib_path}: pin {clock} has no {kind}_clock_tree_path")
            found[(clock, kind)] = (float(arc.group(1)), float(arc.group(2)))
    return found


def clock_report_latency(log_path):
    found = {}
    macros = {}
    for line in Path(log_path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("clk", "pclk") and fields[1].isdigit():
            found[fields[0]] = tuple(float(value) for value in fields[2:6]) + (int(fields[1]),)
        elif len(fields) == 5 and fields[0].endswith("u_macro"):
            macros[fields[0]] = float(fields[1])
    if set(found) != {"clk", "pclk"}:
        raise ValueError(f"{log_path}: no register table for clk and pclk")
    return found, macros


def latency_tables(build, views, signoff, latency_logs, run):
    rows = []
    for corner in ("ss", "ff"):
        path = views / f"{BLOCK}_{corner}.lib"
        if not path.is_file():
            open_figure(f"Liberty view {corner}", path)
            continue
        found = liberty_latency(path)
        for clock in ("clk", "pclk"):
            low = found[(clock, "min")]
            high = found[(clock, "max")]
            rows.append((corner.upper(), clock, f"{low[0]:.1f} / {low[1]:.1f}", f"{high[0]:.1f} / {high[1]:.1f}"))
    if rows:
        table(f"Clock tree paths of the Liberty views (run {run}, {BLOCK}_ss.lib and _ff.lib, ps, rise / fall)",
              ("Corner", "Clock", "min_clock_tree_path", "max_clock_tree_path"), rows)

    rows = []
    macro_rows = OrderedDict()
    report_folder = build.parent / "clock_report"
    for corner in CORNERS:
        path = report_folder / f"{corner}.log"
        if not path.is_file():
            open_figure(f"clock report {corner}", path)
            continue
        found, macros = clock_report_latency(path)
        for clock in ("clk", "pclk"):
            mean, low, high, spread, pins = found[clock]
            rows.append((corner.upper(), clock, pins, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{spread:.1f}"))
        for macro, arrival in macros.items():
            macro_rows.setdefault(macro, {})[corner] = arrival
    if rows:
        table(f"Register clock arrival (run {run}, make clock-report, late arrival with the SDC derates, ps)",
              ("Corner", "Clock", "Pins", "Min", "Mean", "Max", "Spread"), rows)
    if macro_rows:
        table(f"SRAM clock arrival (run {run}, make clock-report, ps)",
              ("Macro", *[corner.upper() for corner in CORNERS]),
              [(f"``{macro}``", *[f"{arrivals[c]:.1f}" if c in arrivals else "open" for c in CORNERS])
               for macro, arrivals in macro_rows.items()])

    if signoff is not None:
        if not signoff.is_file():
            open_figure("sign-off report", signoff)
        else:
            figures = json.loads(signoff.read_text())["figures"]
            rows = []
            for corner in ("SS", "TT", "FF"):
                values = []
                for clock in ("clk", "pclk"):
                    key = f"clock_arrival_{clock}_func_{corner}_ns"
                    values.append(f"{figures[key] * 1000:.1f}" if key in figures else "open")
                rows.append((corner, *values))
            table(f"Mean register clock arrival of the sign-off (run {run}, report.json, midway between early "
                  "and late, ps)", ("Corner", "clk", "pclk"), rows)

    for path in latency_logs:
        if not Path(path).is_file():
            open_figure("latency session", path)
            continue
        lines = Path(path).read_text().splitlines()
        corner = next((line.split()[-1] for line in lines if line.startswith("integration_latency: corner")), None)
        rows = [line.split() for line in lines
                if re.match(r"^(sdc|none)\s+(clk|pclk)\s+(register|macro)\s", line)]
        if corner is None or not rows:
            raise ValueError(f"{path}: no latency table")
        table(f"Clock insertion delay, corner {corner.upper()} (run {run}, integration_latency.tcl, ps)",
              ("Derate", "Clock", "Sinks", "Pins", "Early min", "Late mean", "Late max"), rows)


# ============================================================================
# Rule check and static drop
# ============================================================================

def rule_lines(logs, run):
    for name in ("rules_6_final.log", "rules_abstract.log"):
        path = logs / name
        if not path.is_file():
            open_figure(f"rule check log {name}", path)
            continue
        lines = [line for line in path.read_text().splitlines() if line.startswith("check_rules:")]
        if not lines:
            raise ValueError(f"{path}: no check_rules line")
        print(f"\nRule check, {name} (run {run}):\n")
        for line in lines:
            print(f"   {line}")


def drop_table(signoff, run):
    if signoff is None:
        return
    if not signoff.is_file():
        open_figure("sign-off report", signoff)
        return
    checks = json.loads(signoff.read_text())["checks"]
    if "ir" not in checks:
        raise ValueError(f"{signoff}: no ir check")
    rows = [(item["name"], item["status"], item["text"]) for item in checks["ir"]["items"]]
    table(f"Static drop of the sign-off (run {run}, report.json)", ("Item", "Status", "Result"), rows)
    for note in checks["ir"]["notes"]:
        print(f"   note: {note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path, help="block build folder, e.g. build/sumbel_kou")
    parser.add_argument("--run", required=True, help="run name printed with every table, e.g. r12")
    parser.add_argument("--signoff", type=Path, help="report.json of the sign-off run")
    parser.add_argument("--latency", action="append", default=[], help="log of integration_latency.tcl")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    arguments = parser.parse_args()

    build = arguments.build
    views = build / "views"
    required = [views / f"{BLOCK}.lef", build / "6_final.def", build / "scan_chains_4_cts.txt"]
    for path in required:
        if not path.is_file():
            sys.exit(f"integration_figures: FAIL {path} is missing")

    try:
        size, pins = read_abstract(views / f"{BLOCK}.lef")
        supply_table(size, pins, arguments.run)
        pin_tables(size, pins, arguments.run)
        macro_table(build / "6_final.def", arguments.platform / "lef", arguments.run)
        scan_table(build / "scan_chains_4_cts.txt", pins, size, arguments.run)
        latency_tables(build, views, arguments.signoff, arguments.latency, arguments.run)
        rule_lines(build / "logs", arguments.run)
        drop_table(arguments.signoff, arguments.run)
    except (ValueError, OSError, KeyError) as error:
        sys.exit(f"integration_figures: FAIL {error}")

    if missing:
        print("\nintegration_figures: FAIL open figures, inputs missing:")
        for item in missing:
            print(f"   {item}")
        sys.exit(1)


if __name__ == "__main__":
    main()
