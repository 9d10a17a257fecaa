import re

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
CONSTANT = re.compile(r"^(\d+)'[bhdBHD]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "endmodule"}


def plain(name):
    """Name without Verilog escapes, as the simulator and the timer both see it."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name.replace(" ", "")


def read(path):
    """Return the cells as (master, instance, {pin: net}) and the nets joined by assign."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    aliases = []
    for statement in split_statements(text):
        match = ASSIGN.match(statement)
        if match:
            aliases.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = STATEMENT.match(statement)
        if not match or plain(match.group(1)) in KEYWORDS:
            continue
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net.startswith("{"):
                pins.update(concatenation(pin, net))
            elif net and not CONSTANT.match(net):
                pins[pin] = plain(net)
        cells.append((plain(match.group(1)), plain(match.group(2)), pins))
    return cells, aliases


def concatenation(pin, text):
    # Bus pins of macros are written as concatenations, most significant bit first.
    bits = []
    for element in text.strip("{} ").split(","):
        element = element.strip()
        constant = CONSTANT.match(element)
        if constant:
            bits.extend([None] * int(constant.group(1)))
        else:
            bits.append(plain(element))
    width = len(bits)
    return {f"{pin}[{width - 1 - index}]": net for index, net in enumerate(bits) if net}


def split_statements(text):
    # Escaped names in these netlists never hold a semicolon, so a plain split is enough.
    return text.split(";")


def output_pins(liberty_paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = {}
    cell = None
    pin = None
    for path in liberty_paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs
