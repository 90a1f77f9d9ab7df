#!/usr/bin/env python3
# ============================================================================
# integration_check.py
# Chip-side check of the block's hand-off views
# ============================================================================

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
from collections import OrderedDict, defaultdict

import abstract_compact

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CARD_INSTANCES = 4
MODES = ("func", "shift")
EDGE_TOLERANCE = 0.0005


class CheckError(Exception):
    pass


def env_or(name, default=None):
    value = os.environ.get(name, "")
    return value if value else default


def micron(value):
    return int(round(float(value) * 1000))


# ============================================================================
# Gate netlist
# ============================================================================

def read_netlist(path, block):
    text = open(path).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(block), text)
    if not start:
        raise CheckError("module %s not found in %s" % (block, path))
    body = text[start.end():text.index("endmodule", start.end())]

    ports = OrderedDict()
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", re.M)
    for match in declaration.finditer(body):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = (direction, None, None)
        else:
            ports[name] = (direction, int(msb), int(lsb))
    if not ports:
        raise CheckError("no port declarations in %s" % path)

    # Drivers of buffer-like and tie cells, and every net an instance uses
    drivers = {}
    used = set()
    instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise CheckError("unread assign statement: %s" % statement[:80])
            target, source = (net_name(item) for item in match.groups())
            if re.match(r"\d+'b[01]$", source):
                drivers[target] = ("tie", source[-1])
            else:
                drivers[target] = ("buffer", source)
                used.add(source)
            continue
        match = instance.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "module"):
            continue
        cell = match.group(1)
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net:
                pins[pin] = net_name(net)
                used.add(pins[pin])
        if cell.startswith("TIEHI") and "H" in pins:
            drivers[pins["H"]] = ("tie", "1")
        elif cell.startswith("TIELO") and "L" in pins:
            drivers[pins["L"]] = ("tie", "0")
        elif re.match(r"(BUF|HB\d|INV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", pins["A"])
    return ports, drivers, used


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def port_bits(ports):
    bits = OrderedDict()
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                bits["%s[%d]" % (name, index)] = direction
    return bits


