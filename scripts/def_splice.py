#!/usr/bin/env python3
"""Copies the wiring of the named nets from one DEF into another whose nets are otherwise kept as they are."""

import argparse
import re
import sys


class InputError(Exception):
    pass


def split_nets(path):
    """The DEF before its NETS section, the entries by name in order, and the DEF after the section."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise InputError(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.findall(r"\s*-\s.*?;\s*?\n", body, re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if body.count(";") != len(order):
        raise InputError(f"{path}: {body.count(';')} statements in NETS, {len(order)} entries read")
    return text[:start.start()], entries, order, text[end.end():]


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--into", required=True, help="the DEF that keeps every other net")
    parser.add_argument("--from", dest="source", required=True, help="the DEF whose wiring of the nets is taken")
    parser.add_argument("--nets", required=True, help="a file with one net name a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    before, entries, order, after = split_nets(arguments.into)
    _, routed, _, _ = split_nets(arguments.source)
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in entries else escaped
        if key not in entries:
            raise InputError(f"net {name} is not in {arguments.into}")
        if key not in routed:
            raise InputError(f"net {name} is not a regular net of {arguments.source}")
        if connections(entries[key]) != connections(routed[key]):
            raise InputError(f"net {name} joins other pins in {arguments.source}")
        if "ROUTED" not in routed[key]:
            raise InputError(f"net {name} has no wiring in {arguments.source}")
        entries[key] = routed[key]
    with open(arguments.out, "w") as handle:
        handle.write(before)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(entries[name])
        handle.write("END NETS\n")
        handle.write(after)
    print(f"spliced the wiring of {len(names)} nets into {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
