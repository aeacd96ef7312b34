#!/usr/bin/env python3
"""List the combinational paths from each reset synchronizer's output into registers and clock gates it does not clear."""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import traceback
from collections import defaultdict, deque
from pathlib import Path

BITWISE_UNARY = {"$not", "$pos", "$buf"}
BITWISE_BINARY = {"$and", "$or", "$xor", "$xnor"}
SELECTORS = {"$mux", "$bwmux", "$pmux", "$bmux", "$demux"}
ONE_BIT = {
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
}
ARITHMETIC = {"$add", "$sub", "$mul", "$neg", "$shl", "$shr", "$sshl", "$sshr"}
UNEVALUATED = {"$shift", "$shiftx", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$alu", "$lcu", "$macc", "$fa"}
COMBINATIONAL = BITWISE_UNARY | BITWISE_BINARY | SELECTORS | ONE_BIT | ARITHMETIC | UNEVALUATED
FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch",
}
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}

FLOP_PINS = {
    "D": "flop data",
    "EN": "flop enable",
    "SRST": "flop enable",
    "CLK": "flop clock",
    "ARST": "asynchronous clear",
    "ALOAD": "asynchronous clear",
    "AD": "asynchronous clear",
    "SET": "asynchronous clear",
    "CLR": "asynchronous clear",
}

GATE_TYPE = re.compile(r"^ICG")
GATE_ENABLES = ("ENA", "SE")


class Failure(Exception):
    pass


def integer(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return int(value)


def source_file(attributes):
    source = attributes.get("src", "")
    return source.split("|")[0].split(":")[0] if source else ""


def source_line(attributes):
    source = attributes.get("src", "").split("|")[0]
    match = re.match(r"(.*?):(\d+)", source)
    return f"{os.path.basename(match.group(1))}:{match.group(2)}" if match else None


def index_ranges(indices):
    indices = sorted(set(indices))
    if len(indices) == 1:
        return f"[{indices[0]}]"
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]"
    return "[" + ",".join(str(index) for index in indices) + "]"


# elaboration

