#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_port.py PORT NETLIST_IN NETLIST_OUT")
        return 2
    port, source, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"drop_port: no module header in {source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        print(f"drop_port: {port} is no port of {source}")
        return 1
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        print(f"drop_port: no output declaration of {port} in {source}")
        return 1
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