def tied_value(net, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        kind, value = drivers[net]
        if kind == "tie":
            return value
        net = value
    return None


# ============================================================================
# LEF
# ============================================================================

def read_lef(path, block):
    macro = None
    size = None
    pins = OrderedDict()
    obstructions = defaultdict(list)
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if section == "obs":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [float(value) for value in words[1:5]] if words[1] != "MASK" else [float(value) for value in words[3:7]]
                    obstructions[layer].append(tuple(values))
                elif keyword in ("POLYGON", "PATH", "VIA"):
                    raise CheckError("LEF obstruction %s statements are not read by this check" % keyword)
                elif keyword == "END":
                    section = "macro"
                continue
            if keyword == "MACRO":
                macro = words[1]
                section = "macro"
            elif macro != block:
                continue
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER" and section == "pin":
                layer = words[1]
            elif keyword == "RECT" and section == "pin":
                values = [float(value) for value in words[1:5]] if words[1] != "MASK" else [float(value) for value in words[3:7]]
                pins[pin]["shapes"].append((layer,) + tuple(values))
            elif keyword in ("POLYGON", "PATH") and section == "pin":
                raise CheckError("LEF pin %s has %s shapes, which this check does not read" % (pin, keyword))
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = "macro"
                pin = None
            elif keyword == "OBS":
                section = "obs"
    if size is None:
        raise CheckError("macro %s with a SIZE not found in %s" % (block, path))
    return size, pins, obstructions


def read_tech(platform):
    directions = {}
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
            directions[layer] = words[1]
    grids = {}
    tracks = os.path.join(platform, "openRoad", "make_tracks.tcl")
    pattern = re.compile(r"make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)")
    for line in open(tracks):
        match = pattern.search(line)
        if match:
            name = match.group(1)
            if name in grids:
                grids[name] = None
            else:
                grids[name] = tuple(micron(value) for value in match.groups()[1:])
    return directions, grids


def read_reserved(rules):
    # The table as the abstract compaction reads it, in nm
    try:
        table = abstract_compact.read_reserved(rules)
    except (abstract_compact.AbstractError, OSError) as error:
        raise CheckError(str(error))
    reserved = {}
    for name, rule in table.items():
        reserved[name] = {
            "direction": rule["direction"],
            "offset": micron(rule["offset"]),
            "step": micron(rule["step"]),
            "half_band": micron(rule["half_band"]),
        }
    return reserved


def on_reserved(reserved, layer, low, high):
    # Reserved track centres within the keep-out band of [low, high], in nm
    rule = reserved.get(layer)
    if not rule:
        return False
    first = math.ceil((low - rule["half_band"] - rule["offset"]) / rule["step"])
    return rule["offset"] + first * rule["step"] < high + rule["half_band"]


# ============================================================================
# Liberty
# ============================================================================

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty_groups(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                # Single-token values; a missing semicolon is tolerated
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value.strip('"')
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 1:close] if item != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attributes"].setdefault(name, arguments)
            else:
                raise CheckError("unread Liberty text near '%s' in %s" % (" ".join(tokens[position - 1:position + 4]), path))
        return node

    root = group()
    if len(root["groups"]) != 1 or root["groups"][0]["type"] != "library":
        raise CheckError("no library group in %s" % path)
    return root["groups"][0]


def read_liberty(path, block):
    library = read_liberty_groups(path)
    types = {}
    for item in library["groups"]:
        if item["type"] == "type":
            attributes = item["attributes"]
            types[item["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [item for item in library["groups"] if item["type"] == "cell" and item["arguments"][0] == block]
    if len(cells) != 1:
        raise CheckError("cell %s not found once in %s" % (block, path))
    cell = cells[0]

    pins = OrderedDict()
    buses = OrderedDict()
    power = []

    def add_pin(item, bus_direction=None):
        attributes = item["attributes"]
        name = item["arguments"][0]
        timing = []
        for child in item["groups"]:
            if child["type"] == "timing":
                related = child["attributes"].get("related_pin", "")
                timing.append((related, child["attributes"].get("timing_type", "combinational")))
        pins[name] = {
            "direction": attributes.get("direction", bus_direction),
            "clock": attributes.get("clock", "false") == "true",
            "timing": timing,
        }

    for item in cell["groups"]:
        if item["type"] == "pin":
            add_pin(item)
        elif item["type"] == "bus":
            name = item["arguments"][0]
            bus_type = item["attributes"].get("bus_type")
            if bus_type not in types:
                raise CheckError("bus %s of %s has no type" % (name, path))
            buses[name] = {"range": types[bus_type], "direction": item["attributes"].get("direction")}
            for child in item["groups"]:
                if child["type"] == "pin":
                    add_pin(child, item["attributes"].get("direction"))
        elif item["type"] == "pg_pin":
            power.append(item["arguments"][0])
    return pins, buses, power


# ============================================================================
# Constraints
# ============================================================================

def read_constraints(path):
    text = open(path).read()
    clocks = re.findall(r"create_clock\s.*?\[get_ports\s+\{?([\w\[\]]+)\}?\]", text)
    held = set()
    # Case analysis of the functional mode only
    for block_text in re.findall(r'if\s*\{\$sdc_mode eq "func"[^}]*\}\s*\{(.*?)\n\}', text, re.S):
        held.update(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", block_text))
    no_hold = set()
    for names in re.findall(r"set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text):
        no_hold.update(names.split())
    if not clocks:
        raise CheckError("no create_clock on a port in %s" % path)
    return clocks, held, no_hold


# ============================================================================
# Sessions
# ============================================================================

class Session:
    def __init__(self, options):
        self.options = options
        self.logs = os.path.join(options.out, "logs")
        os.makedirs(self.logs, exist_ok=True)
        self.times = OrderedDict()

    def openroad(self, name, script, variables):
        environment = dict(os.environ)
        environment.update(variables)
        environment["FLOW_HOME"] = self.options.flow_home
        log = os.path.join(self.logs, name + ".log")
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(self.options.threads), "-exit",
                   os.path.join(SCRIPTS, script)]
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(command, cwd=self.options.repo, env=environment,
                                     stdout=handle, stderr=subprocess.STDOUT)
        self.times[name] = time.time() - start
        return status, log


def log_messages(log, levels=("WARNING", "ERROR")):
    found = []
    for line in open(log):
        match = re.match(r"\[(WARNING|ERROR) (\S+)\]\s*(.*)", line)
        if match and match.group(1) in levels:
            found.append(line.rstrip())
        elif line.startswith("Error:"):
            found.append(line.rstrip())
    return found


# ============================================================================
# Generated netlists
# ============================================================================

def declare(direction, name, msb, lsb):
    if msb is None:
        return "  %s %s;" % (direction, name)
    return "  %s [%d:%d] %s;" % (direction, msb, lsb, name)


def write_wrapper(path, block, ports):
    lines = ["module %s_wrapper (%s);" % (block, ", ".join(ports))]
    for name, (direction, msb, lsb) in ports.items():
        lines.append(declare(direction, name, msb, lsb))
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in ports)
    lines.append("  %s u_block (\n%s);" % (block, connections))
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def write_card(path, block, ports, shared):
    # Every pin of every instance is connected: shared clocks, resets and
    # scan controls, and a card port of its own for each other pin
    names = []
    lines = []
    for name in shared:
        direction, msb, lsb = ports[name]
        names.append(name)
        lines.append(declare(direction, name, msb, lsb))
    instances = []
    for index in range(CARD_INSTANCES):
        connections = []
        for name, (direction, msb, lsb) in ports.items():
            if name in shared:
                connections.append("    .%s(%s)" % (name, name))
            else:
                card_name = "b%d_%s" % (index, name)
                names.append(card_name)
                lines.append(declare(direction, card_name, msb, lsb))
                connections.append("    .%s(%s)" % (name, card_name))
        instances.append("  %s u_block%d (\n%s);" % (block, index, ",\n".join(connections)))
    text = "module %s_card (%s);\n%s\n%s\nendmodule\n" % (block, ", ".join(names), "\n".join(lines), "\n".join(instances))
    open(path, "w").write(text)


def write_card_route(path, block, ports, shared, data_pins, skipped):
    # Shared pins reach all four blocks from one card port; each data pin has
    # a card port per block
    names = []
    lines = []
    for name in shared:
        names.append(name)
        lines.append(declare(ports[name][0], name, None, None))
    instances = []
    for index in range(CARD_INSTANCES):
        connections = []
        for name in shared:
            if "u_block%d/%s" % (index, name) not in skipped:
                connections.append("    .%s(%s)" % (name, name))
        for bit, direction in data_pins:
            if "u_block%d/%s" % (index, bit) in skipped:
                continue
            card_name = "b%d_%s" % (index, re.sub(r"\W", "_", bit).strip("_"))
            names.append(card_name)
            lines.append(declare(direction, card_name, None, None))
            connections.append("    .%s(%s)" % (escape_pin(bit), card_name))
        instances.append("  %s u_block%d (\n%s);" % (block, index, ",\n".join(connections)))
    text = "module %s_card_route (%s);\n%s\n%s\nendmodule\n" % (block, ", ".join(names), "\n".join(lines), "\n".join(instances))
    open(path, "w").write(text)


def escape_pin(bit):
    return bit if re.match(r"^\w+$", bit) else "\\%s " % bit


# ============================================================================
# Part 1: card link
# ============================================================================

def part_link(context):
    options = context["options"]
    card = os.path.join(options.out, "card.v")
    write_card(card, options.block, context["ports"], context["shared"])
    result = os.path.join(options.out, "link.txt")
    if os.path.exists(result):
        os.remove(result)
    status, log = context["session"].openroad("link", "integration_link.tcl", {
        "INTEGRATION_PACKAGE": options.package,
        "INTEGRATION_BLOCK": options.block,
        "INTEGRATION_CARD": card,
        "INTEGRATION_RESULT": result,
    })
    lines = []
    failures = []
    messages = log_messages(log)
    if status != 0 or not os.path.exists(result):
        failures.append("link session failed (exit %d), see %s" % (status, log))
        lines.extend("  " + message for message in messages[-5:])
        return failures, lines

    figures = {}
    for line in open(result):
        words = line.split()
        if words:
            figures.setdefault(words[0], []).append(words[1:])
    expected_pins = len(context["bits"])
    if "done" not in figures:
        failures.append("link session ended early, see %s" % log)
    for corner_line in figures.get("corner", []):
        corner, lib_cell = corner_line[0], corner_line[1]
        lines.append("  Liberty %-3s cell %s" % (corner, lib_cell))
    instances = figures.get("instance", [])
    lines.append("  %d instances linked of %d" % (len(instances), CARD_INSTANCES))
    if len(instances) != CARD_INSTANCES:
        failures.append("%d instances linked, %d expected" % (len(instances), CARD_INSTANCES))
    for name, master, kind, connected, liberty_ss, liberty_ff, unmatched in instances:
        lines.append("  %-9s master %s (%s), %s pins connected, Liberty ports %s ss %s ff, %s pins without a Liberty port"
                     % (name, master, kind, connected, liberty_ss, liberty_ff, unmatched))
        if master != options.block or kind != "BLOCK":
            failures.append("%s links to %s (%s)" % (name, master, kind))
        if int(connected) != expected_pins:
            failures.append("%s has %s of %d pins connected" % (name, connected, expected_pins))
        if int(unmatched) != 0:
            failures.append("%s has %s pins without a Liberty port" % (name, unmatched))
    for item in figures.get("missing", []):
        failures.append("missing: %s" % " ".join(item))
    for item in figures.get("mismatch", []):
        failures.append("direction: %s" % " ".join(item))
    for item in figures.get("connected", []):
        absent = [bit for bit in context["bits"] if bit not in set(item[1:])]
        if absent:
            failures.append("%s: netlist ports without a LEF pin to connect to: %s" % (item[0], compress(absent)))
    for message in messages:
        if "ODB-0394" in message:
            continue
        lines.append("  log: " + message)
        if "ERROR" in message or re.search(r"not found|missing|unresolved|black box|no liberty", message, re.I):
            failures.append("link message: " + message)
    return failures, lines


# ============================================================================
# Part 2: pins and directions
# ============================================================================

def part_pins(context):
    options = context["options"]
    ports = context["ports"]
    bits = context["bits"]
    width, height = context["lef_size"]
    lef_pins = context["lef_pins"]
    failures = []
    lines = []
    lines.append("  netlist %d ports (%d bits), LEF %s x %s um with %d pins"
                 % (len(ports), len(bits), format_number(width), format_number(height), len(lef_pins)))

    # Netlist against LEF
    power_pins = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    lef_signal = OrderedDict((name, pin) for name, pin in lef_pins.items() if name not in power_pins)
    lef_direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    problems = []
    for bit, direction in bits.items():
        if bit not in lef_signal:
            problems.append("LEF: %s missing" % bit)
        elif lef_direction.get(lef_signal[bit]["direction"]) != direction:
            problems.append("LEF: %s is %s, netlist %s" % (bit, lef_signal[bit]["direction"], direction))
    for name in lef_signal:
        if name not in bits:
            problems.append("LEF: extra pin %s" % name)
    lef_widths = defaultdict(int)
    for name in lef_signal:
        lef_widths[re.sub(r"\[\d+\]$", "", name)] += 1
    for name, (direction, msb, lsb) in ports.items():
        expected = 1 if msb is None else abs(msb - lsb) + 1
        if lef_widths.get(name, 0) != expected:
            problems.append("LEF: %s has %d bits, netlist %d" % (name, lef_widths.get(name, 0), expected))
    lines.append("  LEF: %d signal pins, power pins %s" % (len(lef_signal), " ".join(power_pins) or "none"))

    # Netlist against each Liberty model
    for corner in ("ss", "ff"):
        pins, buses, power = context["liberty"][corner]
        signal = [name for name in pins if name not in power]
        for bit, direction in bits.items():
            if bit not in pins:
                problems.append("Liberty %s: %s missing" % (corner, bit))
            elif pins[bit]["direction"] != direction:
                problems.append("Liberty %s: %s is %s, netlist %s" % (corner, bit, pins[bit]["direction"], direction))
        for name in signal:
            if name not in bits:
                problems.append("Liberty %s: extra pin %s (%s, not a pg_pin)" % (corner, name, pins[name]["direction"]))
        for name, (direction, msb, lsb) in ports.items():
            if msb is None:
                if name in buses:
                    problems.append("Liberty %s: %s is a bus, netlist scalar" % (corner, name))
                continue
            if name not in buses:
                problems.append("Liberty %s: bus %s missing" % (corner, name))
                continue
            low, high = buses[name]["range"]
            if (low, high) != (msb, lsb) and abs(low - high) + 1 != abs(msb - lsb) + 1:
                problems.append("Liberty %s: bus %s is [%d:%d], netlist [%d:%d]" % (corner, name, low, high, msb, lsb))
            if buses[name]["direction"] != direction:
                problems.append("Liberty %s: bus %s is %s, netlist %s" % (corner, name, buses[name]["direction"], direction))
        lines.append("  Liberty %s: %d pins, %d buses, pg_pins %s" % (corner, len(pins), len(buses), " ".join(power) or "none"))

    # Pin shapes: on the die edge, on the kit's tracks, off the reserved
    # tracks, clear of the abstract's obstructions
    directions, grids = context["tech"]
    reserved = context["reserved"]
    width_nm, height_nm = micron(width), micron(height)
    off_edge = []
    off_grid = []
    on_reserved_track = []
    for name, pin in lef_signal.items():
        touching = False
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            box = [micron(value) for value in (x0, y0, x1, y1)]
            if box[0] < 0 or box[1] < 0 or box[2] > width_nm or box[3] > height_nm:
                continue
            if box[0] == 0 or box[1] == 0 or box[2] == width_nm or box[3] == height_nm:
                touching = True
            grid = grids.get(layer)
            if grid is None:
                off_grid.append("%s on %s (no single track grid)" % (name, layer))
            else:
                x_offset, x_pitch, y_offset, y_pitch = grid
                if directions.get(layer) == "HORIZONTAL":
                    centre = (box[1] + box[3]) // 2
                    if (centre - y_offset) % y_pitch:
                        off_grid.append("%s on %s at y %s" % (name, layer, format_number(centre / 1000)))
                else:
                    centre = (box[0] + box[2]) // 2
                    if (centre - x_offset) % x_pitch:
                        off_grid.append("%s on %s at x %s" % (name, layer, format_number(centre / 1000)))
            if layer in reserved:
                if reserved[layer]["direction"] == "horizontal":
                    hit = on_reserved(reserved, layer, box[1], box[3])
                else:
                    hit = on_reserved(reserved, layer, box[0], box[2])
                if hit:
                    on_reserved_track.append("%s on %s" % (name, layer))
        if not touching:
            off_edge.append(name)
    covered = covered_pins(lef_signal, context["obstructions"])
    context["covered"] = covered
    lines.append("  pins off the die edge %d, off the kit's track grid %d, on a reserved track %d"
                 % (len(off_edge), len(off_grid), len(on_reserved_track)))
    problems.extend("LEF: %s does not reach the die edge" % name for name in off_edge)
    problems.extend("LEF: %s is off the track grid" % item for item in off_grid)
    problems.extend("LEF: %s lies on a reserved track" % item for item in on_reserved_track)
    # An obstruction over the inner end of a pin is the pin's own routing,
    # which the abstract keeps. It is reported, and part 5 shows whether the
    # router still reaches the pin.
    if covered:
        free = min(free_length(lef_signal[name]["shapes"], box, width, height) for name, layer, box in covered)
        lines.append("  %d pins are partly overlapped by obstructions on their own layer; the shortest free length"
                     " from the die edge is %s um" % (len(set(name for name, layer, box in covered)), format_number(free)))
        for name, layer, box in covered[:4]:
            lines.append("    %s on %s, obstruction %s" % (name, layer, " ".join(format_number(value) for value in box)))
    if power_pins:
        lines.append("  Power pins %s are stripes inside the block and are not edge pins" % " ".join(power_pins))

    for problem in problems[:40]:
        lines.append("  " + problem)
    if len(problems) > 40:
        lines.append("  ... %d more" % (len(problems) - 40))
    if problems:
        failures.append("%d pin mismatches" % len(problems))
    return failures, lines


def covered_pins(pins, obstructions):
    # Obstructions on a pin's own layer that overlap the pin shape
    by_layer = defaultdict(list)
    for name, pin in pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer[layer].append((x0, y0, x1, y1, name))
    found = []
    for layer, shapes in by_layer.items():
        shapes.sort()
        for ox0, oy0, ox1, oy1 in obstructions.get(layer, []):
            for x0, y0, x1, y1, name in shapes:
                if x0 >= ox1:
                    break
                if ox0 < x1 and oy0 < y1 and y0 < oy1:
                    found.append((name, layer, (ox0, oy0, ox1, oy1)))
    return found


def free_length(shapes, box, width, height):
    layer, x0, y0, x1, y1 = shapes[0]
    ox0, oy0, ox1, oy1 = box
    if micron(x0) == 0:
        return max(0.0, ox0 - x0)
    if micron(x1) == micron(width):
        return max(0.0, x1 - ox1)
    if micron(y0) == 0:
        return max(0.0, oy0 - y0)
    return max(0.0, y1 - oy1)


def format_number(value):
    text = ("%.3f" % value).rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# ============================================================================
# Part 3: timing arcs of every port
# ============================================================================

# Ports that need no arc: held, unloaded or tied
def ports_without_arcs(context):
    clocks, held, no_hold = context["constraints"]
    drivers, used = context["drivers"], context["used"]
    expected = OrderedDict()
    for bit, direction in context["bits"].items():
        base = re.sub(r"\[\d+\]$", "", bit)
        if direction == "input" and (bit in held or base in held):
            expected[bit] = "held by case analysis in every mode the models are written in"
        elif direction == "input" and bit not in used and bit not in clocks:
            expected[bit] = "no load in the netlist"
        elif direction == "output" and tied_value(bit, drivers) is not None:
            expected[bit] = "driven by a tie cell (constant %s)" % tied_value(bit, drivers)
    return expected


def part_arcs(context):
    bits = context["bits"]
    clocks, held, no_hold = context["constraints"]
    failures = []
    lines = []
    expected = ports_without_arcs(context)

    for corner in ("ss", "ff"):
        pins, buses, power = context["liberty"][corner]
        clock_pins = [name for name, pin in pins.items() if pin["clock"]]
        combinational = defaultdict(set)
        for name, pin in pins.items():
            for related, kind in pin["timing"]:
                if kind in ("combinational", "combinational_rise", "combinational_fall"):
                    for source in related.split():
                        combinational[source].add(name)
        missing = []
        setup_only = []
        for bit, direction in bits.items():
            pin = pins.get(bit)
            if pin is None:
                missing.append("%s (no Liberty pin)" % bit)
                continue
            kinds = set(kind for related, kind in pin["timing"] if set(related.split()) & set(clock_pins))
            if bit in clocks:
                if not pin["clock"]:
                    missing.append("%s (constraint clock, not a clock pin)" % bit)
                continue
            if pin["clock"]:
                missing.append("%s (clock pin without a clock in the constraints)" % bit)
                continue
            if direction == "input":
                setup = any(kind.startswith(("setup", "recovery")) for kind in kinds)
                hold = any(kind.startswith(("hold", "removal")) for kind in kinds)
                through = bit in combinational
                if (setup and hold) or through:
                    continue
                if setup and bit in no_hold:
                    setup_only.append(bit)
                    continue
                if bit in expected:
                    continue
                missing.append("%s (input: setup %s, hold %s)" % (bit, "yes" if setup else "no", "yes" if hold else "no"))
            else:
                launched = any(kind in ("rising_edge", "falling_edge") for kind in kinds)
                driven = any(kind.startswith("combinational") for related, kind in pin["timing"])
                if launched or driven or bit in expected:
                    continue
                missing.append("%s (output without a clock-to-output arc)" % bit)
        with_arcs = len(bits) - len(missing) - sum(1 for bit in expected if not has_arc(pins.get(bit), clock_pins))
        lines.append("  Liberty %s: clock pins %s, %d ports with arcs, %d expected without, %d unexpected without"
                     % (corner, " ".join(clock_pins), with_arcs,
                        sum(1 for bit in expected if not has_arc(pins.get(bit), clock_pins)), len(missing)))
        if setup_only:
            lines.append("  Liberty %s: setup or recovery only, hold false path in the constraints: %s" % (corner, " ".join(setup_only)))
        for item in missing[:30]:
            lines.append("  Liberty %s: no arc %s" % (corner, item))
        if missing:
            failures.append("Liberty %s: %d ports without the arcs they need" % (corner, len(missing)))

    pins = context["liberty"]["ss"][0]
    clock_pins = [name for name, pin in pins.items() if pin["clock"]]
    groups = defaultdict(list)
    for bit, reason in expected.items():
        state = "has arcs" if has_arc(pins.get(bit), clock_pins) else "no arcs"
        groups[(reason, state)].append(bit)
    lines.append("  Ports expected without arcs:")
    for (reason, state), names in groups.items():
        lines.append("    %-40s %3d ports, %s: %s" % (compress(names), len(names), state, reason))
    context["expected"] = expected
    return failures, lines


def has_arc(pin, clock_pins):
    if pin is None:
        return False
    return any(related for related, kind in pin["timing"])


def compress(names):
    # m_sorted_tkeep[0] m_sorted_tkeep[1] ... as m_sorted_tkeep[0..1]
    groups = OrderedDict()
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, None)
    parts = []
    for base, indices in groups.items():
        if indices is None:
            parts.append(base)
            continue
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:]:
            if index != previous + 1:
                runs.append((start, previous))
                start = index
            previous = index
        runs.append((start, previous))
        parts.append("%s[%s]" % (base, ",".join("%d" % low if low == high else "%d..%d" % (low, high) for low, high in runs)))
    return " ".join(parts)


# ============================================================================
# Part 4: model accuracy
# ============================================================================

# Port conditions of the comparison: the constraints' own (no input driver,
# their output load), where the model's margins were measured, and three
# that no margin was measured at, off the check tables' index points
ACCURACY_CONDITIONS = (
    ("constraints", "-", "-"),
    ("fast", "12", "2"),
    ("middle", "70", "12"),
    ("slow", "250", "40"),
)


def condition_text(label, transition, load):
    if transition == "-":
        return "%s (no input driver, the constraints' load)" % label
    return "%s (input transition %s ps, output load %s fF)" % (label, transition, load)


def part_accuracy(context):
    options = context["options"]
    bits = context["bits"]
    ports_file = os.path.join(options.out, "ports.txt")
    with open(ports_file, "w") as handle:
        for bit, direction in bits.items():
            handle.write("%s %s\n" % (bit, direction))
    wrapper = os.path.join(options.out, "wrapper.v")
    write_wrapper(wrapper, options.block, context["ports"])

    failures = []
    lines = []
    rows = []
    for mode in options.modes:
        mode_failures, mode_lines, mode_rows = mode_accuracy(context, mode, ports_file, wrapper)
        failures.extend("%s mode: %s" % (mode, failure) for failure in mode_failures)
        lines.extend(mode_lines)
        rows.extend(mode_rows)

    with open(os.path.join(options.out, "accuracy.csv"), "w") as handle:
        handle.write("mode,condition,check,port,model_ps,block_ps,difference_ps\n")
        for mode, label, check, bit, model_value, block_value, difference in rows:
            handle.write("%s,%s,%s,%s,%s,%s,%s\n" % (mode, label, check, bit, format_slack(model_value),
                                                   format_slack(block_value), format_slack(difference)))
    return failures, lines


# Models of one mode against the routed block in the same mode
def mode_accuracy(context, mode, ports_file, wrapper):
    options = context["options"]
    bits = context["bits"]
    clocks, held, no_hold = context["constraints"]
    expected = context["expected"] if "expected" in context else ports_without_arcs(context)
    conditions = ";".join(" ".join(condition) for condition in ACCURACY_CONDITIONS)

    failures = []
    lines = ["  Mode %s, models %s" % (mode, " and ".join(model_file(options.block, mode, corner) for corner in ("ss", "ff")))]
    slacks = {}
    for corner in ("ss", "ff"):
        for side in ("model", "block"):
            result = os.path.join(options.out, "slack_%s_%s_%s.csv" % (side, mode, corner))
            if os.path.exists(result):
                os.remove(result)
            variables = {
                "INTEGRATION_SIDE": side,
                "INTEGRATION_CORNER": corner,
                "INTEGRATION_MODE": mode,
                "INTEGRATION_BLOCK": options.block,
                "INTEGRATION_SDC": options.sdc,
                "INTEGRATION_PORTS": ports_file,
                "INTEGRATION_RESULT": result,
                "INTEGRATION_PACKAGE": options.package,
                "INTEGRATION_WRAPPER": wrapper,
                "INTEGRATION_CONDITIONS": conditions,
            }
            if side == "block":
                if not options.db or not options.spef:
                    failures.append("block database or SPEF not given, so the %s comparison cannot run" % corner)
                    continue
                variables["INTEGRATION_DB"] = options.db
                variables["INTEGRATION_SPEF"] = options.spef
            status, log = context["session"].openroad("timing_%s_%s_%s" % (side, mode, corner), "integration_timing.tcl", variables)
            if status != 0 or not os.path.exists(result):
                failures.append("%s %s session failed (exit %d), see %s" % (side, corner, status, log))
                continue
            for line in open(log):
                if line.startswith("integration_timing:"):
                    lines.append("  " + line.split(":", 1)[1].strip())
            table = {}
            for row in csv.DictReader(open(result)):
                table[(row["condition"], row["port"])] = row
            slacks[(side, corner)] = table
    if failures:
        return failures, lines, []

    tolerance = options.tolerance
    lines.append("  Tolerance %s ps on |model - block| per port; setup slack at SS, hold slack at FF;"
                 " a positive difference means the model is optimistic" % format_number(tolerance))
    lines.append("  Port budgets count from the clock edge at the block's clock pin on both sides")
    excluded = OrderedDict()
    for bit in bits:
        if bit in clocks:
            excluded[bit] = "clock pin"
        elif bit in expected:
            excluded[bit] = expected[bit]

    outside = []
    rows = []
    lines.append("  mode  condition and check                                        ports inf  out  worst diff  port")
    for label, transition, load in ACCURACY_CONDITIONS:
        for check, corner, column in (("setup", "ss", "slack_max"), ("hold", "ff", "slack_min")):
            model = slacks[("model", corner)]
            block = slacks[("block", corner)]
            count = unconstrained = beyond = 0
            worst = None
            for bit in bits:
                if bit in excluded:
                    continue
                count += 1
                model_text = model.get((label, bit), {}).get(column)
                block_text = block.get((label, bit), {}).get(column)
                model_value = slack_value(model_text)
                block_value = slack_value(block_text)
                if model_value is None or block_value is None:
                    outside.append("%s %s %s %s: unreadable slack (model %s, block %s)" % (mode, label, check, bit, model_text, block_text))
                    beyond += 1
                    continue
                if math.isinf(model_value) and math.isinf(block_value) and model_value == block_value:
                    unconstrained += 1
                    rows.append((mode, label, check, bit, model_value, block_value, 0.0))
                    continue
                difference = model_value - block_value
                rows.append((mode, label, check, bit, model_value, block_value, difference))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, bit)
                if not abs(difference) <= tolerance:
                    beyond += 1
                    outside.append("%s %s %s %s: model %s block %s difference %s"
                                   % (mode, label, check, bit, format_slack(model_value), format_slack(block_value), format_slack(difference)))
            lines.append("  %-5s %-58s %5d %3d %4d  %10s  %s" % (
                mode, "%s, %s" % (condition_text(label, transition, load), check), count, unconstrained, beyond,
                format_slack(worst[0]) if worst else "-", worst[1] if worst else ""))

    lines.append("  Not compared: %s" % "; ".join("%s (%s)" % (compress([bit for bit in excluded if excluded[bit] == reason]), reason)
                                                   for reason in OrderedDict((value, 1) for value in excluded.values())))
    lines.append("  %s mode: %d port checks outside the tolerance" % (mode, len(outside)))
    for item in outside[:60]:
        lines.append("    " + item)
    if len(outside) > 60:
        lines.append("    ... %d more in accuracy.csv" % (len(outside) - 60))
    if outside:
        failures.append("%d port checks differ by more than %s ps" % (len(outside), format_number(tolerance)))
    return failures, lines, rows


def model_file(block, mode, corner):
    return "%s_%s.lib" % (block, corner) if mode == "func" else "%s_%s_%s.lib" % (block, mode, corner)


def slack_value(text):
    if text is None or text == "missing":
        return None
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        return None


def format_slack(value):
    if math.isinf(value):
        return "INF" if value > 0 else "-INF"
    return "%.2f" % value


# ============================================================================
# Part 5: card floorplan and route
# ============================================================================

def route_pins(context):
    # Two scalar data pins on each edge of the block besides clocks and
    # resets. A bus bit can't be named alone in a port connection.
    width, height = context["lef_size"]
    shared = context["shared_route"]
    edges = defaultdict(list)
    for name, pin in context["lef_pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name in shared or name.startswith("scan_") or "[" in name:
            continue
        if name not in context["bits"] or name not in context["used"] and context["bits"][name] == "input":
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if micron(x0) == 0:
            edge = "west"
        elif micron(x1) == micron(width):
            edge = "east"
        elif micron(y1) == micron(height):
            edge = "north"
        else:
            edge = "south"
        edges[edge].append(name)
    picked = []
    for edge in ("west", "east", "north", "south"):
        for name in sorted(edges[edge])[:2]:
            picked.append((name, context["bits"][name]))
    return picked


def part_route(context):
    options = context["options"]
    data_pins = route_pins(context)
    skipped = set()
    attempts = []
    lines = []
    failures = []
    for attempt in range(1, options.route_attempts + 1):
        card = os.path.join(options.out, "card_route.v")
        write_card_route(card, options.block, context["ports"], context["shared_route"], data_pins, skipped)
        result = os.path.join(options.out, "route.txt")
        drc = os.path.join(options.out, "route.drc")
        for path in (result, drc):
            if os.path.exists(path):
                os.remove(path)
        status, log = context["session"].openroad("route_%d" % attempt, "integration_route.tcl", {
            "INTEGRATION_PACKAGE": options.package,
            "INTEGRATION_BLOCK": options.block,
            "INTEGRATION_CARD": card,
            "INTEGRATION_RESULT": result,
            "INTEGRATION_DRC": drc,
            "INTEGRATION_FEEDTHROUGHS": str(options.feedthroughs),
            "MFG_RULES": options.rules,
        })
        inaccessible = [match for line in open(log) for match in re.findall(r"No access point for (\S+)", line)]
        attempts.append((attempt, status, log, inaccessible))
        if status == 0 or not inaccessible:
            break
        # The router stops at the first pin it cannot reach. That pin is left
        # unconnected on every block and the card is routed again, so that
        # the rest of the figures are still measured.
        pin = inaccessible[0].split("/", 1)[1]
        failures.append("detailed router found no access point for %s (attempt %d)" % (inaccessible[0], attempt))
        for index in range(CARD_INSTANCES):
            skipped.add("u_block%d/%s" % (index, pin))
        lines.append("  Attempt %d stopped in pin access at %s; %s is left unconnected on every block"
                     % (attempt, inaccessible[0], pin))

    attempt, status, log, inaccessible = attempts[-1]
    if status != 0 or not os.path.exists(result):
        failures.append("route session failed (exit %d), see %s" % (status, log))
        for message in log_messages(log, ("ERROR",))[-3:]:
            lines.append("  " + message)
        return failures, lines

    figures = defaultdict(list)
    for line in open(result):
        words = line.split()
        if words:
            figures[words[0]].append(words[1:])
    if "done" not in figures:
        failures.append("route session ended early, see %s" % log)
        return failures, lines

    die = figures["die"][0]
    lines.append("  Card %s x %s um, blocks at (origin, R0):" % (die[0], die[1]))
    footprints = OrderedDict()
    for name, orientation, x0, y0, x1, y1 in figures["block"]:
        footprints[name] = tuple(micron(value) for value in (x0, y0, x1, y1))
        lines.append("    %-9s %s %s %s" % (name, orientation, x0, y0))
    seen, off_track = (int(value) for value in figures["pins_on_track"][0])
    lines.append("  Block pin shapes on the card's tracks: %d of %d" % (seen - off_track, seen))
    if off_track:
        failures.append("%d block pin shapes off the card's tracks" % off_track)
    for item in figures.get("off_track", []):
        lines.append("    off track: " + " ".join(item))

    violations = figures.get("drt_violations")
    drc_count = count_drc(drc)
    lines.append("  Detailed router violations: %s (report: %s entries)" % (violations[0][0] if violations else "not reported", drc_count))
    if not violations or int(violations[0][0]) != 0 or drc_count != 0:
        failures.append("detailed routing left violations")
    # The router's checker in a session of its own, on the routed card read
    # back from its database
    checked = None
    card_db = figures.get("card_db")
    if card_db:
        status, check_log = context["session"].openroad("route_check", "integration_route_check.tcl", {
            "INTEGRATION_CARD_DB": card_db[0][0],
            "INTEGRATION_CHECK_REPORT": os.path.join(options.out, "route_check.rpt"),
        })
        found = [line.split()[-1] for line in open(check_log) if line.startswith("integration_route_check: violations")]
        if status == 0 and len(found) == 1:
            checked = int(found[0])
    lines.append("  Router's checker over the routed card read back: %s violations"
                 % (checked if checked is not None else "not reported"))
    if checked is None:
        failures.append("the router's checker over the routed card did not run, see the route_check log")
    elif checked:
        failures.append("the router's checker over the routed card: %d violations" % checked)
    drawn = figures.get("feedthroughs_drawn")
    lines.append("  Feedthroughs drawn straight before detailed routing: %s" % (drawn[0][0] if drawn else "not reported"))
    if not drawn:
        failures.append("the route session did not report the feedthroughs drawn")
    unrouted = figures.get("unrouted_nets", [["?"]])[0]
    lines.append("  Nets routed %s, unrouted %s %s" % (figures["routed_nets"][0][0], unrouted[0], " ".join(unrouted[1:])))
    if unrouted[0] != "0":
        failures.append("%s nets unrouted" % unrouted[0])

    # Wires over each block interior, by layer and net kind
    reserved = context["reserved"]
    feeds = {item[0]: item[1] for item in figures.get("feedthrough", [])}
    over = {name: defaultdict(set) for name in footprints}
    length = {name: defaultdict(float) for name in footprints}
    crossing = {name: defaultdict(set) for name in footprints}
    off_reserved = []
    for net, kind, layer, x0, y0, x1, y1 in figures.get("shape", []):
        box = tuple(micron(value) for value in (x0, y0, x1, y1))
        for name, (bx0, by0, bx1, by1) in footprints.items():
            ix0, iy0, ix1, iy1 = max(box[0], bx0), max(box[1], by0), min(box[2], bx1), min(box[3], by1)
            if ix0 >= ix1 or iy0 >= iy1:
                continue
            inner = ix0 >= bx0 + 1000 and ix1 <= bx1 - 1000 and iy0 >= by0 + 1000 and iy1 <= by1 - 1000
            if kind == "wire":
                over[name][layer].add(net)
                length[name][layer] += max(ix1 - ix0, iy1 - iy0) / 1000.0
                if box[0] <= bx0 and box[2] >= bx1 or box[1] <= by0 and box[3] >= by1:
                    crossing[name][layer].add(net)
            if layer in reserved and (inner or kind == "wire" and (box[0] <= bx0 + 1000 and box[2] >= bx1 - 1000 or box[1] <= by0 + 1000 and box[3] >= by1 - 1000)):
                rule = reserved[layer]
                centre = (box[1] + box[3]) // 2 if rule["direction"] == "horizontal" else (box[0] + box[2]) // 2
                if (centre - rule["offset"]) % rule["step"]:
                    off_reserved.append("%s %s on %s at %s over %s" % (net, kind, layer, format_number(centre / 1000), name))
    lines.append("  Wires over each block (nets, um, nets crossing the whole block):")
    lines.append("    block      layer  nets  length_um  crossing  crossing_feedthroughs")
    for name in footprints:
        for layer in sorted(over[name]):
            feeds_crossing = [net for net in crossing[name][layer] if net in feeds]
            lines.append("    %-9s  %-5s  %4d  %9.1f  %8d  %d" % (name, layer, len(over[name][layer]), length[name][layer],
                                                             len(crossing[name][layer]), len(feeds_crossing)))
        for layer in ("M6", "M7"):
            count = len([net for net in crossing[name][layer] if net in feeds])
            if count < options.feedthroughs:
                failures.append("%s is crossed by %d feedthroughs on %s, %d planned" % (name, count, layer, options.feedthroughs))
    lines.append("  M6 and M7 shapes over the blocks off the reserved tracks: %d" % len(off_reserved))
    for item in off_reserved[:10]:
        lines.append("    " + item)
    if off_reserved:
        failures.append("%d shapes over the blocks off the reserved tracks" % len(off_reserved))

    # Each feedthrough must be one straight wire on its own track
    planned = {item[0]: (item[1], micron(item[2])) for item in figures.get("feedthrough", [])}
    straight = {net: [0, 0] for net in planned}
    for net, kind, layer, x0, y0, x1, y1 in figures.get("shape", []):
        if net not in planned:
            continue
        track_layer, track = planned[net]
        centre = (micron(x0) + micron(x1)) // 2 if track_layer == "M7" else (micron(y0) + micron(y1)) // 2
        straight[net][kind == "wire" and layer == track_layer and centre == track] += 1
    bent = sorted(net for net, (off, on) in straight.items() if off or not on)
    guides = figures.get("feedthrough_guides", [["not reported"]])[0][0]
    lines.append("  Feedthroughs straight on their reserved track: %d of %d (straight guides: %s)"
                 % (len(planned) - len(bent), len(planned), guides))
    for net in bent[:10]:
        lines.append("    off track: %s" % net)
    if bent or not planned:
        failures.append("%d of %d feedthroughs leave their reserved track" % (len(bent), len(planned)))
    connected = ", ".join(name for name, direction in data_pins)
    lines.append("  Block pins routed to card ports: %s and %s on each block" % (" ".join(context["shared_route"]), connected))
    return failures, lines


def count_drc(path):
    if not os.path.exists(path):
        return "no report"
    return sum(1 for line in open(path) if line.startswith("violation type"))


# ============================================================================
# Report
# ============================================================================

PARTS = OrderedDict([
    ("1", ("Card of four blocks links on LEF and Liberty", part_link)),
    ("2", ("Pins and directions against the netlist", part_pins)),
    ("3", ("Timing arcs of every port", part_arcs)),
    ("4", ("Model accuracy against the routed block", part_accuracy)),
    ("5", ("Card floorplan and route over the blocks", part_route)),
])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", default=env_or("INTEGRATION_PACKAGE"), help="folder of the LEF, netlist and Liberty views")
    parser.add_argument("--block", default=env_or("INTEGRATION_BLOCK", "sumbel_kou"))
    parser.add_argument("--db", default=env_or("INTEGRATION_DB"), help="routed block database")
    parser.add_argument("--spef", default=env_or("INTEGRATION_SPEF"), help="parasitics of the routed block")
    parser.add_argument("--out", default=env_or("INTEGRATION_OUT"), help="output folder")
    parser.add_argument("--sdc", default=env_or("INTEGRATION_SDC"), help="block constraints (default constraints/<block>.sdc)")
    parser.add_argument("--rules", default=env_or("MFG_RULES"), help="mfg_rules.tcl with the reserved tracks")
    parser.add_argument("--repo", default=env_or("INTEGRATION_REPO", os.path.dirname(SCRIPTS)))
    parser.add_argument("--flow-home", default=env_or("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--tolerance", type=float, default=float(env_or("INTEGRATION_TOLERANCE", "10")), help="ps")
    parser.add_argument("--feedthroughs", type=int, default=8, help="per block and layer")
    parser.add_argument("--route-attempts", type=int, default=4,
                        help="card routes, each without the pins that the last one could not reach")
    parser.add_argument("--threads", type=int, default=int(env_or("INTEGRATION_THREADS", "2")))
    parser.add_argument("--parts", default="1,2,3,4,5")
    parser.add_argument("--modes", default=env_or("INTEGRATION_MODES", "func,shift"),
                        help="modes whose models part 4 times against the block")
    options = parser.parse_args()

    for name in ("package", "out"):
        if not getattr(options, name):
            parser.error("--%s (or its INTEGRATION_ variable) is required" % name)
    options.repo = os.path.abspath(options.repo)
    options.out = os.path.abspath(options.out)
    if not options.sdc:
        options.sdc = os.path.join(options.repo, "constraints", options.block + ".sdc")
    for name in ("package", "db", "spef", "sdc", "rules"):
        value = getattr(options, name)
        if value:
            setattr(options, name, os.path.abspath(value))
    os.makedirs(options.out, exist_ok=True)
    selected = [part.strip() for part in options.parts.split(",") if part.strip()]
    for part in selected:
        if part not in PARTS:
            parser.error("unknown part %s" % part)
    options.modes = [mode.strip() for mode in options.modes.split(",") if mode.strip()]
    if not options.modes or any(mode not in MODES for mode in options.modes):
        parser.error("--modes %s: give one or more of %s" % (",".join(options.modes), ",".join(MODES)))

    started = time.time()
    context = {"options": options, "session": Session(options)}
    results = OrderedDict()
    setup_error = None
    try:
        netlist = os.path.join(options.package, options.block + ".v")
        lef = os.path.join(options.package, options.block + ".lef")
        for path in (netlist, lef, options.sdc):
            if not os.path.exists(path):
                raise CheckError("missing input %s" % path)
        if not options.rules or not os.path.exists(options.rules or ""):
            raise CheckError("missing manufacturability rules %s" % options.rules)
        ports, drivers, used = read_netlist(netlist, options.block)
        context.update(ports=ports, drivers=drivers, used=used, bits=port_bits(ports))
        context["lef_size"], context["lef_pins"], context["obstructions"] = read_lef(lef, options.block)
        context["liberty"] = {}
        for corner in ("ss", "ff"):
            path = os.path.join(options.package, "%s_%s.lib" % (options.block, corner))
            if not os.path.exists(path):
                raise CheckError("missing input %s" % path)
            context["liberty"][corner] = read_liberty(path, options.block)
        context["constraints"] = read_constraints(options.sdc)
        context["tech"] = read_tech(os.path.join(options.flow_home, "platforms", "asap7"))
        context["reserved"] = read_reserved(options.rules)
        clocks = context["constraints"][0]
        resets = [name for name in ("rst_n", "presetn") if name in ports]
        scan_controls = [name for name in ports if name in context["constraints"][1]]
        context["shared"] = clocks + resets + scan_controls
        context["shared_route"] = clocks + resets
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        setup_error = str(error)

    for part, (title, runner) in PARTS.items():
        if part not in selected:
            results[part] = ("NOT RUN", ["  not selected (--parts %s)" % options.parts])
            continue
        if setup_error:
            results[part] = ("FAIL", ["  views could not be read: %s" % setup_error])
            continue
        part_start = time.time()
        try:
            failures, lines = runner(context)
        except (CheckError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            failures, lines = ["check crashed: %s: %s" % (type(error).__name__, error)], []
        lines.append("  run time %.0f s" % (time.time() - part_start))
        lines.extend("  FAIL: " + failure for failure in failures)
        results[part] = ("FAIL" if failures else "PASS", lines)

    report = []
    report.append("Integration check of %s" % options.block)
    report.append("  package   %s" % options.package)
    report.append("  database  %s" % options.db)
    report.append("  parasitics %s" % options.spef)
    report.append("  constraints %s" % options.sdc)
    report.append("  modes     %s" % " ".join(options.modes))
    report.append("")
    for part, (title, runner) in PARTS.items():
        status, lines = results[part]
        report.append("%s. %s" % (part, title))
        report.extend(lines)
        report.append("")
    for part, (title, runner) in PARTS.items():
        report.append("part %s %-45s %s" % (part, title, results[part][0]))
    statuses = [status for status, lines in results.values()]
    if "FAIL" in statuses:
        verdict, code = "FAILED", 1
    elif "NOT RUN" in statuses:
        verdict, code = "INCOMPLETE", 2
    else:
        verdict, code = "PASSED", 0
    report.append("integration check %s in %.0f s" % (verdict, time.time() - started))
    text = "\n".join(report) + "\n"
    open(os.path.join(options.out, "integration_report.txt"), "w").write(text)
    sys.stdout.write(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
