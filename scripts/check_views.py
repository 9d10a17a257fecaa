#!/usr/bin/env python3
import argparse
import ast
import operator
import os
import re
import sys
from collections import defaultdict

SIDES = ("west", "east", "south", "north")
SETUP_TYPES = {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
TOLERANCE_UM = 0.001
SCALE_TOLERANCE = 0.005             # share of the expected ratio of total capacitance


class Unparsed(Exception):
    pass


# RESULTS
results = []


def report(item, passed, message, notes=()):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {message}")
    for note in notes:
        print(f"      {note}")


def run_item(item, check):
    # A missing file or a section that cannot be read fails the item, never passes it.
    try:
        check()
    except FileNotFoundError as error:
        report(item, False, f"missing file {error.filename}")
    except Unparsed as error:
        report(item, False, f"unparsed: {error}")


def bits_text(names):
    # apb_wdata[12], [13], [14], [17] becomes apb_wdata[12..14,17]
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    parts = sorted(singles)
    for bus, indices in sorted(buses.items()):
        indices.sort()
        runs = []
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            runs.append(str(start) if start == previous else f"{start}..{previous}")
            if index is not None:
                start = previous = index
        parts.append(f"{bus}[{','.join(runs)}]")
    return ", ".join(parts)


def differences(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    notes = []
    if missing:
        notes.append(f"missing in {what}: {bits_text(missing)}")
    if extra:
        notes.append(f"not ports of the RTL: {bits_text(extra)}")
    return notes


# RTL PORTS
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul,
             ast.FloorDiv: operator.floordiv, ast.Div: operator.floordiv, ast.Mod: operator.mod,
             ast.USub: operator.neg}


def evaluate(text, parameters):
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in parameters:
            return parameters[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.operand))
        raise Unparsed(f"expression {text!r}")
    try:
        return value(ast.parse(text.strip(), mode="eval").body)
    except SyntaxError:
        raise Unparsed(f"expression {text!r}")


def balanced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:position], position + 1
    raise Unparsed("unbalanced parentheses")


def rtl_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*", text)
    if not match:
        raise Unparsed(f"no module {top} in {path}")
    position = match.end()
    parameters = {}
    if text.startswith("#", position):
        body, position = balanced(text, text.index("(", position))
        for name, default in re.findall(r"parameter\s+(?:\w+\s+)?(\w+)\s*=\s*([^,]+)", body):
            parameters[name] = evaluate(default, parameters)
    position = text.index("(", position)
    body, _ = balanced(text, position)

    ports = {}
    direction = None
    packed = None
    for declaration in body.split(","):
        declaration = " ".join(declaration.split())
        if not declaration:
            continue
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?((?:(?:logic|wire|reg|var|signed|unsigned)\s+)*)"
                             r"((?:\[[^\]]+\]\s*)*)(\w+)", declaration)
        if not match:
            raise Unparsed(f"port declaration {declaration!r}")
        if match.group(1):
            direction = match.group(1)
            packed = match.group(3)
        elif direction is None:
            raise Unparsed(f"port without a direction {declaration!r}")
        ranges = re.findall(r"\[([^\]:]+):([^\]]+)\]", packed or "")
        if len(ranges) > 1:
            raise Unparsed(f"port with several packed ranges {declaration!r}")
        name = match.group(4)
        if ranges:
            msb, lsb = (evaluate(bound, parameters) for bound in ranges[0])
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Unparsed(f"no ports of {top} in {path}")
    return ports


