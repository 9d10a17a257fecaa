#!/usr/bin/env python3
import argparse
import re
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--flops", default=r"sg13g2_s?df\w*")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    outputs = netlist.output_pins(arguments.liberty)
    cells, aliases = netlist.read(arguments.netlist)
    alias = {}
    for first, second in aliases:
        alias[first] = second

    # DRIVERS
    driver = {}
    for master, instance, pins in cells:
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (master, instance, pins)

    def source(net):
        seen = set()
        while net in alias and net not in driver and net not in seen:
            seen.add(net)
            net = alias[net]
        return driver.get(net)

    # CLOCK PATHS
    # Walk back from each flop's clock pin through buffers and inverters. Any clock gate on the way
    # counts, because root gates feed leaf gates.
    flop_pattern = re.compile(arguments.flops + "$")
    flops = 0
    gated = 0
    ungated_units = {}
    for master, instance, pins in cells:
        if not flop_pattern.match(master) or "CLK" not in pins:
            continue
        flops += 1
        behind_gate = False
        net = pins["CLK"]
        for _ in range(64):
            cell = source(net)
            if cell is None:
                break
            cell_master, _, cell_pins = cell
            if cell_master == arguments.gate:
                behind_gate = True
                break
            inputs = [pin for pin in cell_pins if pin not in outputs.get(cell_master, ())]
            if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell_master) or len(inputs) != 1:
                break
            net = cell_pins[inputs[0]]
        else:
            sys.exit(f"{instance}: clock path longer than 64 cells")
        if behind_gate:
            gated += 1
        else:
            unit = ".".join(instance.split(".")[:2]) if instance.startswith("g_") else instance.split(".")[0]
            ungated_units[unit] = ungated_units.get(unit, 0) + 1

    if flops == 0:
        sys.exit(f"{arguments.netlist}: no flops matching {arguments.flops}")
    share = 100.0 * gated / flops
    lines = [f"flops {flops}", f"gated_flops {gated}", f"gated_share_pct {share:.1f}"]
    for unit, count in sorted(ungated_units.items(), key=lambda item: -item[1])[:12]:
        lines.append(f"ungated {unit} {count}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
