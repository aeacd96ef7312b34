#!/usr/bin/env python3
"""Count a level's hold buffers by the endpoint they serve, and its cell area."""

import argparse
import csv
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP_CLASSES = [
    ("network", "network input ports"),
    ("inputs", "other input ports"),
    ("scan", "scan inputs"),
    ("sram", "SRAM write data and address"),
    ("tile", "tile boundary"),
    ("outputs", "output ports"),
    ("inside", "inside the level"),
    ("mixed", "mixed"),
]
TILE_CLASSES = [
    ("scan", "scan inputs"),
    ("sram", "SRAM write data and address"),
    ("tile", "tile boundary"),
    ("inside", "inside the level"),
    ("mixed", "mixed"),
]

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THROUGH_CELL = re.compile(r"^(BUF|HB)")
HOLD_NAME = re.compile(r"^hold")
HOLD_STATEMENT = re.compile(r"^\s*(\S+)\s+\\?(hold[^\s(]*)\s*\(", re.M)
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Failure(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        properties = False
        for line in lines:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = fields != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "MACRO":
                    macro = {"name": fields[1], "class": "", "area": None, "pins": {}}
                continue
            if pin is not None:
                if key == "DIRECTION":
                    macro["pins"][pin] = fields[1].lower()
                elif key == "USE" and fields[1] in ("POWER", "GROUND"):
                    macro["pins"].pop(pin, None)
                    pin = None
                elif key == "END" and fields[1:] == [pin]:
                    pin = None
                continue
            if key == "PIN":
                pin = fields[1]
                macro["pins"][pin] = "input"
            elif key == "CLASS":
                macro["class"] = " ".join(fields[1:])
            elif key == "SIZE":
                macro["area"] = float(fields[1]) * float(fields[3])
            elif key == "END" and fields[1:] == [macro["name"]]:
                if macro["area"] is None:
                    raise Failure(f"{path}: macro {macro['name']} has no SIZE")
                buses = defaultdict(list)
                for name in macro["pins"]:
                    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
                    if match:
                        buses[match.group(1)].append(int(match.group(2)))
                macro["buses"] = {name: sorted(bits, reverse=True) for name, bits in buses.items()}
                macros[macro["name"]] = macro
                macro = None
    return macros


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", lambda match: "\n" * match.group().count("\n") + " ", text,
                  flags=re.S)
    tokens = []
    line, counted = 1, 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", counted, match.start())
        counted = match.start()
        escaped, name, constant, number, other = match.groups()
        if escaped is not None or name is not None:
            tokens.append(("id", escaped if escaped is not None else name, line))
        elif constant is not None:
            tokens.append(("const", constant, line))
        elif number is not None:
            tokens.append(("num", number, line))
        else:
            tokens.append(("punct", other, line))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def parse_verilog(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    try:
        return read_modules(path, tokenize(text)), text
    except (ValueError, IndexError) as error:
        raise Failure(f"{path}: cannot parse ({error})")


def read_modules(path, tokens):
    position = 0
    modules = {}
    module = None

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "", None)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end":
            where = f"module {module.name}" if module else "a statement"
            raise Failure(f"{path}: the file ends inside {where}")
        if expected is not None and token[1] != expected:
            raise Failure(f"{path} line {token[2]}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def take_range():
        if peek()[1] != "[":
            return None
        take("[")
        high = int(take()[1])
        take(":")
        low = int(take()[1])
        take("]")
        return high, low

    def take_expression(stop):
        depth = 0
        start = position
        while True:
            value = peek()[1]
            if depth == 0 and value in stop:
                return tokens[start:position]
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1
            take()

    while peek()[0] != "end":
        take("module")
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            take_expression({")"})
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if peek()[1] in ("wire", "reg"):
                    take()
                bits = take_range()
                while True:
                    name = take()[1]
                    if bits is not None:
                        module.ranges[name] = bits
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                while True:
                    left = take_expression({"="})
                    take("=")
                    right = take_expression({",", ";"})
                    module.assigns.append((left, right))
                    if take()[1] == ";":
                        break
            else:
                cell = keyword
                if peek()[1] == "#":
                    take("#")
                    take("(")
                    take_expression({")"})
                    take(")")
                instance = take()[1]
                take("(")
                connections = []
                while peek()[1] != ")":
                    if peek()[1] != ".":
                        raise Failure(f"{path} line {peek()[2]}: {instance} connects by position, which is not read")
                    take(".")
                    pin = take()[1]
                    take("(")
                    connections.append((pin, take_expression({")"})))
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, connections))
        take("endmodule")
        module = None
    return modules