# DEF
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    die = None
    units = None
    pins = {}
    routed = set()
    sections = set()
    section = None
    entry = []
    net = None

    def finish_pin(text):
        name = text.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
        shapes = []
        ports = re.split(r"\+\s*PORT\b", text)
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)\s*(?:\+\s*\w+\s+\d+\s*)?"
                                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                a = ORIENT[orient](int(corners[0]), int(corners[1]))
                b = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.append((layer, (min(a[0], b[0]) + x0) / units, (min(a[1], b[1]) + y0) / units,
                               (max(a[0], b[0]) + x0) / units, (max(a[1], b[1]) + y0) / units))
        pins[unescape(name)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                                "direction": direction.group(1).lower() if direction else None}

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4 or units is None:
                        raise Unparsed(f"{path}: DIEAREA {stripped!r}")
                    die = tuple(value / units for value in numbers)
                elif re.match(r"(PINS|NETS)\s+\d+", stripped):
                    section = stripped.split()[0]
                    sections.add(section)
                continue
            if stripped == f"END {section}":
                if section == "PINS" and entry:
                    finish_pin(" ".join(entry))
                section = None
                entry = []
                continue
            if section == "PINS":
                if stripped.startswith("- "):
                    if entry:
                        finish_pin(" ".join(entry))
                    entry = [stripped]
                else:
                    entry.append(stripped)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                if net is not None and WIRING.search(stripped):
                    routed.add(net)
    if die is None:
        raise Unparsed(f"{path}: no DIEAREA")
    for needed in ("PINS", "NETS"):
        if needed not in sections:
            raise Unparsed(f"{path}: no {needed} section")
    if not routed:
        raise Unparsed(f"{path}: no routed net")
    return {"die": die, "pins": pins, "routed": routed}


# LEF
def read_lef(path, top):
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == top
            if not in_macro:
                continue
            if words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"use": "SIGNAL", "direction": None, "shapes": []})
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
                pin = None
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                pin["shapes"].append((layer, *values))
    if size is None:
        raise Unparsed(f"{path}: no SIZE for macro {top}")
    if not pins:
        raise Unparsed(f"{path}: no PIN in macro {top}")
    return {"size": size, "pins": pins}


def side(shapes, outline):
    x0, y0, x1, y1 = outline
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
    gaps = (centre_x - x0, x1 - centre_x, centre_y - y0, y1 - centre_y)
    return SIDES[gaps.index(min(gaps))]


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def liberty_groups(tokens):
    # Returns the top groups as (kind, arguments, attributes, children).
    position = 0

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    if position >= len(tokens):
                        raise Unparsed(f"group {name} not closed")
                    position += 1
                    children.append((name, arguments, child_attributes, grandchildren))
                else:
                    attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unparsed(f"unexpected token {name!r}")
        return attributes, children

    attributes, children = group_body()
    if position != len(tokens):
        raise Unparsed("stray closing brace")
    return children


def read_liberty(path, top):
    groups = liberty_groups(liberty_tokens(path))
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        raise Unparsed(f"{path}: {len(libraries)} library groups")
    _, _, library_attributes, library_children = libraries[0]
    cells = [group for group in library_children if group[0] == "cell" and group[1] == [top]]
    if not cells:
        raise Unparsed(f"{path}: no cell {top}")
    _, _, _, cell_children = cells[0]
    pins = {}
    pg_pins = {}

    def add_pin(name, attributes, children):
        arcs = []
        for kind, _, timing, _ in children:
            if kind == "timing":
                arcs.append((timing.get("related_pin", name), timing.get("timing_type", "combinational")))
        pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                      "arcs": arcs, "children": children}

    for kind, arguments, attributes, children in cell_children:
        if kind == "pin":
            add_pin(arguments[0], attributes, children)
        elif kind == "bus":
            for child_kind, child_arguments, child_attributes, grandchildren in children:
                if child_kind == "pin":
                    add_pin(child_arguments[0], child_attributes, grandchildren)
        elif kind == "pg_pin":
            pg_pins[arguments[0]] = attributes.get("pg_type")
    if not pins:
        raise Unparsed(f"{path}: cell {top} has no pin")
    try:
        voltage = float(library_attributes["nom_voltage"])
        temperature = float(library_attributes["nom_temperature"])
    except (KeyError, ValueError):
        raise Unparsed(f"{path}: no nominal voltage or temperature")
    return {"pins": pins, "pg_pins": pg_pins, "voltage": voltage, "temperature": temperature}


def clock_latency(pin):
    # First entry of the latest clock tree path, at the least clock slew
    for kind, _, attributes, children in pin["children"]:
        if kind != "timing" or attributes.get("timing_type") != "max_clock_tree_path":
            continue
        for table_kind, _, table, _ in children:
            if table_kind == "cell_rise" and table.get("values"):
                return float(table["values"][0].split(",")[0])
    return None


# SPEF
CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3}


