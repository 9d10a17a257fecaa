#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--flop", default="sg13g2_sdfrbp_1")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# The middle scan flop in file order loses its scan data input, which cuts its chain in two.
flops = [match for match in re.finditer(re.escape(arguments.flop) + r"\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
         if re.search(r"\.SCD\(\s*[^\s)]", match.group(2)) and "scan_in" not in match.group(2)]
if not flops:
    sys.exit(f"{arguments.netlist}: no {arguments.flop} with a scan data input")
victim = flops[len(flops) // 2]
statement = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", victim.group(0))
text = text[:victim.start()] + statement + text[victim.end():]

with open(arguments.out, "w") as out:
    out.write(text)
print(f"scan data input of {victim.group(1).strip()} tied low")
