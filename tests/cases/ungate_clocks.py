#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()


# Every clock gate becomes a plain AND of clock and enable, which the gating count must not accept.
def replace(match):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", match.group(2)))
    return (f"sg13g2_and2_1 {match.group(1)} (\n    .X({pins['GCLK']} ),\n    .A({pins['CLK']} ),\n"
            f"    .B({pins['GATE']} ));")


text, count = re.subn(r"sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\((.*?)\);", replace, text, flags=re.S)
if count == 0:
    sys.exit(f"{arguments.netlist}: no clock gates")
with open(arguments.out, "w") as out:
    out.write(text)
print(f"{count} clock gates replaced by AND gates")