def read_spef(path):
    names = {}
    nets = {}
    design = None
    section = None
    unit = None
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("*SPEF"):
            raise Unparsed(f"{path}: no *SPEF header")
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in CAPACITANCE_UNITS:
                    raise Unparsed(f"{path}: {line.strip()!r}")
                unit = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                if len(words) < 3:
                    raise Unparsed(f"{path}: {line.strip()!r}")
                if unit is None:
                    raise Unparsed(f"{path}: *D_NET before *C_UNIT")
                nets[unescape(names.get(words[1], words[1]))] = float(words[2]) * unit
            elif section == "map" and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line[1:2].isalpha() and section == "map":
                section = None
    if not nets:
        raise Unparsed(f"{path}: no *D_NET section")
    return {"design": design, "nets": nets}


# SDC, AS WRITTEN AFTER THE TREE
def sdc_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def tcl_words(line):
    words = []
    word = ""
    depth = 0
    for character in line:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def port_names(word):
    return [unescape(name) for group in re.findall(r"get_ports\s+(\{[^}]*\}|[^\]\s]+)", word)
            for name in group.strip("{}").split()]


def clock_names(word):
    return [name for group in re.findall(r"get_clocks\s+(\{[^}]*\}|[^\]\s]+)", word)
            for name in group.strip("{}").split()]


def option(words, flag):
    return words[words.index(flag) + 1] if flag in words else ""


def read_sdc(path):
    constraints = {"clocks": {}, "case": set(), "case_values": {}, "inputs": defaultdict(set), "outputs": defaultdict(set),
                   "hold_free_from": set(), "hold_free_to": set(), "bound_from": set(), "bound_to": set(),
                   "named": set()}
    for line in sdc_commands(path):
        words = tcl_words(line)
        command = words[0]
        constraints["named"].update(port_names(line))
        if command == "create_clock":
            name = option(words, "-name")
            for port in port_names(words[-1]):
                constraints["clocks"][name or port] = port
        elif command == "set_case_analysis":
            constraints["case"].update(port_names(words[-1]))
            if words[1] in ("0", "1"):
                for port in port_names(words[-1]):
                    constraints["case_values"][port] = int(words[1])
        elif command in ("set_input_delay", "set_output_delay"):
            kind = "inputs" if command == "set_input_delay" else "outputs"
            for port in port_names(words[-1]):
                constraints[kind][port].update(clock_names(option(words, "-clock")))
        elif command == "set_false_path" and "-hold" in words and "-setup" not in words:
            constraints["hold_free_from"].update(port_names(option(words, "-from")))
            constraints["hold_free_to"].update(port_names(option(words, "-to")))
        elif command == "set_max_delay":
            constraints["bound_from"].update(port_names(option(words, "-from")))
            constraints["bound_to"].update(port_names(option(words, "-to")))
    if not constraints["clocks"]:
        raise Unparsed(f"{path}: no create_clock")
    return constraints


# NETLIST
def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no module {top}")
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                msb, lsb = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unparsed(f"{path}: no port declarations")
    read = set()
    for connection in re.findall(r"\.\w+\s*\(([^()]*)\)", body):
        for name in re.split(r"[{},\s]+", connection):
            if name:
                read.add(unescape(name))
    for _, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        read.add(unescape(source))
    cells = []
    for cell, connections in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\((.*?)\);", body, re.M | re.S):
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        cells.append((cell, pins))
    return {"ports": ports, "read": read, "cells": cells}


# Cells whose output the constant propagation follows: buffers, inverters and two-input ANDs.
def cell_kind(cell):
    for prefix, kind in (("sg13g2_buf_", "buf"), ("sg13g2_inv_", "inv"), ("sg13g2_and2_", "and2")):
        if cell.startswith(prefix):
            return kind
    return None


def constant_nets(netlist, case_values):
    constant = dict(case_values)
    changed = True
    while changed:
        changed = False
        for cell, pins in netlist["cells"]:
            kind = cell_kind(cell)
            if kind is None:
                continue
            output = pins.get("Y" if kind == "inv" else "X")
            if output is None or output in constant:
                continue
            if kind == "buf" and pins.get("A") in constant:
                constant[output] = constant[pins["A"]]
            elif kind == "inv" and pins.get("A") in constant:
                constant[output] = 1 - constant[pins["A"]]
            elif kind == "and2":
                values = [constant.get(pins.get(pin)) for pin in ("A", "B")]
                if 0 in values:
                    constant[output] = 0
                elif values == [1, 1]:
                    constant[output] = 1
                else:
                    continue
            else:
                continue
            changed = True
    return constant


