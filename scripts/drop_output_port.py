#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_output_port.py PORT NETLIST OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port} in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text)
    if count != 1:
        sys.exit(f"{source}: {count} output declarations of {port}, expected one")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
