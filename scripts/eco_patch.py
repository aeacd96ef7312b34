#!/usr/bin/env python3
"""Finds the registers whose next state differs between a routed netlist and a new synthesized netlist,
and writes the difference as the fewest spare gates, placed on the spares nearest the registers."""

import argparse
import gzip
import itertools
import json
import math
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXACT_SUPPORT = 26
COMPARE_SUPPORT = 20

# the spare mix: role, master, input pins, function of the inputs
GATES = {
    "inv": ("INVx2_ASAP7_75t_L", ["A"], lambda a: ~a),
    "buf": ("BUFx2_ASAP7_75t_L", ["A"], lambda a: a),
    "nand": ("NAND2x1_ASAP7_75t_L", ["A", "B"], lambda a, b: ~(a & b)),
    "nor": ("NOR2x1_ASAP7_75t_L", ["A", "B"], lambda a, b: ~(a | b)),
    "xor": ("XOR2x2_ASAP7_75t_L", ["A", "B"], lambda a, b: a ^ b),
    "ao21": ("AO21x1_ASAP7_75t_L", ["A1", "A2", "B"], lambda a1, a2, b: (a1 & a2) | b),
    "oa21": ("OA21x2_ASAP7_75t_L", ["A1", "A2", "B"], lambda a1, a2, b: (a1 | a2) & b),
}
# spare instances of each role in a group
ROLES = {"inv": ["inv0", "inv1"], "buf": ["buf"], "nand": ["nand0", "nand1"], "nor": ["nor0", "nor1"],
         "xor": ["xor"], "ao21": ["ao21"], "oa21": ["oa21"]}
SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
CONSTANT_ZERO = "0"
CONSTANT_ONE = "1"


class InputError(Exception):
    pass


# liberty functions