# Inputs that reach no cell but gates whose output the mode's case analysis holds constant, through
# buffers and inverters. Such an input has no arc in the mode's timing model, and needs none.
def held_inputs(netlist, case_values):
    constant = constant_nets(netlist, case_values)
    loads = defaultdict(list)
    for cell, pins in netlist["cells"]:
        kind = cell_kind(cell)
        for pin, net in pins.items():
            if pin not in ("X", "Y"):
                loads[net].append((cell, kind, pins))
    held = set()
    for port, direction in netlist["ports"].items():
        if direction != "input" or port in constant:
            continue
        queue, seen, read = [port], set(), False
        while queue and not read:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, kind, pins in loads[net]:
                output = pins.get("Y" if kind == "inv" else "X")
                if kind is not None and output in constant:
                    continue
                if kind in ("buf", "inv") and output is not None:
                    queue.append(output)
                    continue
                read = True
                break
        if not read and seen and any(loads[net] for net in seen):
            held.add(port)
    return held


# CHECKS
def check_lef_size(views, design):
    width, height = views.lef()["size"]
    x0, y0, x1, y1 = design.layout()["die"]
    ok = abs(width - (x1 - x0)) <= TOLERANCE_UM and abs(height - (y1 - y0)) <= TOLERANCE_UM
    report("lef_size", ok, f"LEF SIZE {width:g} x {height:g} um, DEF die {x1 - x0:g} x {y1 - y0:g} um")


def check_lef_pins(views, design):
    lef = views.lef()
    signals = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    ports = design.rtl()
    notes = differences(ports, signals, "LEF")
    wrong_direction = [name for name in signals if name in ports
                       and (lef["pins"][name]["direction"] or "").lower() != ports[name]]
    if wrong_direction:
        notes.append(f"direction differs from the RTL: {bits_text(wrong_direction)}")
    report("lef_pins", not notes, f"{len(signals)} signal pins, {len(ports)} RTL ports", notes)


def check_lef_sides(views, design):
    lef = views.lef()
    layout = design.layout()
    width, height = lef["size"]
    x0, y0, x1, y1 = layout["die"]
    counts = defaultdict(int)
    notes = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed = layout["pins"].get(name)
        if not pin["shapes"] or not placed or not placed["shapes"]:
            notes.append(f"{name}: no shape in {'the LEF' if not pin['shapes'] else 'the DEF'}")
            continue
        lef_side = side(pin["shapes"], (0.0, 0.0, width, height))
        def_side = side(placed["shapes"], layout["die"])
        lef_layers = sorted({shape[0] for shape in pin["shapes"]})
        def_layers = sorted({shape[0] for shape in placed["shapes"]})
        counts[def_side] += 1
        if lef_side != def_side:
            notes.append(f"{name}: {lef_side} in the LEF, {def_side} in the DEF")
        if lef_layers != def_layers:
            notes.append(f"{name}: {'/'.join(lef_layers)} in the LEF, {'/'.join(def_layers)} in the DEF")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in SIDES)
    report("lef_sides", not notes, f"pin edges and layers as in the DEF ({summary})", notes[:20])


def check_lef_supply(views, design):
    lef = views.lef()
    layout = design.layout()
    notes = []
    found = []
    for use in ("POWER", "GROUND"):
        lef_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] == use}
        def_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == use}
        if not def_pins:
            notes.append(f"no {use.lower()} pin in the DEF")
        for name, placed in sorted(def_pins.items()):
            pin = lef_pins.get(name)
            def_layers = sorted({shape[0] for shape in placed["shapes"]})
            if pin is None:
                notes.append(f"{name} missing in the LEF")
                continue
            lef_layers = sorted({shape[0] for shape in pin["shapes"]})
            if not lef_layers or lef_layers != def_layers:
                notes.append(f"{name} on {'/'.join(lef_layers) or 'no layer'} in the LEF, "
                             f"{'/'.join(def_layers)} in the DEF")
            found.append(f"{name} on {'/'.join(lef_layers)} ({len(pin['shapes'])} shapes)")
    report("lef_supply", not notes, ", ".join(found) or "no supply pins", notes)


