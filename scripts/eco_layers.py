#!/usr/bin/env python3
"""Lists, layer by layer, the wiring shapes that an ECO's DEF removed from and added to its start DEF: the
layers whose masks the change needs. A via counts on its cut layer and on the two metals it joins.
Nets of either DEF are compared by name, regular and special wiring alike."""

import argparse
import collections
import re
import sys


class InputError(Exception):
    pass


STATEMENT = re.compile(r"^(M\d+)(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(.*)$")


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise InputError(f"{path} has no {name} section")
    return text[start.end():end.start()]


def shapes(path):
    """Every wiring shape as (layer, net, shape text), counted."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    counted = collections.Counter()
    for name in ("NETS", "SPECIALNETS"):
        body = section(text, name, path)
        entries = re.findall(r"^\s*-\s.*?;\s*$", body, re.S | re.M)
        if body.count(";") != len(entries):
            raise InputError(f"{path}: {body.count(';')} statements in {name}, {len(entries)} entries read")
        for entry in entries:
            net = entry.split()[1]
            position = entry.find("+ ROUTED")
            if position < 0:
                position = entry.find("+ FIXED")
            if position < 0:
                continue
            wiring = entry[position:].rstrip().rstrip(";")
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", wiring):
                part = " ".join(part.split())
                if not part or part.startswith("+"):
                    continue
                if name == "SPECIALNETS":
                    # a special wire names its width and shape before the points
                    match = re.match(r"^(M\d+)\s+\d+\s+(?:\+ SHAPE \S+\s+)?(.*)$", part)
                    if not match:
                        raise InputError(f"{path}: unread special wiring of {net}: {part}")
                    layer, rest = match.group(1), match.group(2)
                else:
                    match = STATEMENT.match(part)
                    if not match:
                        raise InputError(f"{path}: unread wiring of {net}: {part}")
                    layer, rest = match.group(1), part
                via = re.search(r"\)\s*((?:VIA|via)\S*)\s*$", rest)
                layers = [layer]
                if via:
                    digits = re.match(r"VIA(\d)(\d)(?:_|$)|via(\d)_(\d)_", via.group(1))
                    if not digits:
                        raise InputError(f"{path}: via {via.group(1)} of {net} has no layers in its name")
                    lower, upper = [d for d in digits.groups() if d is not None]
                    layers = [f"M{lower}", f"V{lower}", f"M{upper}"]
                for name_of_layer in layers:
                    counted[(name_of_layer, net, part)] += 1
    return counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the change starts from")
    parser.add_argument("--final", required=True, help="the DEF after the change")
    arguments = parser.parse_args()
    before = shapes(arguments.start)
    after = shapes(arguments.final)
    removed = collections.Counter()
    added = collections.Counter()
    nets = collections.defaultdict(set)
    for key in before.keys() | after.keys():
        difference = after[key] - before[key]
        if difference > 0:
            added[key[0]] += difference
        elif difference < 0:
            removed[key[0]] += -difference
        if difference:
            nets[key[0]].add(key[1])
    layers = sorted(set(layer for layer, _, _ in before) | set(layer for layer, _, _ in after),
                    key=lambda name: (int(name[1:]), name[0] == "V"))
    changed = []
    for layer in layers:
        state = "changed" if removed[layer] or added[layer] else "unchanged"
        print(f"{layer:4s} {state:9s} shapes removed {removed[layer]:5d}, added {added[layer]:5d}, nets {len(nets[layer])}")
        if state == "changed":
            changed.append(layer)
    print(f"layers changed: {', '.join(changed) if changed else 'none'}")
    print(f"layers unchanged: {', '.join(layer for layer in layers if layer not in changed)}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