def elaborate(design_path, root, top, sync_module, blackboxes, libraries, work):
    try:
        design = json.loads(Path(design_path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {design_path}: {error}")
    files = design.get("files")
    if not files:
        raise Failure(f"{design_path} has no files list")
    top = top or design.get("top")
    if not top:
        raise Failure(f"{design_path} names no top and none was given")
    for name in files:
        if not (root / name).is_file():
            raise Failure(f"cannot read {root / name}: no such file")
    for library in libraries:
        if not Path(library).is_file():
            raise Failure(f"cannot read {library}: no such file")

    work.mkdir(parents=True, exist_ok=True)
    # flop names are taken before opt_dff, which slices flops and drops their names
    named = work / "named.json"
    netlist = work / "netlist.json"
    read = ["read_slang", "--keep-hierarchy", "--top", top]
    for blackbox in blackboxes:
        read += ["--blackboxed-module", blackbox]
    for include in design.get("inc", []):
        read += ["-I", include]
    commands = [
        *(f"read_liberty -lib {library}" for library in libraries),
        " ".join(read + files),
        f"hierarchy -top {top}",
        f"setattr -set reset_sync_output 1 {sync_module}/o:* {sync_module}$*/o:*",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {named}",
        "opt_dff -nosdff -keepdc",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script = work / "elaborate.ys"
    script.write_text("\n".join(commands) + "\n")
    log = work / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=root,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        raise Failure(f"cannot run yosys: {error.strerror}")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.strip().splitlines()[-10:])
        raise Failure(f"yosys failed with status {result.returncode} (see {log}):\n{tail}")
    shown = [
        "read_liberty -lib " + " ".join(os.path.basename(library) for library in libraries),
        " ".join(read) + f" ({len(files)} files)",
        *(command for command in commands[len(libraries) + 1:] if not command.startswith("write_json")),
        "write_json",
    ]
    try:
        return top, files, shown, json.loads(named.read_text()), json.loads(netlist.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the netlist written by yosys: {error}")


# netlist

class Netlist:
    def __init__(self, design, top, blackboxes, named):
        modules = design["modules"]
        if top not in modules:
            raise Failure(f"the netlist has no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.blackboxes = set(blackboxes)
        self.library = {name for name, body in modules.items()
                        if name != top and body.get("attributes", {}).get("blackbox")}
        self.top_file = source_file(module.get("attributes", {}))

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.sinks[bit].append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.sinks[bit].append(("cell", name, pin, index))

        # module scopes and their files, to pick the name a net has where it is driven
        self.scope_file = {"": self.top_file}
        for cell in self.cells.values():
            if cell["type"] == "$scopeinfo":
                attributes = cell["attributes"]
                scope = ".".join(attributes.get("hdlname", "").split(" "))
                self.scope_file[scope] = source_file({"src": attributes.get("module_src", "")})
        self.aliases = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                index = offset + (width - 1 - position if net.get("upto") else position)
                label = f"{name}[{index}]" if width > 1 else name
                self.aliases[bit].append((name, label))
        self.sync_outputs = [(name, net["bits"]) for name, net in module["netnames"].items()
                             if "reset_sync_output" in net.get("attributes", {})]
        self.registers = self.register_names(named, top)

    def register_names(self, named, top):
        module = named["modules"][top]
        labels = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if net.get("upto") else position)
                labels[bit].append((name, index, width))
        registers = {}
        for name, cell in module["cells"].items():
            if cell["type"] not in FLOPS or "$driver$" not in name:
                continue
            variable = name.rsplit("$driver$", 1)[1]
            for bit in cell["connections"].get("Q", []):
                choices = [label for label in labels.get(bit, [])
                           if label[0].rsplit(".", 1)[-1] == variable]
                if choices:
                    net, index, width = max(choices, key=lambda label: label[0].count("."))
                    registers[f"{net}[{index}]" if width > 1 else net] = (net, index if width > 1 else None)
        return registers

    def module_scope(self, name):
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        while scope and scope not in self.scope_file:
            scope = scope.rsplit(".", 1)[0] if "." in scope else ""
        return scope

    def kind(self, cell_type):
        if cell_type in COMBINATIONAL:
            return "comb"
        if cell_type in FLOPS:
            return "flop"
        if GATE_TYPE.match(cell_type):
            return "gate"
        if cell_type in self.blackboxes:
            return "blackbox"
        if cell_type in self.library:
            return "macro"
        if cell_type in IGNORED:
            return "ignored"
        return "unknown"

    def net_name(self, bit):
        choices = self.aliases.get(bit, [])
        if not choices:
            return None
        driver = self.driver.get(bit)
        if driver and driver[0] == "cell":
            home = source_file(self.cells[driver[1]].get("attributes", {}))
            local = [choice for choice in choices if self.scope_file.get(self.module_scope(choice[0])) == home]
            if local:
                choices = local
        return min(choices, key=lambda choice: (-choice[0].count("."), len(choice[1]), choice[1]))[1]

    def top_name(self, bit):
        choices = self.aliases.get(bit, [])
        return min(choices, key=lambda choice: (choice[0].count("."), choice[1]))[1] if choices else f"bit {bit}"

    def register(self, bit):
        for _, label in self.aliases.get(bit, []):
            if label in self.registers:
                return self.registers[label]
        label = self.net_name(bit) or f"bit {bit}"
        match = re.fullmatch(r"(.*)\[(\d+)\]", label)
        return (match.group(1), int(match.group(2))) if match else (label, None)

    def hop(self, bit):
        name = self.net_name(bit)
        if name:
            return "net", name
        driver = self.driver.get(bit)
        if driver and driver[0] == "cell":
            return "line", source_line(self.cells[driver[1]].get("attributes", {}))
        return "line", None


def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name)
    return default if value is None else integer(value)


def outputs_reached(cell, pin, index):
    cell_type = cell["type"]
    connections = cell["connections"]
    output = connections.get("Y", [])
    if cell_type in BITWISE_UNARY | BITWISE_BINARY:
        signed = parameter(cell, f"{pin}_SIGNED")
        if signed and index == len(connections[pin]) - 1:
            return output[index:]
        return output[index:index + 1]
    if cell_type in ("$mux", "$pmux"):
        if pin == "S":
            return output
        return [output[index % len(output)]]
    if cell_type == "$bwmux":
        return output[index:index + 1]
    if cell_type == "$bmux":
        if pin == "S":
            return output
        return [output[index % len(output)]]
    if cell_type == "$demux":
        if pin == "S":
            return output
        width = len(connections["A"])
        return output[index::width]
    if cell_type in ONE_BIT:
        return output[:1]
    directions = cell.get("port_directions", {})
    return [bit for name, bits in connections.items() if directions.get(name) == "output" for bit in bits]


# constant propagation with one reset forced low

def merge(first, second):
    if first == second and first in "01":
        return first
    return "u" if "u" in (first, second) else "x"


def all_of(values):
    unknown = "1"
    for value in values:
        if value == "0":
            return "0"
        if value == "u":
            unknown = "u"
        elif value == "x" and unknown == "1":
            unknown = "x"
    return unknown


def invert(value):
    return {"0": "1", "1": "0"}.get(value, value)


def any_of(values):
    return invert(all_of(invert(value) for value in values))


class Evaluator:
    def __init__(self, netlist, forced):
        self.netlist = netlist
        self.forced = forced
        self.memo = {}
        self.busy = set()
        self.unevaluated = set()

    def bit(self, bit):
        if isinstance(bit, str):
            return bit if bit in "01" else "x"
        if bit == self.forced:
            return "0"
        if bit in self.memo:
            return self.memo[bit]
        driver = self.netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            value = "x"
        else:
            cell = self.netlist.cells[driver[1]]
            kind = self.netlist.kind(cell["type"])
            if kind != "comb":
                value = "u" if kind == "unknown" else "x"
                if kind == "unknown":
                    self.unevaluated.add(f"{cell['type']} {driver[1]}")
            elif bit in self.busy:
                return "x"
            else:
                self.busy.add(bit)
                value = self.cell_bit(driver[1], cell, driver[2], driver[3])
                self.busy.discard(bit)
        self.memo[bit] = value
        return value

    def operand(self, cell, pin, index):
        bits = cell["connections"][pin]
        if index < len(bits):
            return self.bit(bits[index])
        if parameter(cell, f"{pin}_SIGNED") and bits:
            return self.bit(bits[-1])
        return "0"

    def vector(self, cell, pin):
        return [self.bit(bit) for bit in cell["connections"][pin]]

    def number(self, values, signed):
        value = int("".join(reversed(values)), 2) if values else 0
        if signed and values and values[-1] == "1":
            value -= 1 << len(values)
        return value

    def cell_bit(self, name, cell, pin, index):
        cell_type = cell["type"]
        connections = cell["connections"]
        if cell_type in ("$not",):
            return invert(self.operand(cell, "A", index))
        if cell_type in ("$pos", "$buf"):
            return self.operand(cell, "A", index)
        if cell_type == "$and":
            return all_of(self.operand(cell, port, index) for port in "AB")
        if cell_type == "$or":
            return any_of(self.operand(cell, port, index) for port in "AB")
        if cell_type in ("$xor", "$xnor"):
            values = [self.operand(cell, port, index) for port in "AB"]
            if "u" in values:
                return "u"
            if "x" in values:
                return "x"
            value = str(int(values[0] != values[1]))
            return invert(value) if cell_type == "$xnor" else value
        if cell_type in ONE_BIT and index > 0:
            return "0"
        if cell_type in ("$reduce_or", "$reduce_bool"):
            return any_of(self.bit(bit) for bit in connections["A"])
        if cell_type == "$reduce_and":
            return all_of(self.bit(bit) for bit in connections["A"])
        if cell_type in ("$reduce_xor", "$reduce_xnor"):
            values = self.vector(cell, "A")
            if "u" in values:
                return "u"
            if "x" in values:
                return "x"
            value = str(values.count("1") % 2)
            return invert(value) if cell_type == "$reduce_xnor" else value
        if cell_type == "$logic_not":
            return invert(any_of(self.bit(bit) for bit in connections["A"]))
        if cell_type == "$logic_and":
            return all_of(any_of(self.bit(bit) for bit in connections[port]) for port in "AB")
        if cell_type == "$logic_or":
            return any_of(any_of(self.bit(bit) for bit in connections[port]) for port in "AB")
        if cell_type in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(len(connections["A"]), len(connections["B"]))
            equal = "1"
            for position in range(width):
                first = self.operand(cell, "A", position)
                second = self.operand(cell, "B", position)
                if first in "01" and second in "01":
                    if first != second:
                        equal = "0"
                        break
                elif equal == "1" or "u" in (first, second):
                    equal = "u" if "u" in (first, second, equal) else "x"
            return equal if cell_type in ("$eq", "$eqx") else invert(equal)
        if cell_type == "$mux":
            select = self.bit(connections["S"][0])
            if select == "0":
                return self.bit(connections["A"][index])
            if select == "1":
                return self.bit(connections["B"][index])
            value = merge(self.bit(connections["A"][index]), self.bit(connections["B"][index]))
            return "u" if select == "u" and value not in "01" else value
        if cell_type == "$bwmux":
            select = self.bit(connections["S"][index])
            if select == "0":
                return self.bit(connections["A"][index])
            if select == "1":
                return self.bit(connections["B"][index])
            value = merge(self.bit(connections["A"][index]), self.bit(connections["B"][index]))
            return "u" if select == "u" and value not in "01" else value
        if cell_type == "$pmux":
            width = len(connections["A"])
            selects = self.vector(cell, "S")
            ones = [position for position, value in enumerate(selects) if value == "1"]
            open_ = [position for position, value in enumerate(selects) if value not in "01"]
            if len(ones) > 1:
                return "x"
            if ones and not open_:
                return self.bit(connections["B"][ones[0] * width + index])
            choices = [connections["B"][ones[0] * width + index]] if ones else [connections["A"][index]]
            choices += [connections["B"][position * width + index] for position in open_]
            values = [self.bit(bit) for bit in choices]
            if len(set(values)) == 1 and values[0] in "01":
                return values[0]
            return "u" if "u" in values + selects else "x"
        if cell_type == "$bmux":
            width = len(connections["Y"])
            selects = self.vector(cell, "S")
            if all(value in "01" for value in selects):
                return self.bit(connections["A"][self.number(selects, False) * width + index])
            if len(selects) > 10:
                return "u" if "u" in selects else "x"
            values = set()
            for choice in range(1 << len(selects)):
                if all(value not in "01" or int(value) == (choice >> position) & 1
                       for position, value in enumerate(selects)):
                    values.add(self.bit(connections["A"][choice * width + index]))
            if len(values) == 1 and next(iter(values)) in "01":
                return next(iter(values))
            return "u" if "u" in values or "u" in selects else "x"
        if cell_type == "$demux":
            width = len(connections["A"])
            target, position = divmod(index, width)
            selects = self.vector(cell, "S")
            if all(value in "01" for value in selects):
                return self.bit(connections["A"][position]) if self.number(selects, False) == target else "0"
            value = self.bit(connections["A"][position])
            if value == "0":
                return "0"
            return "u" if "u" in selects or value == "u" else "x"
        if cell_type in ARITHMETIC or cell_type in ("$lt", "$le", "$gt", "$ge"):
            values = {port: self.vector(cell, port) for port in ("A", "B") if port in connections}
            flat = [value for vector in values.values() for value in vector]
            if "u" in flat:
                return "u"
            if "x" in flat:
                return "x"
            signed = all(parameter(cell, f"{port}_SIGNED") for port in values)
            first = self.number(values["A"], signed)
            second = self.number(values["B"], signed) if "B" in values else 0
            if cell_type in ("$shl", "$sshl", "$shr", "$sshr"):
                first = self.number(values["A"], parameter(cell, "A_SIGNED"))
                second = self.number(values["B"], False)
            result = {
                "$add": lambda: first + second,
                "$sub": lambda: first - second,
                "$mul": lambda: first * second,
                "$neg": lambda: -first,
                "$shl": lambda: first << second,
                "$sshl": lambda: first << second,
                "$shr": lambda: (first % (1 << max(len(values["A"]), len(connections["Y"])))) >> second,
                "$sshr": lambda: first >> second,
                "$lt": lambda: int(first < second),
                "$le": lambda: int(first <= second),
                "$gt": lambda: int(first > second),
                "$ge": lambda: int(first >= second),
            }[cell_type]()
            return str((result >> index) & 1)
        self.unevaluated.add(f"{cell_type} {name}")
        return "u"

    def active(self, cell, pin, polarity):
        value = self.bit(cell["connections"][pin][0])
        if value in "01":
            return "1" if int(value) == parameter(cell, polarity, 1) else "0"
        return value

    def next_state(self, name, index):
        cell = self.netlist.cells[name]
        cell_type = cell["type"]
        connections = cell["connections"]

        def data():
            if cell_type in ("$dffe", "$adffe", "$aldffe", "$sdffe", "$dffsre", "$dlatch", "$adlatch"):
                enable = self.active(cell, "EN", "EN_POLARITY")
                if enable != "1":
                    return "u" if enable == "u" else "x"
            return self.bit(connections["D"][index])

        def override(pin, polarity, value, otherwise):
            control = self.active(cell, pin, polarity)
            if control == "1":
                return value()
            if control == "0":
                return otherwise()
            result = merge(value(), otherwise())
            return "u" if control == "u" and result not in "01" else result

        def fixed(parameter_name):
            return lambda: str((parameter(cell, parameter_name) >> index) & 1)

        if cell_type in ("$dff", "$dffe", "$dlatch"):
            return data()
        if cell_type in ("$adff", "$adffe", "$adlatch"):
            return override("ARST", "ARST_POLARITY", fixed("ARST_VALUE"), data)
        if cell_type in ("$aldff", "$aldffe"):
            return override("ALOAD", "ALOAD_POLARITY", lambda: self.bit(connections["AD"][index]), data)
        if cell_type in ("$sdff", "$sdffe"):
            return override("SRST", "SRST_POLARITY", fixed("SRST_VALUE"), data)
        if cell_type == "$sdffce":
            enable = self.active(cell, "EN", "EN_POLARITY")
            if enable != "1":
                return "u" if enable == "u" else "x"
            return override("SRST", "SRST_POLARITY", fixed("SRST_VALUE"),
                            lambda: self.bit(connections["D"][index]))
        if cell_type in ("$dffsr", "$dffsre"):
            def set_or_data():
                return override_bit("SET", "SET_POLARITY", lambda: "1", data)

            def override_bit(pin, polarity, value, otherwise):
                control = self.bit(connections[pin][index])
                if control in "01":
                    control = "1" if int(control) == parameter(cell, polarity, 1) else "0"
                if control == "1":
                    return value()
                if control == "0":
                    return otherwise()
                result = merge(value(), otherwise())
                return "u" if control == "u" and result not in "01" else result

            return override_bit("CLR", "CLR_POLARITY", lambda: "0", set_or_data)
        self.unevaluated.add(f"{cell_type} {name}")
        return "u"

    def clock_runs(self, bit, seen=()):
        # a flop behind a clock gate is cleared only while that gate passes the clock
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return "x"
        if driver[0] == "port":
            return "1"
        cell = self.netlist.cells[driver[1]]
        if self.netlist.kind(cell["type"]) != "gate" or driver[1] in seen:
            self.unevaluated.add(f"clock from {cell['type']} {driver[1]}")
            return "u"
        enable = any_of(self.bit(cell["connections"][pin][0]) for pin in GATE_ENABLES)
        if enable != "1":
            return enable
        return self.clock_runs(cell["connections"]["CLK"][0], seen + (driver[1],))

    def flop_cleared(self, name, index):
        cell = self.netlist.cells[name]
        state = self.next_state(name, index)
        if state not in "01":
            return state
        return self.clock_runs(cell["connections"]["CLK"][0])

    def gate_cleared(self, name, seen=()):
        # the outcome, with the reason when the gate is not cleared
        cell = self.netlist.cells[name]
        enable = any_of(self.bit(cell["connections"][pin][0]) for pin in GATE_ENABLES)
        if enable != "1":
            return ("u" if enable == "u" else "x"), "its enable is not 1 under the reset"
        outcome, reason = "1", ""
        for bit in cell["connections"]["GCLK"]:
            for sink in self.netlist.sinks.get(bit, []):
                if sink[0] == "port":
                    return "x", f"its clock leaves the cluster at {sink[1]}"
                target = self.netlist.cells[sink[1]]
                kind = self.netlist.kind(target["type"])
                if kind == "flop" and sink[2] == "CLK":
                    for position, q in enumerate(target["connections"]["Q"]):
                        state = self.next_state(sink[1], position)
                        if state not in "01":
                            register, index = self.netlist.register(q)
                            label = register if index is None else f"{register}[{index}]"
                            if state == "u":
                                outcome, reason = "u", f"{label} could not be decided"
                            else:
                                return "x", f"it clocks {label}, which the reset does not clear"
                elif kind == "gate" and sink[2] == "CLK" and sink[1] not in seen:
                    inner, why = self.gate_cleared(sink[1], seen + (name,))
                    if inner == "x":
                        return "x", f"it clocks {sink[1]}, and {why}"
                    if inner == "u":
                        outcome, reason = "u", why
                elif kind in ("macro", "blackbox"):
                    return "x", f"it clocks {sink[1]} ({target['type']}), which no reset clears"
                else:
                    outcome, reason = "u", f"it reaches {target['type']} {sink[1]}"
        return outcome, reason


# fan-out of one reset

def walk(netlist, source):
    previous = {source: None}
    queue = deque([source])
    endpoints = []
    while queue:
        bit = queue.popleft()
        for sink in netlist.sinks.get(bit, []):
            if sink[0] == "port":
                endpoints.append(("port", sink[1], sink[2], bit))
                continue
            _, name, pin, index = sink
            cell = netlist.cells[name]
            kind = netlist.kind(cell["type"])
            if kind == "comb":
                for reached in outputs_reached(cell, pin, index):
                    if not isinstance(reached, str) and reached not in previous:
                        previous[reached] = bit
                        queue.append(reached)
            elif kind in ("flop", "gate", "macro", "blackbox", "unknown"):
                endpoints.append((kind, name, pin, index, bit))
    return previous, endpoints


def chain(netlist, previous, bit):
    bits = []
    while bit is not None:
        bits.append(bit)
        bit = previous[bit]
    bits.reverse()

    # named nets as they are, runs of unnamed ones as the source lines of their cells
    hops = [netlist.top_name(bits[0])]
    lines = []
    for bit in bits[1:]:
        kind, hop = netlist.hop(bit)
        if kind == "line":
            if hop and hop not in lines:
                lines.append(hop)
            continue
        if lines:
            hops.append(source_list(lines))
            lines = []
        if hop != hops[-1]:
            hops.append(hop)
    if lines:
        hops.append(source_list(lines))
    return hops


def source_list(lines):
    files = defaultdict(list)
    for line in lines:
        name, number = line.rsplit(":", 1)
        files[name].append(number)
    return "[" + " ".join(f"{name}:{','.join(numbers)}" for name, numbers in files.items()) + "]"


def analyse(netlist):
    if not netlist.sync_outputs:
        raise Failure("no reset synchronizer output was found in the netlist")
    results = []
    for sync_name, bits in sorted(netlist.sync_outputs):
        if len(bits) != 1 or isinstance(bits[0], str):
            raise Failure(f"{sync_name} is not a single driven bit")
        source = bits[0]
        label = netlist.top_name(source)
        evaluator = Evaluator(netlist, source)
        previous, endpoints = walk(netlist, source)
        result = {
            "label": label, "sync": sync_name,
            "class": defaultdict(lambda: {"indices": [], "chain": None, "reason": "", "where": ""}),
            "ports": defaultdict(list), "tile": defaultdict(list), "asynchronous": defaultdict(list),
            "undecided": defaultdict(lambda: {"indices": [], "chain": None}), "cleared": 0, "flop_bits": 0, "gates": 0, "gates_cleared": 0,
        }
        flop_bits = set()
        gates = set()

        def undecided(what, why, index, via):
            group = result["undecided"][(what, why)]
            group["indices"].append(index)
            group["chain"] = group["chain"] or chain(netlist, previous, via)

        for endpoint in endpoints:
            kind = endpoint[0]
            if kind == "port":
                _, port, index, via = endpoint
                width = len(netlist.ports[port]["bits"])
                result["ports"][port].append((index if width > 1 else None, chain(netlist, previous, via)))
                continue
            _, name, pin, index, via = endpoint
            cell = netlist.cells[name]
            if kind == "unknown":
                undecided(f"{cell['type']} {name} pin {pin}", "it is an unknown cell on the path", None, via)
            elif kind == "blackbox":
                result["tile"][(cell["type"], pin)].append(name)
            elif kind == "macro":
                key = ("macro input", name, pin)
                group = result["class"][key]
                group["indices"].append(index)
                group["chain"] = group["chain"] or chain(netlist, previous, via)
                group["reason"] = f"{cell['type']} holds state that no reset clears"
            elif kind == "gate":
                if pin not in GATE_ENABLES:
                    undecided(f"{name} pin {pin}", "a reset reaches a clock-gate clock", None, via)
                    continue
                if name in gates:
                    continue
                gates.add(name)
                outcome, reason = evaluator.gate_cleared(name)
                if outcome == "1":
                    result["gates_cleared"] += 1
                elif outcome == "u":
                    undecided(f"{name} clock-gate enable", reason, None, via)
                else:
                    group = result["class"][("clock-gate enable", name.rsplit(".u_icg", 1)[0], None)]
                    group["chain"] = chain(netlist, previous, via)
                    group["reason"] = reason
            else:
                kind_name = FLOP_PINS.get(pin, "unknown pin")
                if kind_name == "asynchronous clear":
                    result["asynchronous"][netlist.register(cell["connections"]["Q"][0])[0]].append(
                        (pin, chain(netlist, previous, via)))
                    continue
                positions = range(len(cell["connections"]["Q"])) if pin in ("EN", "SRST", "CLK") else [index]
                for position in positions:
                    key = (name, position, kind_name)
                    if key in flop_bits:
                        continue
                    flop_bits.add(key)
                    register, register_index = netlist.register(cell["connections"]["Q"][position])
                    if kind_name in ("flop clock", "unknown pin"):
                        undecided(f"{register} {kind_name}", f"a reset reaches pin {pin}", register_index, via)
                        continue
                    evaluator.unevaluated.clear()
                    outcome = evaluator.flop_cleared(name, position)
                    if outcome == "1":
                        result["cleared"] += 1
                    elif outcome == "u":
                        cells = ", ".join(sorted(evaluator.unevaluated)) or "an input already found undecided"
                        undecided(f"{register} {kind_name}", f"its next state is not decided ({cells})",
                                  register_index, via)
                    else:
                        group = result["class"][(kind_name, register, None)]
                        group["indices"].append(register_index)
                        if group["chain"] is None:
                            group["chain"] = chain(netlist, previous, via)
                            group["where"] = source_line(cell.get("attributes", {})) or ""
                            group["reason"] = ("its clock gate is closed under the reset"
                                               if evaluator.next_state(name, position) in "01"
                                               else "its next state is not constant under the reset")
        result["flop_bits"] = len(flop_bits)
        result["gates"] = len(gates)
        results.append(result)
    return results


# report

def endpoint_label(kind, name, pin, indices):
    indices = [index for index in indices if index is not None]
    if kind == "macro input":
        return f"{name}.{pin}" + (index_ranges(indices) if len(indices) > 1 else "")
    return name + (index_ranges(indices) if indices else "")


def class_lines(result):
    # clock gates of one generate loop, reached the same way, share a line
    entries = []
    gates = {}
    for (kind, name, pin), group in sorted(result["class"].items(), key=lambda item: (item[0][1], item[0][0])):
        hops = group["chain"]
        loop = re.fullmatch(r"(.*)\[(\d+)\](.*)", name) if kind == "clock-gate enable" else None
        last = re.fullmatch(r"(.*)\[(\d+)\]", hops[-1]) if loop else None
        if loop and last:
            key = (loop.group(1), loop.group(3), tuple(hops[:-1]), last.group(1), group["reason"])
            if key not in gates:
                gates[key] = ([], [])
                entries.append(("gates", key))
            gates[key][0].append(int(loop.group(2)))
            gates[key][1].append(int(last.group(2)))
            continue
        label = endpoint_label(kind, name, pin, group["indices"])
        where = f" ({group['where']})" if group["where"] else ""
        entries.append(("one", (hops, f"{label}{where}", kind, group["reason"])))
    lines = []
    for form, entry in entries:
        if form == "gates":
            prefix, suffix, hops, net, reason = entry
            loop_indices, net_indices = gates[entry]
            hops = list(hops) + [net + index_ranges(net_indices)]
            label = prefix + index_ranges(loop_indices) + suffix
            count = f", {len(loop_indices)} gates" if len(loop_indices) > 1 else ""
            lines.append(f"CLASS {' > '.join(hops)} : {label}  clock-gate enable")
            lines.append(f"      because {reason}{count}")
        else:
            hops, label, kind, reason = entry
            lines.append(f"CLASS {' > '.join(hops)} : {label}  {kind}")
            lines.append(f"      because {reason}")
    return lines


def write_report(path, top, design_path, root, files, commands, blackboxes, results):
    lines = [
        f"reset paths of {top}",
        "",
        f"read {len(files)} files of {design_path} under {root}, top {top}",
        "black boxes: " + ", ".join(blackboxes) + " (a hardened macro, out of scope: the reset inputs it is "
        "reached at are listed, paths inside it are not followed)",
        "elaborated with yosys: " + "; ".join(commands),
        "",
        "A path is in the class when it runs through combinational cells only from a reset synchronizer's",
        "output to the data or enable of a flop that the same reset does not clear, or to the enable of a",
        "clock gate. A flop is cleared when its next state is constant with the reset forced low and every",
        "clock gate on its clock is open. A clock gate is cleared when its enable is 1 with the reset forced",
        "low and the reset clears every flop it clocks. Unnamed nets on a path appear as the source lines",
        "of their cells in brackets, and the enable logic that opt_dff draws out of an always block has",
        "none, so a path into it can end at the reset itself.",
        "",
        "resets",
    ]
    for result in results:
        lines.append(f"  {result['label']:<16} from {result['sync']:<26} flop inputs reached {result['flop_bits']:>5}"
                     f"  cleared {result['cleared']:>5}  clock gates reached {result['gates']:>3}"
                     f"  cleared {result['gates_cleared']:>3}")

    lines += ["", "paths in the class"]
    total = 0
    for result in results:
        total += len(result["class"])
        lines += class_lines(result)
    if not total:
        lines.append("  none")

    lines += ["", "leaves the cluster (the registers behind these ports are outside the design)"]
    ports = 0
    for result in results:
        for port, reached in sorted(result["ports"].items()):
            ports += 1
            indices = [index for index, _ in reached if index is not None]
            label = port + (index_ranges(indices) if indices else "")
            lines.append(f"PORT {' > '.join(reached[0][1])} : {label}")
    if not ports:
        lines.append("  none")

    lines += ["", "enters the tile (out of scope)"]
    tiles = 0
    for result in results:
        for (cell_type, pin), names in sorted(result["tile"].items()):
            tiles += 1
            lines.append(f"TILE {result['label']} : {cell_type}.{pin} of {len(set(names))} instances "
                         f"({', '.join(sorted(set(names)))})")
    if not tiles:
        lines.append("  none")

    lines += ["", "asynchronous clears reached (not in the class)"]
    clears = 0
    for result in results:
        for register, reached in sorted(result["asynchronous"].items()):
            clears += 1
            pins = ",".join(sorted({pin for pin, _ in reached}))
            lines.append(f"ASYNC {' > '.join(reached[0][1])} : {register} {pins}")
    if not clears:
        lines.append("  none")

    lines += ["", "undecided"]
    undecided = 0
    for result in results:
        for (what, why), group in sorted(result["undecided"].items()):
            undecided += 1
            hops = group["chain"]
            indices = [index for index in group["indices"] if index is not None]
            if indices:
                what = what.replace(" ", index_ranges(indices) + " ", 1)
            lines.append(f"UNDECIDED {' > '.join(hops)} : {what}")
            lines.append(f"      because {why}")
    if not undecided:
        lines.append("  none")

    status = 2 if undecided else (1 if total else 0)
    verdict = {0: "PASS", 1: "FAIL", 2: "UNDECIDED"}[status]
    lines += ["", f"reset paths: {verdict}, {total} in the class, {ports} output ports reached, "
                  f"{undecided} undecided"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return status, lines[-1], undecided


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--design", default="designs/pec_cluster.json",
                        help="design description with the file list, relative to --root")
    parser.add_argument("--root", default=".", help="folder the description and its files are relative to")
    parser.add_argument("--top", help="top module, by default the description's")
    parser.add_argument("--sync-module", default="pec_reset_sync")
    parser.add_argument("--blackbox", action="append", help="module read as a black box (default pec_tile)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--work", help="folder for the netlists and log, by default beside the report")
    args = parser.parse_args()

    report = Path(args.report).resolve()
    root = Path(args.root).resolve()
    design_path = Path(args.design) if Path(args.design).is_absolute() else root / args.design
    work = Path(args.work).resolve() if args.work else report.with_suffix(".work")
    blackboxes = args.blackbox or ["pec_tile"]
    report.unlink(missing_ok=True)
    try:
        try:
            macros = json.loads(design_path.read_text()).get("macros", [])
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read {design_path}: {error}")
        cells = Path(args.platform) / "lib" / "NLDM"
        # the clock gate's library, then each macro that is not read as a black box
        sequential = sorted(cells.glob("asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib"))
        if not sequential:
            raise Failure(f"no sequential cell library under {cells}")
        libraries = [str(sequential[0])] + [str(cells / f"{macro}.lib") for macro in macros if macro not in blackboxes]
        top, files, commands, named, design = elaborate(design_path, root, args.top, args.sync_module,
                                                        blackboxes, libraries, work)
        netlist = Netlist(design, top, blackboxes, named)
        results = [None]

        def run():
            try:
                results[0] = analyse(netlist)
            except Failure as error:
                results[0] = error

        # deep cones need a deep stack
        sys.setrecursionlimit(200000)
        threading.stack_size(512 * 1024 * 1024)
        thread = threading.Thread(target=run)
        thread.start()
        thread.join()
        if isinstance(results[0], Failure):
            raise results[0]
        if results[0] is None:
            raise Failure("the analysis stopped without a result")
        status, summary, undecided = write_report(report, top, args.design, root, files, commands,
                                                  blackboxes, results[0])
    except Failure as error:
        print(f"reset paths: cannot decide: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        print("reset paths: cannot decide: the script stopped on an error", file=sys.stderr)
        return 2
    print(summary)
    if undecided:
        print(f"reset paths: {undecided} could not be decided, see {args.report}", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