def check_netlist(views, design, power):
    netlist = views.netlist(power)
    ports = design.rtl()
    found = dict(netlist["ports"])
    supplies = [name for name in found if name in ("VDD", "VSS")]
    notes = []
    if power and sorted(supplies) != ["VDD", "VSS"]:
        notes.append(f"supply ports {supplies or 'none'}, not VDD and VSS")
    if not power and supplies:
        notes.append(f"supply ports in the netlist without them: {supplies}")
    for name in supplies:
        del found[name]
    notes += differences(ports, found, "the netlist")
    wrong_direction = [name for name in found if name in ports and found[name] != ports[name]]
    if wrong_direction:
        notes.append(f"direction differs from the RTL: {bits_text(wrong_direction)}")
    item = "netlist_pg_ports" if power else "netlist_ports"
    report(item, not notes, f"{os.path.basename(views.path('_pg.v' if power else '.v'))}: "
           f"{len(found)} signal ports{', VDD and VSS' if power and not notes else ''}", notes)


def check_liberty_pins(views, design, corner):
    liberty = views.liberty(corner)
    ports = design.rtl()
    notes = differences(ports, liberty["pins"], "the Liberty")
    wrong_direction = [name for name, pin in liberty["pins"].items() if name in ports and pin["direction"] != ports[name]]
    if wrong_direction:
        notes.append(f"direction differs from the RTL: {bits_text(wrong_direction)}")
    supplies = sorted(liberty["pg_pins"])
    if supplies != ["VDD", "VSS"]:
        notes.append(f"supply pins {supplies or 'none'}, not VDD and VSS")
    report(f"liberty_pins {corner}", not notes, f"{len(liberty['pins'])} pins, supply pins {', '.join(supplies)}", notes)


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match:
        raise Unparsed(f"corner name {corner!r} gives no voltage and temperature")
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    return voltage, temperature


def check_liberty_corner(views, corner):
    liberty = views.liberty(corner)
    voltage, temperature = corner_conditions(corner)
    ok = abs(liberty["voltage"] - voltage) < 1e-6 and abs(liberty["temperature"] - temperature) < 1e-6
    report(f"liberty_corner {corner}", ok, f"nominal {liberty['voltage']:g} V, {liberty['temperature']:g} C; "
           f"corner {voltage:g} V, {temperature:g} C")


def check_liberty_arcs(views, design, corner, mode):
    liberty = views.liberty(corner)
    constraints = views.sdc(mode)
    netlist = views.netlist(False)
    ports = design.rtl()
    clock_ports = set(constraints["clocks"].values())
    source = constraints["clocks"]
    failures = []
    notes = defaultdict(list)
    timed = 0
    held = held_inputs(netlist, constraints["case_values"])
    for name, direction in sorted(ports.items()):
        pin = liberty["pins"].get(name)
        if pin is None:
            failures.append(f"{name}: not in the Liberty")
            continue
        arcs = pin["arcs"]
        related = {clock for clock, _ in arcs}
        if name in clock_ports:
            if not pin["clock"]:
                failures.append(f"{name}: a clock in the SDC, not in the Liberty")
            else:
                timed += 1
            continue
        if name in constraints["case"]:
            notes["case analysis, " + ("arcs " + ",".join(sorted(related)) if arcs else "no arc")].append(name)
            continue
        if direction == "input" and name in constraints["inputs"]:
            bounded = name in constraints["bound_from"]
            allowed = clock_ports if bounded else {source.get(clock, clock) for clock in constraints["inputs"][name]}
            setup = {clock for clock, kind in arcs if kind in SETUP_TYPES and clock in allowed}
            hold = {clock for clock, kind in arcs if kind in HOLD_TYPES and clock in allowed}
            if not arcs and name not in netlist["read"]:
                notes["input read by no cell, no arc"].append(name)
                continue
            if not arcs and name in held:
                notes["read only by gates that the case analysis holds constant, no arc"].append(name)
                continue
            if not setup:
                failures.append(f"{name}: no setup arc to {'/'.join(sorted(allowed))}")
                continue
            if name not in constraints["hold_free_from"] and not hold:
                failures.append(f"{name}: no hold arc to {'/'.join(sorted(setup))}")
                continue
            timed += 1
            if bounded or name in constraints["hold_free_from"]:
                kind = "setup only" if not hold else "setup and hold"
                notes[f"{kind}, under set_max_delay, to {'/'.join(sorted(setup))}"].append(name)
            continue
        if direction == "output" and name in constraints["outputs"]:
            bounded = name in constraints["bound_to"]
            allowed = clock_ports if bounded else {source.get(clock, clock) for clock in constraints["outputs"][name]}
            edges = {clock for clock, kind in arcs if kind in OUTPUT_TYPES and clock in allowed}
            if not edges:
                failures.append(f"{name}: no clock-to-output arc from {'/'.join(sorted(allowed))}")
                continue
            timed += 1
            if bounded:
                notes[f"clock to output under set_max_delay, from {'/'.join(sorted(edges))}"].append(name)
            continue
        notes[f"not timed in {mode}, " + ("arcs " + ",".join(sorted(related)) if arcs else "no arc")].append(name)
    lines = [f"{reason}: {bits_text(names)}" for reason, names in sorted(notes.items())]
    report(f"liberty_arcs {corner}", not failures,
           f"{timed} of {len(ports)} ports are clocks or have the arcs that the {mode} constraints ask for",
           failures[:20] + lines)


