#!/usr/bin/env python3
import argparse
import re
import sys


def figures(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (-?\d+)", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


def power_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                rows[match.group(1)] = float(match.group(5)) * 1e3
    missing = {"Total", "Macro", "Pad"} - set(rows)
    if missing:
        sys.exit(f"{path}: no power table ({', '.join(sorted(missing))} missing)")
    return rows


def gating(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            values.setdefault(key, value)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--full", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--gating", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--basis", required=True)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--gated-limit", type=float, default=90.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    windows = figures(arguments.workload)
    for key in ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns"):
        if key not in windows:
            sys.exit(f"{arguments.workload}: FIGURE {key} missing")
    full = power_rows(arguments.full)
    idle = power_rows(arguments.idle)
    gated = gating(arguments.gating)

    # STANDARD-CELL POWER
    # The SRAM macros are reported apart, so the limit applies to Total less Macro and Pad.
    full_cells = full["Total"] - full["Macro"] - full["Pad"]
    idle_cells = idle["Total"] - idle["Macro"] - idle["Pad"]
    if full_cells <= 0:
        sys.exit(f"{arguments.full}: no standard-cell power")
    idle_share = 100.0 * idle_cells / full_cells
    gated_share = float(gated["gated_share_pct"])

    lines = [
        f"netlist          {arguments.netlist}",
        f"basis            {arguments.basis}",
        "",
        "window  from_ns  to_ns   cells_mw  sequential_mw  clock_mw  sram_mw",
    ]
    for name, rows, start, end in (("full", full, "full_start_ns", "full_end_ns"),
                                   ("idle", idle, "idle_start_ns", "idle_end_ns")):
        cells = rows["Total"] - rows["Macro"] - rows["Pad"]
        lines.append(f"{name:7s} {windows[start]:7d} {windows[end]:6d} {cells:9.2f} {rows['Sequential']:14.2f}"
                     f" {rows['Clock']:9.2f} {rows['Macro']:8.2f}")
    lines += [
        "",
        f"idle_share_pct   {idle_share:.1f}   (limit at most {arguments.idle_limit:g})",
        f"gated_share_pct  {gated_share:.1f}   (limit at least {arguments.gated_limit:g},"
        f" {gated['gated_flops']} of {gated['flops']} flops)",
    ]
    failures = []
    if idle_share > arguments.idle_limit:
        failures.append("idle share over its limit")
    if gated_share < arguments.gated_limit:
        failures.append("gated share under its limit")
    lines.append("POWER " + ("FAIL: " + ", ".join(failures) if failures else "PASS"))

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