def expression_bits(tokens, ranges, where):
    try:
        return read_bits(tokens, ranges, where)
    except (ValueError, IndexError, KeyError):
        raise Failure(f"{where}: cannot parse {' '.join(token[1] for token in tokens)!r}")


def read_bits(tokens, ranges, where):
    bits = []
    index = 0

    def element():
        nonlocal index
        kind, value, _ = tokens[index]
        if value == "{":
            index += 1
            inner = []
            while tokens[index][1] != "}":
                inner.extend(element())
                if tokens[index][1] == ",":
                    index += 1
            index += 1
            return inner
        if kind == "const":
            index += 1
            width, digits = value.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.lstrip("sS")[0].lower()]
            digits = digits.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else 32
            if re.search(r"[xXzZ?]", digits):
                return [("const", "x")] * count
            number = int(digits, base)
            return [("const", str((number >> bit) & 1)) for bit in range(count - 1, -1, -1)]
        if kind != "id":
            raise Failure(f"{where}: cannot read {value!r} in a connection")
        index += 1
        if index < len(tokens) and tokens[index][1] == "[":
            high = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                low = int(tokens[index + 3][1])
                index += 5
            else:
                low = high
                index += 3
            step = -1 if high >= low else 1
            return [(value, bit) for bit in range(high, low + step, step)]
        if value in ranges:
            high, low = ranges[value]
            step = -1 if high >= low else 1
            return [(value, bit) for bit in range(high, low + step, step)]
        return [(value, None)]

    while index < len(tokens):
        bits.extend(element())
        if index < len(tokens) and tokens[index][1] == ",":
            raise Failure(f"{where}: a list outside braces")
    return bits