def check_liberty_order(views, corners):
    # The corners must give different models, the lowest voltage the latest clock tree.
    figures = []
    for corner in corners:
        liberty = views.liberty(corner)
        latencies = {}
        for name, pin in liberty["pins"].items():
            latency = clock_latency(pin) if pin["clock"] else None
            if latency is not None:
                latencies[name] = latency
        figures.append((liberty["voltage"], corner, latencies))
    figures.sort()
    clocks = sorted(set.intersection(*(set(latencies) for _, _, latencies in figures)))
    if not clocks:
        raise Unparsed("no clock pin with a clock tree path in every model")
    notes = []
    ok = True
    for clock in clocks:
        values = [latencies[clock] for _, _, latencies in figures]
        falling = all(lower > higher for lower, higher in zip(values, values[1:]))
        ok &= falling
        text = ", ".join(f"{corner} {latencies[clock]:.3f}" for _, corner, latencies in figures)
        notes.append(f"{clock}: {text} ns{'' if falling else ', not falling as the voltage rises'}")
    report("liberty_order", ok, "latest clock tree path falls as the voltage rises", notes)


def check_spef_nets(views, design, corner):
    spef = views.spef(corner)
    routed = design.layout()["routed"]
    missing = sorted(routed - set(spef["nets"]))
    notes = [f"routed nets without a D_NET: {', '.join(missing[:10])}{' ...' if len(missing) > 10 else ''}"] if missing else []
    if spef["design"] != design.top:
        notes.append(f"design {spef['design']!r}, not {design.top}")
    report(f"spef_nets {corner}", not notes, f"{len(routed) - len(missing)} of {len(routed)} routed nets of the DEF "
           f"annotated, {len(spef['nets'])} D_NET sections", notes)


def check_spef_scale(views, corners, scales):
    totals = {corner: sum(views.spef(corner)["nets"].values()) for corner in corners}
    nominal = [corner for corner in corners if abs(scales[corner] - 1.0) < 1e-9]
    if len(nominal) != 1:
        raise Unparsed("no single corner at the nominal scale")
    base = totals[nominal[0]]
    notes = []
    failed = False
    for corner in corners:
        ratio = totals[corner] / base
        ok = abs(ratio - scales[corner]) <= SCALE_TOLERANCE * scales[corner]
        failed |= not ok
        notes.append(f"{corner}: {totals[corner]:.1f} pF, {ratio:.4f} of {nominal[0]} against {scales[corner]:g}")
    report("spef_scale", not failed, "total capacitance of each corner against the settings", notes)