def liberty_expression(text):
    text = text.replace("'", "")
    if text.strip() in ("0", "1"):
        return compile("-1" if text.strip() == "1" else "0", text, "eval")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!()*+&|^]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]", token) or token in "(!"
        if previous is not None and operand and (re.match(r"[A-Za-z_]", previous) or previous == ")"):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("(", ")", "^"):
            out.append(token)
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v[{token!r}]")
        else:
            raise InputError(f"cannot read liberty function {text!r}")
        previous = token
    return compile(" ".join(out), text, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
            text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = {"inputs": [], "outputs": {}, "state": None, "next": None}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = {"name": match.group(2), "direction": None, "function": None}
                    pin_depth = depth
                match_ff = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                if match_ff:
                    cell["state"] = (match_ff.group(2), match_ff.group(3))
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                if match:
                    cell["next"] = match.group(1)
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        cell["code"] = {}
        for name, function in cell["outputs"].items():
            if function and not cell["state"]:
                cell["code"][name] = liberty_expression(function)
    return cells


# netlists

def read_netlist(path, boxes):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = text.index("module ")
    body = text[start:text.index("endmodule", start)]
    inputs, outputs = [], []
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|wire|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if match:
            names = [name.strip() for name in match.group(5).split(",")]
            expanded = []
            for name in names:
                name = name.lstrip("\\").strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    expanded += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    expanded.append(name)
            if match.group(1) == "input":
                inputs += expanded
            elif match.group(1) == "output":
                outputs += expanded
            continue
        if statement.startswith("assign"):
            raise InputError(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot read {statement[:80]!r}")
        master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                parts = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                for position, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - position}]"] = part
            elif net:
                connections[pin] = net.lstrip("\\")
        instances[name] = (master, connections)
    return inputs, outputs, instances


class Network:
    """A netlist whose nets are evaluated as bit vectors over random or exhaustive leaf values."""

    def __init__(self, path, cells, boxes, constants):
        self.inputs, self.outputs, self.instances = read_netlist(path, boxes)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                if master not in boxes:
                    raise InputError(f"{path}: no library cell or box {master} for {name}")
                directions = boxes[master]
            for pin, net in connections.items():
                if cell is not None:
                    output = pin in cell["outputs"]
                else:
                    output = directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is not None and cell["state"]:
                self.registers[name] = master
        self.constants = constants
        self.memo = {}

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.constants:
            return ("port", net)
        if net in self.inputs:
            return ("port", net)
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.instances[name][0]
        cell = self.cells.get(master)
        if cell is None:
            return ("box", f"{name}/{pin}")
        if cell["state"]:
            return ("register", name)
        if not cell["code"].get(pin):
            return ("cell", f"{name}/{pin}")
        return None

    def next_state_pin(self, name):
        # the data pin of a flop, scan held off
        connections = self.instances[name][1]
        for pin in ("D",):
            if pin in connections:
                return connections[pin]
        raise InputError(f"register {name} has no D pin")


def register_polarity(cell):
    """The register's output pins as functions of its stored data (True where the pin shows the data)."""
    state, complement = cell["state"]
    held = {pin: 0 for pin in cell["inputs"]}
    held["D"] = 1
    data_inverted = (eval(liberty_expression(cell["next"]), {}, {"v": held}) & 1) == 0
    shown = {}
    for pin, function in cell["outputs"].items():
        text = (function or "").replace(" ", "")
        if text == state:
            shown[pin] = not data_inverted
        elif text == complement or text == f"!{state}":
            shown[pin] = data_inverted
        else:
            raise InputError(f"cannot read the output {pin} of a register cell: {function!r}")
    return shown


class Evaluator:
    def __init__(self, network, leaves, width_mask):
        self.network = network
        self.leaves = leaves
        self.mask = width_mask
        self.values = {}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            kind = self.network.leaf(current)
            if kind is not None:
                self.values[current] = self.leaf_value(kind, current)
                stack.pop()
                continue
            name, pin = self.network.driver[current]
            master, connections = self.network.instances[name]
            cell = self.network.cells[master]
            missing = [connections[i] for i in cell["inputs"] if i in connections and connections[i] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {i: self.values[connections[i]] if i in connections else 0 for i in cell["inputs"]}
            self.values[current] = eval(cell["code"][pin], {}, {"v": variables}) & self.mask
            stack.pop()
        return self.values[net]

    def leaf_value(self, kind, net):
        category, key = kind
        if category == "port" and key in self.network.constants:
            return self.mask if self.network.constants[key] else 0
        if category == "register":
            master = self.network.instances[key][0]
            shown = register_polarity(self.network.cells[master])
            pin = self.network.driver[net][1]
            data = self.leaves(("register", key))
            return data if shown[pin] else ~data & self.mask
        if category == "constant":
            return self.mask if key == "1'b1" else 0
        if category == "undriven":
            return 0
        if category == "cell":
            master = self.network.instances[key.split("/")[0]][0]
            if master.startswith("TIEHI"):
                return self.mask
            if master.startswith("TIELO"):
                return 0
        return self.leaves((category, key))


def structural_support(network, net, cache):
    if net in cache:
        return cache[net]
    order = [net]
    seen = {net}
    index = 0
    while index < len(order):
        current = order[index]
        index += 1
        if network.leaf(current) is not None:
            continue
        name, pin = network.driver[current]
        for input_pin in network.cells[network.instances[name][0]]["inputs"]:
            source = network.instances[name][1].get(input_pin)
            if source and source not in seen:
                seen.add(source)
                order.append(source)
    support = frozenset(network.leaf(n) for n in order if network.leaf(n) is not None)
    cache[net] = support
    return support


def bounded_support(network, net, allowed, memo):
    """The leaves of a net if they all lie in the allowed set, else None."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        kind = network.leaf(current)
        if kind is not None:
            memo[current] = frozenset([kind]) if kind in allowed else None
            stack.pop()
            continue
        name, pin = network.driver[current]
        connections = network.instances[name][1]
        sources = [connections[i] for i in network.cells[network.instances[name][0]]["inputs"] if i in connections]
        missing = [source for source in sources if source not in memo]
        if missing:
            stack.extend(missing)
            continue
        support = frozenset()
        for source in sources:
            if memo[source] is None:
                support = None
                break
            support |= memo[source]
        memo[current] = support
        stack.pop()
    return memo[net]


def random_leaves(seed):
    table = {}
    generator = random.Random(seed)

    def leaves(key):
        if key not in table:
            table[key] = generator.getrandbits(WIDTH)
        return table[key]
    return leaves


def biased_leaves(seed, bias):
    table = {}
    generator = random.Random(seed)

    def leaves(key):
        if key not in table:
            word = 0
            for position in range(WIDTH):
                if generator.random() < bias:
                    word |= 1 << position
            table[key] = word
        return table[key]
    return leaves


def set_bits(word):
    text = bin(word)[:1:-1]
    positions = []
    position = text.find("1")
    while position >= 0:
        positions.append(position)
        position = text.find("1", position + 1)
    return positions


def sampled_leaves(support, minterms):
    order = sorted(support)
    patterns = {key: 0 for key in order}
    for bit, minterm in enumerate(minterms):
        for position, key in enumerate(order):
            if (minterm >> position) & 1:
                patterns[key] |= 1 << bit

    def leaves(key):
        if key not in patterns:
            raise InputError(f"leaf {key} lies outside the support of the patch")
        return patterns[key]
    return leaves, (1 << len(minterms)) - 1


def exhaustive_leaves(support):
    order = sorted(support)
    count = 1 << len(order)
    patterns = {}
    for position, key in enumerate(order):
        block = (1 << (1 << position)) - 1
        period = 1 << (position + 1)
        word = 0
        unit = block << (1 << position)
        repeat = unit
        size = period
        while size < count:
            repeat |= repeat << size
            size *= 2
        word = repeat & ((1 << count) - 1)
        patterns[key] = word

    def leaves(key):
        if key not in patterns:
            raise InputError(f"leaf {key} lies outside the support of the exact check")
        return patterns[key]
    return leaves, (1 << count) - 1


# reading the spares and their places

def read_places(path):
    places = {}
    units = 1000
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    in_components = False
    statement = ""
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        statement += line
        if ";" not in line:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
        statement = ""
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# the search for the fewest gates

class Search:
    def __init__(self, candidates, mask):
        # candidates: list of (signature, net)
        self.mask = mask
        self.candidates = candidates

    def single(self, target):
        for signature, net in self.candidates:
            if signature == target:
                return ("net", net)
        return None

    def one_gate(self, target, avoid=()):
        mask = self.mask
        inverse = ~target & mask
        bysig = {}
        for signature, net in self.candidates:
            bysig.setdefault(signature, net)
        # buffers are never needed; an inverter
        if inverse in bysig:
            return ("inv", [bysig[inverse]])
        # xor by lookup
        for signature, net in self.candidates:
            other = target ^ signature
            if other in bysig and bysig[other] != net:
                return ("xor", [net, bysig[other]])
        # nand: both inputs cover the complement, their product lies inside it
        covering = [(s, n) for s, n in self.candidates if (inverse & ~s) == 0]
        for (first, a), (second, b) in itertools.combinations(covering, 2):
            if first & second == inverse:
                return ("nand", [a, b])
        # nor: both inputs lie inside the complement, their union fills it
        inside = [(s, n) for s, n in self.candidates if (s & target) == 0]
        for (first, a), (second, b) in itertools.combinations(inside, 2):
            if first | second == inverse:
                return ("nor", [a, b])
        # ao21: b inside the target, a1 and a2 cover what b leaves
        for third, c in self.candidates:
            if third & ~target & mask:
                continue
            rest = target & ~third
            if rest == 0:
                continue
            wide = [(s, n) for s, n in self.candidates if (rest & ~s) == 0 and n != c]
            for (first, a), (second, b) in itertools.combinations(wide, 2):
                if ((first & second) | third) == target:
                    return ("ao21", [a, b, c])
        # oa21: b covers the target, a1 or a2 fill it inside b
        for third, c in self.candidates:
            if target & ~third:
                continue
            allowed = [(s, n) for s, n in self.candidates if (s & third & ~target & mask) == 0 and n != c]
            for (first, a), (second, b) in itertools.combinations(allowed, 2):
                if ((first | second) & third) == target:
                    return ("oa21", [a, b, c])
        return None


def or_chain(target, old, candidates, mask, most=3):
    """Where the change only adds ones: the old next state joined by AO21 gates to products, each
    of two nets (no gate of its own) or of a net and a NAND, NOR or inverter over nets (one gate)."""
    if old & ~target & mask:
        return None
    missing = target & ~old & mask
    if not missing:
        return None
    terms = {}

    def offer(product, cost, build):
        if product == 0 or product & ~target & mask or not product & missing:
            return
        if product not in terms or terms[product][0] > cost:
            terms[product] = (cost, build)

    for (first, a), (second, b) in itertools.combinations_with_replacement(candidates, 2):
        offer(first & second, 0, (None, [a, b]))
    inner = []
    for (first, a), (second, b) in itertools.combinations(candidates, 2):
        inner.append((~(first & second) & mask, ("nand", [a, b])))
        inner.append((~(first | second) & mask, ("nor", [a, b])))
        inner.append((first & second, ("oa21", [a, CONSTANT_ZERO, b])))
        inner.append((first | second, ("ao21", [a, a, b])))
    for first, a in candidates:
        inner.append((~first & mask, ("inv", [a])))
    for signature, gate in inner:
        if not signature & missing:
            continue
        offer(signature, 1, (gate, None))
        for other, c in candidates:
            offer(signature & other, 1, (gate, [c]))
    items = list(terms.items())

    def cover(rest, count):
        """The cheapest list of count terms whose union holds rest, or None."""
        if count == 1:
            fitting = [item for item in items if rest & ~item[0] == 0]
            return [min(fitting, key=lambda item: item[1][0])] if fitting else None
        ranked = sorted(items, key=lambda item: (-bin(item[0] & rest).count("1"), item[1][0]))[:40]
        found = None
        for item in ranked:
            if not item[0] & rest:
                break
            others = cover(rest & ~item[0], count - 1)
            if others is not None:
                chosen = [item] + others
                if found is None or sum(t[1][0] for t in chosen) < sum(t[1][0] for t in found):
                    found = chosen
        return found

    best = None
    for count in range(1, most + 1):
        chosen = cover(missing, count)
        if chosen is not None:
            best = (count + sum(term[1][0] for term in chosen), chosen)
            break
    if best is None:
        return None
    gates = []
    previous = "@old"
    for product, (cost, (gate, nets)) in best[1]:
        if gate is None:
            inputs = nets
        else:
            gates.append(gate)
            inner_name = f"@{len(gates) - 1}"
            inputs = [inner_name, nets[0]] if nets else [inner_name, inner_name]
        gates.append(("ao21", inputs + [previous]))
        previous = f"@{len(gates) - 1}"
    return gates


def or_cubes(target, old, candidates, mask, most_literals=6):
    """Where the change only adds ones and no short chain serves: each cube of the change is grown
    greedily from nets and their complements until it lies inside the target, then built of
    NOR, inverter and AND gates (an OA21 with A2 left on its low tie) and chained to the old next
    state by AO21 gates."""
    if old & ~target & mask:
        return None
    rest = target & ~old & mask
    outside = ~target & mask
    literals = [(s, n, True) for s, n in candidates] + [(~s & mask, n, False) for s, n in candidates]
    cubes = []
    while rest:
        seed = rest & -rest
        cube = mask
        chosen = []
        while cube & outside:
            if len(chosen) == most_literals:
                return None
            best = None
            for signature, net, positive in literals:
                if not signature & seed or (net, positive) in chosen:
                    continue
                narrowed = cube & signature
                score = ((narrowed & outside).bit_count(), -(narrowed & rest).bit_count())
                if best is None or score < best[0]:
                    best = (score, signature, net, positive)
            if best is None or best[0][0] == (cube & outside).bit_count():
                return None
            cube &= best[1]
            chosen.append((best[2], best[3]))
        # drop what is not needed
        by_net = dict((n, s) for s, n in candidates)
        for literal in list(chosen):
            trial = mask
            for net, positive in chosen:
                if (net, positive) != literal:
                    signature = by_net[net]
                    trial &= signature if positive else ~signature & mask
            if not trial & outside:
                chosen.remove(literal)
                cube = trial
        cubes.append(chosen)
        rest &= ~cube
    gates = []
    previous = "@old"
    for chosen in cubes:
        signals = [net for net, positive in chosen if positive]
        negatives = [net for net, positive in chosen if not positive]
        while len(negatives) >= 2:
            gates.append(("nor", [negatives.pop(), negatives.pop()]))
            signals.append(f"@{len(gates) - 1}")
        if negatives:
            gates.append(("inv", [negatives.pop()]))
            signals.append(f"@{len(gates) - 1}")
        while len(signals) > 2:
            first, second = signals.pop(), signals.pop()
            gates.append(("oa21", [first, CONSTANT_ZERO, second]))
            signals.append(f"@{len(gates) - 1}")
        if len(signals) == 1:
            signals.append(signals[0])
        gates.append(("ao21", signals + [previous]))
        previous = f"@{len(gates) - 1}"
    return gates


def gate_value(kind, inputs):
    return GATES[kind][2](*inputs)


def solve(target, candidates, mask, depth, old=None):
    """The fewest gates that give the target: a list of (kind, input names), inner gates first."""
    search = Search(candidates, mask)
    found = search.single(target)
    if found:
        return [], found[1]
    found = search.one_gate(target)
    if found:
        return [found], None
    if old is not None:
        old_signature = dict((net, signature) for signature, net in candidates).get(old)
        chain = or_chain(target, old_signature, candidates, mask, 2) if old_signature is not None else None
        if chain:
            return [(kind, [old if name == "@old" else name for name in inputs]) for kind, inputs in chain], None
    if depth < 2:
        return None
    # two gates: each gate over the candidates becomes a candidate of the last one
    inner = []
    seen = {signature for signature, _ in candidates}
    pool = list(candidates)
    for kind in ("nand", "nor", "xor"):
        for (first, a), (second, b) in itertools.combinations(pool, 2):
            signature = gate_value(kind, [first, second]) & mask
            if signature not in seen:
                seen.add(signature)
                inner.append((signature, (kind, [a, b])))
    for signature, net in pool:
        inverse = ~signature & mask
        if inverse not in seen:
            seen.add(inverse)
            inner.append((inverse, ("inv", [net])))
    names = {}
    extended = list(candidates)
    for index, (signature, gate) in enumerate(inner):
        label = f"@inner{index}"
        names[label] = gate
        extended.append((signature, label))
    # the last gate must read one inner gate: search with the inner gates one at a time is too slow,
    # so the outer search runs once over all and the answer is unpacked
    outer = Search(extended, mask).one_gate(target)
    if outer:
        kind, inputs = outer
        gates = []
        for position, name in enumerate(inputs):
            if name in names:
                gates.append(names[name])
                inputs[position] = f"@{len(gates) - 1}"
        return gates + [(kind, inputs)], None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--boxes", nargs="*", default=[], help="Verilog files that declare the black boxes")
    parser.add_argument("--routed", required=True, help="the routed netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, for the places")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held, NAME=0|1")
    parser.add_argument("--out", required=True, help="the patch record (JSON)")
    parser.add_argument("--tcl", required=True, help="the edits, as Tcl lists for the layout script")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--avoid", nargs="*", default=[],
                        help="spare instances that the patch must not use, such as one whose pins the router cannot reach")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    boxes = {}
    for master, cell in cells.items():
        if not cell["code"] and not cell["state"] and cell["outputs"] and not master.startswith("TIE"):
            boxes[master] = {pin: "output" for pin in cell["outputs"]}
            boxes[master].update({pin: "input" for pin in cell["inputs"]})
    for path in arguments.boxes:
        text = open(path).read()
        for module, body in re.findall(r"module\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, re.S):
            boxes[module] = {}
            for direction, names in re.findall(r"(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body):
                for name in names.split(","):
                    boxes[module][name.strip()] = direction
    constants = {}
    for item in arguments.hold:
        name, value = item.split("=")
        constants[name] = int(value)

    routed = Network(arguments.routed, cells, boxes, constants)
    new = Network(arguments.new, cells, boxes, constants)

    # registers paired by name; the next state is the D pin with scan held off. Each pair is compared
    # over every value of its leaves where they are few enough, else over biased random values.
    support_cache_new = {}
    support_cache_routed = {}
    only_routed = sorted(set(routed.registers) - set(new.registers) - {n for n in routed.registers if SPARE.match(n)})
    only_new = sorted(set(new.registers) - set(routed.registers))
    differing = []
    sampled = 0
    for name in sorted(set(routed.registers) & set(new.registers)):
        routed_net = routed.next_state_pin(name)
        new_net = new.next_state_pin(name)
        support = (structural_support(routed, routed_net, support_cache_routed) |
                   structural_support(new, new_net, support_cache_new))
        if len(support) <= COMPARE_SUPPORT:
            leaves, mask = exhaustive_leaves(support)
            before = Evaluator(routed, leaves, mask).value(routed_net)
            after = Evaluator(new, leaves, mask).value(new_net)
            if before != after:
                differing.append(name)
            continue
        sampled += 1
        for bias in (0.5, 0.1, 0.9):
            leaves = biased_leaves(arguments.seed, bias)
            if Evaluator(routed, leaves, MASK).value(routed_net) != Evaluator(new, leaves, MASK).value(new_net):
                differing.append(name)
                break
    print(f"registers compared: {len(set(routed.registers) & set(new.registers))}, "
          f"{sampled} of them over random values for want of a small support")
    print(f"registers only in the routed netlist (spares aside): {len(only_routed)}")
    print(f"registers only in the new netlist: {len(only_new)}")
    for name in only_routed + only_new:
        print(f"FAIL register {name} has no partner")
    if only_routed or only_new:
        sys.exit(1)
    print(f"registers whose next state differs: {len(differing)}")
    for name in differing:
        print(f"  {name}")
    if not differing:
        print("FAIL the netlists do not differ, so there is nothing to patch")
        sys.exit(1)

    places = read_places(arguments.def_path)
    for name in arguments.avoid:
        if not SPARE.match(name) or name not in places:
            raise InputError(f"{name}, to be avoided, is not a spare of the layout")
    groups = {}
    for name, place in places.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, place)

    # candidates: nets of the routed netlist whose leaves all lie in the new cone's; a gate's output
    # becomes a candidate for the registers after it
    excluded_nets = set()
    for name, (master, connections) in routed.instances.items():
        if SPARE.match(name):
            excluded_nets.update(connections.values())
    patch_gates = []
    used = []
    free = {number: dict(members) for number, members in groups.items()}
    for register in differing:
        new_net = new.next_state_pin(register)
        old_net = routed.next_state_pin(register)
        support = structural_support(new, new_net, support_cache_new)
        if len(support) > EXACT_SUPPORT:
            print(f"FAIL {register}: {len(support)} leaves are too many for the exact check of a patch")
            sys.exit(1)
        register_place = places.get(register)
        if register_place is None:
            raise InputError(f"register {register} has no place in the DEF")
        pool = []
        memo = {}
        for net in list(routed.driver) + routed.inputs:
            if net in excluded_nets or net in constants or net.startswith("clknet") or "clk" in net:
                continue
            kind = routed.leaf(net)
            if kind is not None and kind[0] not in ("port", "register", "box"):
                continue
            if bounded_support(routed, net, support, memo):
                pool.append(net)

        # among nets of one function, the register's own data net first, then the nearest driver
        def reach(net):
            if net == old_net:
                return -1.0
            driver = routed.driver.get(net)
            if driver is None or driver[0] not in places:
                return 1e9
            return distance(places[driver[0]], register_place)
        pool.sort(key=reach)

        exact, exact_mask = exhaustive_leaves(support)
        exact_routed = Evaluator(routed, exact, exact_mask)
        target_exact = Evaluator(new, exact, exact_mask).value(new_net)
        # earlier gates serve where all their inputs lie inside this cone
        earlier = {}
        for gate in patch_gates:
            if all(n == CONSTANT_ZERO or n in earlier or bounded_support(routed, n, support, memo) for n in gate["inputs"]):
                earlier[gate["output"]] = gate

        def exact_value(net, evaluator=exact_routed, cache={}):
            if net == CONSTANT_ZERO:
                return 0
            if net in earlier:
                gate = earlier[net]
                return gate_value(gate["kind"], [exact_value(n) for n in gate["inputs"]]) & exact_mask
            return evaluator.value(net)

        # the search runs on a sample of leaf values: the points where the next state changes, some
        # random ones, and every point where an earlier answer failed the exact check
        changed = target_exact ^ exact_routed.value(old_net)
        points = set_bits(changed)
        generator = random.Random(arguments.seed)
        sample = generator.sample(points, min(len(points), 4096))
        sample += [generator.getrandbits(len(support)) for _ in range(1024)]
        print(f"{register}: {len(support)} leaves, {len(pool)} candidate nets, "
              f"next state changes at {len(points)} of {exact_mask.bit_length()} points")
        for attempt in range(20):
            leaves, sample_mask = sampled_leaves(support, sample)
            sample_routed = Evaluator(routed, leaves, sample_mask)
            sample_values = {}

            def sample_value(net):
                if net == CONSTANT_ZERO:
                    return 0
                if net in earlier:
                    gate = earlier[net]
                    return gate_value(gate["kind"], [sample_value(n) for n in gate["inputs"]]) & sample_mask
                return sample_routed.value(net)
            target = Evaluator(new, leaves, sample_mask).value(new_net)
            candidates = []
            seen = set()
            for net in pool + list(earlier) + [CONSTANT_ZERO]:
                signature = sample_value(net)
                if signature not in seen:
                    seen.add(signature)
                    candidates.append((signature, net))
            solution = solve(target, candidates, sample_mask, 2, old_net)
            if solution is None:
                # the cubes of the change grown on every leaf value, where a sample misleads
                exact_candidates = []
                exact_seen = set()
                for net in pool + list(earlier) + [CONSTANT_ZERO]:
                    signature = exact_value(net)
                    if signature not in exact_seen:
                        exact_seen.add(signature)
                        exact_candidates.append((signature, net))
                cubes = or_cubes(target_exact, exact_value(old_net), exact_candidates, exact_mask)
                if cubes:
                    solution = ([(kind, [old_net if name == "@old" else name for name in inputs])
                                 for kind, inputs in cubes], None)
            if solution is None:
                print(f"FAIL no patch found for the next state of {register}")
                sys.exit(1)
            gates, direct = solution
            if direct:
                print(f"FAIL {register}: the routed net {direct} already carries the new next state")
                sys.exit(1)
            values = []
            for kind, inputs in gates:
                resolved = [values[int(n[1:])] if n.startswith("@") and n[1:].isdigit() else exact_value(n)
                            for n in inputs]
                values.append(gate_value(kind, resolved) & exact_mask)
            wrong = values[-1] ^ target_exact
            if not wrong:
                break
            misses = set_bits(wrong)
            sample += generator.sample(misses, min(len(misses), 64))
            print(f"{register}: answer {attempt + 1} fails at {len(misses)} points, which join the sample")
        else:
            print(f"FAIL {register}: no answer passed the exact check in 20 rounds")
            sys.exit(1)

        # a gate equal to one already placed is shared
        local = []
        for position, (kind, inputs) in enumerate(gates):
            resolved = [local[int(n[1:])]["output"] if n.startswith("@") and n[1:].isdigit() else n for n in inputs]
            same = [g for g in patch_gates if g["kind"] == kind and g["inputs"] == resolved and "load" not in g]
            if same and position < len(gates) - 1:
                local.append(same[0])
                continue
            gate = {"kind": kind, "inputs": resolved, "output": f"eco_rev2_n{len(patch_gates)}", "register": register}
            patch_gates.append(gate)
            local.append(gate)
        local[-1]["load"] = f"{register}/D"
        local[-1]["replaces"] = old_net
        local = [g for position, g in enumerate(local) if g not in local[:position]]
        print(f"{register}: {len(local)} gate(s), equal to the new next state over all 2^{len(support)} leaf values: " +
              "; ".join(f"{g['output']} = {g['kind']}({', '.join(g['inputs'])})" for g in local))

    # spares: each gate goes to the free spare of its kind nearest the register that it feeds, the gates
    # that drive a register first
    assigned = {}
    # every gate is placed by the register that it feeds, so that a chain of gates stays by that register
    for gate in reversed(patch_gates):
        anchor = places[gate["register"]][:2]
        best = None
        for number, members in free.items():
            for role in ROLES[gate["kind"]]:
                if role in members and members[role][0] not in arguments.avoid:
                    reach_length = distance(members[role][1], anchor)
                    if best is None or reach_length < best[0]:
                        best = (reach_length, number, role)
        if best is None:
            print(f"FAIL no free spare for a {gate['kind']} gate")
            sys.exit(1)
        _, number, role = best
        name, place = free[number].pop(role)
        assigned[gate["output"]] = (name, place)
        gate["instance"] = name
        gate["master"] = GATES[gate["kind"]][0]
        gate["group"] = number
        gate["pins"] = dict(zip(GATES[gate["kind"]][1], gate["inputs"]))
        gate["distance_um"] = round(distance(place, anchor), 2)
        used.append(name)
        if places[name][2] != gate["master"]:
            raise InputError(f"{name} is a {places[name][2]}, not a {gate['master']}")

    for gate in patch_gates:
        print(f"{gate['instance']} ({gate['master']}, group {gate['group']}, {gate['distance_um']} um from its register): "
              f"{gate['output']} = {gate['kind']}({', '.join(gate['inputs'])})" +
              (f" -> {gate['load']}" if "load" in gate else ""))

    for name in arguments.avoid:
        print(f"spare {name} avoided, as asked")
    record = {"registers": differing, "gates": patch_gates, "used": sorted(used), "avoided": arguments.avoid,
              "new_netlist": arguments.new, "routed_netlist": arguments.routed}
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the routed and the new netlist\n")
        handle.write("set eco_gates {\n")
        for gate in patch_gates:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in gate["pins"].items())
            load = gate.get("load", "")
            handle.write(f"  {{{gate['instance']} {gate['output']} {{{pins}}} {{{load}}} {{{gate.get('replaces', '')}}}}}\n")
        handle.write("}\n")
    print(f"PASS {len(patch_gates)} spare gates for {len(differing)} registers")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
