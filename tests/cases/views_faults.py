#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def link_views(views, folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))


def replace(folder, name, text):
    path = os.path.join(folder, name)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


def read(views, name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"group at line {start + 1} not closed")


def liberty_pin_with(lines, kind):
    # First pin group that holds a timing arc of this kind
    for index, line in enumerate(lines):
        if re.match(r'\s*pin\("[^"]+"\)\s*\{', line):
            end = group_end(lines, index)
            if any(f"timing_type : {kind};" in text for text in lines[index:end]):
                return index, end
    raise SystemExit(f"no pin with a {kind} arc")


# FAULTS
def lef_size(views, folder, top):
    text = read(views, f"{top}.lef")
    text, count = re.subn(r"SIZE\s+([\d.]+)\s+BY", lambda match: f"SIZE {float(match.group(1)) + 10.0:g} BY", text)
    assert count == 1
    replace(folder, f"{top}.lef", text)


def lef_pin_side(views, folder, top):
    # The first pin on the west edge is moved to the middle of the north edge.
    text = read(views, f"{top}.lef")
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
        if rect and float(rect.group(1)) == 0.0:
            moved = f"RECT {width / 2:.3f} {height - 0.72:.3f} {width / 2 + 0.2:.3f} {height:.3f}"
            body = pin.group(2).replace(rect.group(0), moved)
            replace(folder, f"{top}.lef", text[:pin.start(2)] + body + text[pin.end(2):])
            return
    raise SystemExit("no pin on the west edge")


def lef_supply_layer(views, folder, top):
    text = read(views, f"{top}.lef")
    pin = re.search(r"^  PIN VDD\n(.*?)^  END VDD$", text, re.M | re.S)
    body = pin.group(1).replace("LAYER TopMetal2", "LAYER TopMetal1")
    assert body != pin.group(1)
    replace(folder, f"{top}.lef", text[:pin.start(1)] + body + text[pin.end(1):])


def lib_pin_missing(views, folder, top, corner):
    name = f"{top}_{corner}.lib"
    lines = read(views, name).splitlines(keepends=True)
    start, end = liberty_pin_with(lines, "setup_rising")
    replace(folder, name, "".join(lines[:start] + lines[end + 1:]))


def lib_arc_missing(views, folder, top, corner):
    # The pin stays, without its timing groups.
    name = f"{top}_{corner}.lib"
    lines = read(views, name).splitlines(keepends=True)
    start, end = liberty_pin_with(lines, "hold_rising")
    kept = []
    index = start
    while index <= end:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[index]):
            index = group_end(lines, index) + 1
            continue
        kept.append(lines[index])
        index += 1
    replace(folder, name, "".join(lines[:start] + kept + lines[end + 1:]))


def lib_corner_swapped(views, folder, top, slow, fast):
    path = os.path.join(folder, f"{top}_{fast}.lib")
    os.remove(path)
    os.symlink(os.path.abspath(os.path.join(views, f"{top}_{slow}.lib")), path)


def spef_net_missing(views, folder, top, corner):
    name = f"{top}_{corner}.spef"
    target = os.path.join(folder, name)
    os.remove(target)
    dropped = False
    skipping = False
    with open(os.path.join(views, name)) as source, open(target, "w") as handle:
        for line in source:
            if not dropped and line.startswith("*D_NET"):
                skipping = True
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                    dropped = True
                continue
            handle.write(line)
    assert dropped


def spef_unscaled(views, folder, top, slow, typical):
    path = os.path.join(folder, f"{top}_{slow}.spef")
    os.remove(path)
    os.symlink(os.path.abspath(os.path.join(views, f"{top}_{typical}.spef")), path)


def spef_empty(views, folder, top, corner):
    name = f"{top}_{corner}.spef"
    with open(os.path.join(views, name)) as source:
        header = [line for _, line in zip(range(16), source)]
    replace(folder, name, "".join(header))


def rtl_port_added(rtl, folder, top):
    with open(rtl) as handle:
        lines = handle.readlines()
    first = next(index for index, line in enumerate(lines) if re.match(r"\s*input\b", line))
    lines.insert(first, "  input  logic        spare_in,\n")
    with open(os.path.join(folder, f"{top}.sv"), "w") as handle:
        handle.writelines(lines)


def head_gate_open(views, folder, top):
    # Each gate in front of a scan head latch takes its first input twice, so that scan_en no longer
    # holds it, and scan_in reaches the latches in the functional mode without a Liberty arc.
    text = read(views, f"{top}.v")
    text, count = re.subn(r"(sg13g2_and2_\d+\s+scan_lockup_head_\d+_enable\s*\(\.A\(([^()]*)\),\s*\.B\()[^()]*\)",
                          lambda match: f"{match.group(1)}{match.group(2)})", text)
    assert count > 0, "no gate in front of a scan head latch"
    replace(folder, f"{top}.v", text)


def file_missing(views, folder, top):
    os.remove(os.path.join(folder, f"{top}.lef"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--corners", required=True, nargs="+", help="slow, typical and fast, in this order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top, views = args.top, args.views
    slow, typical, fast = args.corners

    faults = {
        "views_lef_size": lambda folder: lef_size(views, folder, top),
        "views_lef_pin_side": lambda folder: lef_pin_side(views, folder, top),
        "views_lef_supply_layer": lambda folder: lef_supply_layer(views, folder, top),
        "views_lib_pin_missing": lambda folder: lib_pin_missing(views, folder, top, typical),
        "views_lib_arc_missing": lambda folder: lib_arc_missing(views, folder, top, fast),
        "views_lib_corner_swapped": lambda folder: lib_corner_swapped(views, folder, top, slow, fast),
        "views_spef_net_missing": lambda folder: spef_net_missing(views, folder, top, fast),
        "views_spef_unscaled": lambda folder: spef_unscaled(views, folder, top, slow, typical),
        "views_spef_empty": lambda folder: spef_empty(views, folder, top, typical),
        "views_rtl_port_added": lambda folder: rtl_port_added(args.rtl, folder, top),
        "views_head_gate_open": lambda folder: head_gate_open(views, folder, top),
        "views_file_missing": lambda folder: file_missing(views, folder, top),
    }
    for name, plant in faults.items():
        folder = os.path.join(args.out, name)
        link_views(views, folder)
        plant(folder)
        print(f"planted {name} in {folder}")


if __name__ == "__main__":
    main()