def read_scales(path, corners):
    with open(path) as handle:
        match = re.search(r"^set\s+corner_capacitance\s+\{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise Unparsed(f"{path}: no corner_capacitance")
    words = match.group(1).split()
    table = {words[index]: float(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    scales = {}
    for corner in corners:
        prefix = corner.split("_")[0]
        if prefix not in table:
            raise Unparsed(f"{path}: no scale for {prefix}")
        scales[corner] = table[prefix]
    return scales


def check_sdc(views, design, mode):
    constraints = views.sdc(mode)
    ports = design.rtl()
    unknown = sorted(constraints["named"] - set(ports))
    untimed = sorted(name for name in ports if name not in constraints["clocks"].values() and name not in constraints["case"]
                     and name not in constraints["inputs"] and name not in constraints["outputs"])
    notes = [f"ports that the RTL does not have: {bits_text(unknown)}"] if unknown else []
    if untimed:
        notes.append(f"no clock, delay or case analysis: {bits_text(untimed)}")
    clocks = ", ".join(f"{name} at {port}" for name, port in sorted(constraints["clocks"].items()))
    report(f"sdc {mode}", not unknown, f"clocks {clocks}; case analysis on {bits_text(constraints['case']) or 'none'}",
           notes)


# INPUTS
class Views:
    def __init__(self, directory, top):
        self.directory = directory
        self.top = top
        self.cache = {}

    def path(self, suffix):
        return os.path.join(self.directory, self.top + suffix)

    def load(self, key, reader, *arguments):
        if key not in self.cache:
            self.cache[key] = reader(*arguments)
        return self.cache[key]

    def lef(self):
        return self.load("lef", read_lef, self.path(".lef"), self.top)

    def liberty(self, corner):
        return self.load(("lib", corner), read_liberty, self.path(f"_{corner}.lib"), self.top)

    def spef(self, corner):
        return self.load(("spef", corner), read_spef, self.path(f"_{corner}.spef"))

    def sdc(self, mode):
        return self.load(("sdc", mode), read_sdc, self.path(f"_{mode}.sdc"))

    def netlist(self, power):
        return self.load(("v", power), read_netlist, self.path("_pg.v" if power else ".v"), self.top)


class Design:
    def __init__(self, rtl, layout, top):
        self.rtl_path = rtl
        self.def_path = layout
        self.top = top
        self.cache = {}

    def rtl(self):
        if "rtl" not in self.cache:
            self.cache["rtl"] = rtl_ports(self.rtl_path, self.top)
        return self.cache["rtl"]

    def layout(self):
        if "def" not in self.cache:
            self.cache["def"] = read_def(self.def_path)
        return self.cache["def"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--rtl", required=True, help="source of the top module")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="flow settings with corner_capacitance")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--timed-mode", default="func", help="mode of the timing models")
    args = parser.parse_args()

    views = Views(args.views, args.top)
    design = Design(args.rtl, args.layout, args.top)

    run_item("gds", lambda: report("gds", os.path.getsize(views.path(".gds")) > 0, f"{views.path('.gds')} present"))
    run_item("lef_size", lambda: check_lef_size(views, design))
    run_item("lef_pins", lambda: check_lef_pins(views, design))
    run_item("lef_sides", lambda: check_lef_sides(views, design))
    run_item("lef_supply", lambda: check_lef_supply(views, design))
    run_item("netlist_ports", lambda: check_netlist(views, design, False))
    run_item("netlist_pg_ports", lambda: check_netlist(views, design, True))
    for mode in args.modes:
        run_item(f"sdc {mode}", lambda: check_sdc(views, design, mode))
    for corner in args.corners:
        run_item(f"liberty_corner {corner}", lambda: check_liberty_corner(views, corner))
        run_item(f"liberty_pins {corner}", lambda: check_liberty_pins(views, design, corner))
        run_item(f"liberty_arcs {corner}", lambda: check_liberty_arcs(views, design, corner, args.timed_mode))
    run_item("liberty_order", lambda: check_liberty_order(views, args.corners))
    for corner in args.corners:
        run_item(f"spef_nets {corner}", lambda: check_spef_nets(views, design, corner))
    run_item("spef_scale", lambda: check_spef_scale(views, args.corners, read_scales(args.settings, args.corners)))

    passed = sum(results)
    print(f"view checks: {passed} passed, {len(results) - passed} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
