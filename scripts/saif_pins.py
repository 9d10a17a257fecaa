#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

NET_LINE = re.compile(r"^\((\S+)\s+(\(T0 \d+\)\s*\(T1 \d+\)\s*\(TX \d+\)(?:\s*\(TC \d+\))?)\)\s*$")


def read_activity(path, scope):
    header = []
    activity = {}
    blocks = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                blocks.append(line.split(None, 1)[1].strip())
            elif line.startswith("(NET"):
                blocks.append(None)
            elif line == ")":
                if blocks:
                    blocks.pop()
            elif not blocks:
                if line.startswith(("(TIMESCALE", "(DURATION")):
                    header.append(line)
            else:
                match = NET_LINE.match(line)
                if match and "/".join(block for block in blocks if block) == scope:
                    activity[match.group(1).replace("\\", "")] = match.group(2)
    return header, activity


def check_duration(path, header, window_ns):
    # The window is given to the simulator in its own ticks, so a wrong unit shows here.
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    scale = None
    duration = None
    for line in header:
        match = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line)
        if match:
            scale = int(match.group(1)) * units[match.group(2)]
        match = re.match(r"\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
    if scale is None or duration is None:
        sys.exit(f"{path}: no TIMESCALE or DURATION")
    if abs(duration * scale - window_ns) > 0.01 * window_ns:
        sys.exit(f"{path}: activity covers {duration * scale:.0f} ns, the window is {window_ns:.0f} ns")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--scope", default="tds_core_tb/dut")
    parser.add_argument("--window-ns", type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, activity = read_activity(arguments.activity, arguments.scope)
    if not activity:
        sys.exit(f"{arguments.activity}: no nets under {arguments.scope}")
    if arguments.window_ns:
        check_duration(arguments.activity, header, arguments.window_ns)
    cells, aliases = netlist.read(arguments.netlist)
    for first, second in aliases:
        if first in activity and second not in activity:
            activity[second] = activity[first]
        elif second in activity and first not in activity:
            activity[first] = activity[second]

    # PIN ANNOTATION
    # The timer takes activity only at pins of instances, so every cell gets its own block with the
    # activity of the net on each pin.
    pins = 0
    missing = 0
    top, _, inner = arguments.scope.partition("/")
    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write("\n".join(header) + "\n")
        out.write(f"(INSTANCE {top}\n(INSTANCE {inner}\n")
        for master, instance, connections in cells:
            lines = []
            for pin, net in sorted(connections.items()):
                pins += 1
                if net in activity:
                    lines.append(f"({escaped(pin)} {activity[net]})")
                else:
                    missing += 1
            if lines:
                out.write(f"(INSTANCE {escaped(instance)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n)\n)\n")

    share = 100.0 * (pins - missing) / max(pins, 1)
    print(f"activity on {pins - missing} of {pins} cell pins ({share:.1f}%)")


if __name__ == "__main__":
    main()
