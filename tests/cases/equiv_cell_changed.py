#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--change", required=True, choices=["gate", "input", "hold", "clock"])
parser.add_argument("--register", required=True, help="RTL name of the flop, as in u_config.response_error")
parser.add_argument("--liberty", required=True)
arguments = parser.parse_args()

# The changed cell is found from a register's RTL name, which the netlist keeps, so the case follows
# the same register from run to run:
#   gate   the first logic gate before D becomes its dual (nand2 to nor2, and2 to or2)
#   input  the last input of that gate is moved to the net of its first input
#   hold   the hold cell before D becomes an inverter
#   clock  the clock buffer at CLK becomes an inverter
DUALS = {
    "and2": "or2", "or2": "and2", "and3": "or3", "or3": "and3", "and4": "or4", "or4": "and4",
    "nand2": "nor2", "nor2": "nand2", "nand3": "nor3", "nor3": "nand3", "nand4": "nor4", "nor4": "nand4",
    "a21oi": "o21ai", "o21ai": "a21oi", "xor2": "xnor2", "xnor2": "xor2",
}
HOLD_NAME = re.compile(r"hold[0-9]+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def family(master):
    match = re.match(r"sg13g2_(\w+?)(?:_(\d+))?$", master)
    return match.group(1), match.group(2)


def written(name):
    return name if re.match(r"[A-Za-z_][\w$]*$", name) else "\\" + name + " "


def passes_through(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


cells, aliases = netlist.read(arguments.netlist)
if aliases:
    sys.exit(f"{arguments.netlist}: assign statements are not followed by this case")
driver = {}
for cell in cells:
    for pin, net in cell[2].items():
        if pin in OUTPUT_PINS:
            driver[net] = cell

flops = [cell for cell in cells if cell[0].startswith("sg13g2_sdfrbp") and cell[1].split("$")[0] == arguments.register]
if arguments.register != "*" and len(flops) != 1:
    sys.exit(f"{arguments.netlist}: {len(flops)} flops named {arguments.register}, one expected")


def back_from(net, stop):
    cell = driver.get(net)
    while cell and not stop(cell):
        if not passes_through(cell[0]):
            return None
        cell = driver.get(cell[2]["A"])
    return cell


def inverter_for(master):
    strength = family(master)[1] if master.startswith("sg13g2_buf") else "1"
    return f"sg13g2_inv_{strength}"


# Hold cells move from layout to layout, so the hold case can take the first register by name that
# has one before D (register "*").
if arguments.register == "*":
    if arguments.change != "hold":
        sys.exit("register * serves the hold case only")
    flops = sorted((cell for cell in cells if cell[0].startswith("sg13g2_sdfrbp")
                    and back_from(cell[2]["D"], lambda cell: HOLD_NAME.match(cell[1])) is not None),
                   key=lambda cell: cell[1])
    if not flops:
        sys.exit(f"{arguments.netlist}: no register has a hold cell before D")
flop = flops[0]

if arguments.change in ("gate", "input"):
    victim = back_from(flop[2]["D"], lambda cell: not passes_through(cell[0]))
    if victim is None:
        sys.exit(f"{flop[1]}: no logic gate before D")
    name, strength = family(victim[0])
    inputs = sorted(pin for pin in victim[2] if pin not in OUTPUT_PINS)
    if arguments.change == "gate":
        if name not in DUALS:
            sys.exit(f"{flop[1]}: {victim[1]} is a {victim[0]}, which has no dual here")
        master = f"sg13g2_{DUALS[name]}_{strength}"
        pins = {}
    else:
        if len(inputs) < 2:
            sys.exit(f"{flop[1]}: {victim[1]} has one input")
        master = victim[0]
        pins = {inputs[-1]: written(victim[2][inputs[0]])}
elif arguments.change == "hold":
    victim = back_from(flop[2]["D"], lambda cell: HOLD_NAME.match(cell[1]))
    if victim is None:
        sys.exit(f"{flop[1]}: no hold cell before D")
    master = inverter_for(victim[0])
    pins = {}
else:
    victim = driver.get(flop[2]["CLK"])
    if victim is None or not victim[0].startswith("sg13g2_buf"):
        sys.exit(f"{flop[1]}: CLK is not driven by a buffer")
    master = inverter_for(victim[0])
    pins = {}

outputs = netlist.output_pins([arguments.liberty])
if master not in outputs:
    sys.exit(f"{arguments.liberty}: no cell {master}")
old_outputs = [pin for pin in victim[2] if pin in OUTPUT_PINS]
new_output = sorted(outputs[master])[0]
if len(old_outputs) != 1 or len(outputs[master]) != 1:
    sys.exit(f"{victim[1]}: {victim[0]} and {master} must have one output each")
if old_outputs[0] != new_output:
    pins[new_output] = None

with open(arguments.netlist) as handle:
    text = handle.read()
pattern = r"(?m)^(\s*)" + re.escape(victim[0]) + r"(\s+" + re.escape(written(victim[1])) + r"\s*\()(.*?)\);"
statements = list(re.finditer(pattern, text, re.S))
if len(statements) != 1:
    sys.exit(f"{arguments.netlist}: {len(statements)} statements for {victim[1]}")
statement = statements[0]
body = statement.group(3)
for pin, net in pins.items():
    if net is None:
        body, count = re.subn(r"\." + old_outputs[0] + r"\(", f".{pin}(", body)
    else:
        body, count = re.subn(r"\." + pin + r"\(\s*[^)]*?\s*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"{victim[1]}: pin {pin} not found once")
text = text[:statement.start()] + statement.group(1) + master + statement.group(2) + body + ");" + text[statement.end():]

with open(arguments.out, "w") as out:
    out.write(text)
if arguments.change == "input":
    print(f"{flop[1].split('$')[0]}: {victim[1]} {victim[0]}, {inputs[-1]} moved to the net of {inputs[0]}")
else:
    print(f"{flop[1].split('$')[0]}: {victim[1]} {victim[0]} -> {master}")