class Netlist:
    def __init__(self, module, macros):
        self.module = module
        self.macros = macros
        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left_bits = expression_bits(left, module.ranges, f"assign in {module.name}")
            right_bits = expression_bits(right, module.ranges, f"assign in {module.name}")
            if len(left_bits) != len(right_bits):
                raise Failure(f"assign in {module.name}: {len(left_bits)} bits set from {len(right_bits)}")
            for target, source in zip(left_bits, right_bits):
                if source[0] != "const" and root(target) != root(source):
                    alias[root(target)] = root(source)

        for name, direction in module.ports.items():
            bits = expression_bits([("id", name, None)], module.ranges, name)
            for bit in bits:
                if direction == "input":
                    self.drivers[root(bit)].append(("port", bit))
                elif direction == "output":
                    self.loads[root(bit)].append(("port", bit))

        for cell, instance, connections in module.instances:
            macro = macros.get(cell)
            if macro is None:
                raise Failure(f"cell {cell} of {instance} is not in the LEFs")
            self.cells[instance] = cell
            pins = {}
            for pin, expression in connections:
                bits = expression_bits(expression, module.ranges, instance)
                if pin in macro["pins"]:
                    names = [pin]
                elif pin in macro["buses"]:
                    names = [f"{pin}[{bit}]" for bit in macro["buses"][pin]]
                else:
                    raise Failure(f"{instance} ({cell}) has no pin {pin} in the LEFs")
                if bits and len(bits) != len(names):
                    raise Failure(f"{instance}: {pin} is {len(names)} bits wide, connected to {len(bits)}")
                for name, bit in zip(names, bits):
                    if bit[0] == "const":
                        continue
                    net = root(bit)
                    pins[name] = net
                    direction = macro["pins"][name]
                    if direction == "output":
                        self.drivers[net].append((instance, name))
                    elif direction == "input":
                        self.loads[net].append((instance, name))
                    else:
                        self.drivers[net].append((instance, name))
                        self.loads[net].append((instance, name))
            self.pins[instance] = pins

    def cell_class(self, instance):
        return self.macros[self.cells[instance]]["class"]

    def is_through(self, instance):
        if self.cell_class(instance).startswith("BLOCK"):
            return False
        return instance.startswith(("hold", "rebuffer")) or bool(THROUGH_CELL.match(self.cells[instance]))

    def pin_of(self, instance, direction):
        macro = self.macros[self.cells[instance]]
        names = [name for name, net in self.pins[instance].items() if macro["pins"][name] == direction]
        if len(names) > 1:
            raise Failure(f"{instance} ({self.cells[instance]}) has {len(names)} connected {direction} pins")
        return self.pins[instance][names[0]] if names else None

    def endpoints(self, instance):
        found = []
        pending = [self.pin_of(instance, "output")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in self.loads[net]:
                if load[0] != "port" and self.is_through(load[0]):
                    pending.append(self.pin_of(load[0], "output"))
                else:
                    found.append(load)
        return found

    def source(self, instance):
        net = self.pin_of(instance, "input")
        seen = {None}
        while net not in seen:
            seen.add(net)
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None
            driver = drivers[0]
            if driver[0] == "port" or not self.is_through(driver[0]):
                return driver
            net = self.pin_of(driver[0], "input")
        return None


def port_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def describe(pin):
    if pin is None:
        return "none"
    if pin[0] == "port":
        return port_name(pin[1])
    return f"{pin[0]}/{pin[1]}"


def classify(netlist, source, endpoint, args):
    module = netlist.module

    def is_macro(pin, cell_test):
        return pin is not None and pin[0] != "port" and cell_test(netlist.cells[pin[0]])

    def is_sram(cell):
        return cell != args.tile_cell and netlist.macros[cell]["class"].startswith("BLOCK")

    def is_tile(cell):
        return cell == args.tile_cell

    source_port = source[1][0] if source is not None and source[0] == "port" else None
    if endpoint[0] != "port" and endpoint[1] == "SI" and netlist.cells[endpoint[0]].startswith("SDF"):
        return "scan"
    if source_port and any(fnmatch.fnmatchcase(source_port, pattern) for pattern in args.scan_ports):
        return "scan"
    if is_macro(endpoint, is_sram):
        return "sram"
    if args.level == "tile":
        if source_port or endpoint[0] == "port":
            return "tile"
        return "inside"
    if source_port and any(fnmatch.fnmatchcase(source_port, pattern) for pattern in args.network_ports):
        return "network"
    if source_port and module.ports.get(source_port) == "input":
        return "inputs"
    if is_macro(source, is_tile) or is_macro(endpoint, is_tile):
        return "tile"
    if endpoint[0] == "port":
        return "outputs"
    return "inside"


def census(args):
    macros = read_lefs(args.lef)
    modules, text = parse_verilog(args.netlist)
    if args.top:
        if args.top not in modules:
            raise Failure(f"{args.netlist}: no module {args.top}")
        module = modules[args.top]
    elif len(modules) == 1:
        module = next(iter(modules.values()))
    else:
        raise Failure(f"{args.netlist}: {len(modules)} modules, name the top")
    netlist = Netlist(module, macros)
    failures = []
    notes = []

    # every instance statement named hold*, counted apart from the parse
    stated = [name for cell, name in HOLD_STATEMENT.findall(text) if cell not in ("wire", "input", "output", "inout")]
    holds = sorted(name for name in netlist.cells if HOLD_NAME.match(name))

    labels = dict(TOP_CLASSES if args.level == "top" else TILE_CLASSES)
    rows = {key: {"count": 0, "area": 0.0} for key in labels}
    mixtures = Counter()
    buffers = []
    for name in holds:
        cell = netlist.cells[name]
        area = macros[cell]["area"]
        source = netlist.source(name)
        endpoints = netlist.endpoints(name)
        if source is None:
            failures.append(f"{name} has no single driver behind its buffers")
        if not endpoints:
            failures.append(f"{name} drives no load")
            continue
        classes = sorted({classify(netlist, source, endpoint, args) for endpoint in endpoints})
        key = classes[0] if len(classes) == 1 else "mixed"
        if key == "mixed":
            mixtures[" + ".join(labels[each] for each in classes)] += 1
        rows[key]["count"] += 1
        rows[key]["area"] += area
        buffers.append({"instance": name, "cell": cell, "area_um2": area, "class": key,
                        "source": describe(source), "endpoints": " ".join(sorted(map(describe, endpoints)))})

    counted = sum(row["count"] for row in rows.values())
    if counted != len(stated):
        failures.append(f"the census classes {counted} hold buffers, the netlist has {len(stated)} instances named hold*")
    if len(holds) != len(stated):
        missing = sorted(set(stated) - set(holds))[:5]
        notes.append(f"named hold* but not read: {' '.join(missing)}")
    for mixture, count in mixtures.most_common():
        notes.append(f"mixed: {count} serve {mixture}")
    prefixes = Counter(re.sub(r"\d+$", "", name) for name in holds)
    notes.append("by name: " + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(prefixes.items())))

    # standard-cell area by group
    groups = {"clock": ["clock tree", 0, 0.0], "gate": ["clock gates", 0, 0.0], "spare": ["spares", 0, 0.0],
              "hold": ["hold buffers", 0, 0.0], "other": ["other cells", 0, 0.0]}
    for name, cell in netlist.cells.items():
        macro = macros[cell]
        if macro["class"] in ("CORE SPACER", "CORE WELLTAP") or not macro["class"].startswith("CORE"):
            continue
        if PHYSICAL_CELL.match(cell):
            continue
        if HOLD_NAME.match(name):
            key = "hold"
        elif name.startswith("spare_"):
            key = "spare"
        elif cell.startswith("ICG"):
            key = "gate"
        elif name.startswith("clkbuf_"):
            key = "clock"
        else:
            key = "other"
        groups[key][1] += 1
        groups[key][2] += macro["area"]

    if args.max_count is not None and counted > args.max_count:
        failures.append(f"{counted} hold buffers, limit {args.max_count}")
    area = sum(row["area"] for row in rows.values())
    if args.max_area is not None and area > args.max_area:
        failures.append(f"hold buffer area {area:.3f} um2, limit {args.max_area:g} um2")
    return labels, rows, groups, buffers, notes, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level, for the verdict line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", help="module to count, when the netlist holds several")
    parser.add_argument("--level", choices=["top", "tile"], required=True)
    parser.add_argument("--tile-cell", default="pec_tile")
    parser.add_argument("--network-ports", nargs="+", default=["net_in_*"])
    parser.add_argument("--scan-ports", nargs="+", default=["scan_in*"])
    parser.add_argument("--max-count", type=int)
    parser.add_argument("--max-area", type=float)
    parser.add_argument("--out", required=True, help="report path without suffix (.txt, .csv and .json)")
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"hold census of {args.name}, from {args.netlist} (written by scripts/hold_census.py)", ""]
    record = {"generator": "scripts/hold_census.py", "name": args.name, "netlist": args.netlist}
    try:
        labels, rows, groups, buffers, notes, failures = census(args)
    except Failure as error:
        labels, failures = None, [str(error)]
    if labels:
        width = max(len(label) for label in labels.values()) + 2
        lines.append(f"{'class':<{width}}{'count':>8}{'area um2':>12}")
        for key, label in labels.items():
            lines.append(f"{label:<{width}}{rows[key]['count']:>8}{rows[key]['area']:>12.3f}")
        total_count = sum(row["count"] for row in rows.values())
        total_area = sum(row["area"] for row in rows.values())
        lines.append(f"{'total':<{width}}{total_count:>8}{total_area:>12.3f}")
        lines.append("")
        lines.extend(notes)
        lines.append("")
        lines.append(f"{'standard cells':<{width}}{'count':>8}{'area um2':>12}")
        for label, count, area in groups.values():
            lines.append(f"{label:<{width}}{count:>8}{area:>12.3f}")
        cell_count = sum(group[1] for group in groups.values())
        cell_area = sum(group[2] for group in groups.values())
        lines.append(f"{'total':<{width}}{cell_count:>8}{cell_area:>12.3f}")
        lines.append("(fill, tap, decap cells and macros left out)")
        with open(out.with_suffix(".csv"), "w", newline="") as handle:
            handle.write(f"# written by scripts/hold_census.py from {args.netlist}\n")
            writer = csv.DictWriter(handle, fieldnames=["instance", "cell", "area_um2", "class", "source", "endpoints"])
            writer.writeheader()
            writer.writerows(buffers)
        record.update({
            "classes": {labels[key]: rows[key] for key in labels},
            "hold_count": total_count,
            "hold_area_um2": total_area,
            "cells": {label: {"count": count, "area": area} for label, count, area in groups.values()},
            "cell_area_um2": cell_area,
            "notes": notes,
        })
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"hold census of {args.name}: {verdict}")
    record["failures"] = failures
    record["verdict"] = verdict
    out.with_suffix(".json").write_text(json.dumps(record, indent=1) + "\n")
    out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
