#!/usr/bin/env python3
"""Holds a routed level's spare groups to their mix, ties, count, area and reach, and a change's spares to its record."""

import argparse
import json
import math
import os
import re
import sys

MIX = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "xor": "XOR2x2_ASAP7_75t_L",
    "dff": "DFFHQNx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "hold": "TIELOx1_ASAP7_75t_L",
}
# a group is free while each of these has at least one cell left
FUNCTIONS = {"inverter": ("inv0", "inv1"), "NAND": ("nand0", "nand1"), "NOR": ("nor0", "nor1"),
             "AO21": ("ao21",), "OA21": ("oa21",), "buffer": ("buf",), "XOR": ("xor",), "flip-flop": ("dff",)}
TIES = ("tiehi", "tielo", "hold")
SPARE_NAME = re.compile(r"spare_g(\d+)_(\w+)")
TIE_NAME = re.compile(r"spare_g\d+_tie")
REGISTER = re.compile(r"(DFF|SDF)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
NOT_LOGIC = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
ROTATED = {"W", "E", "FW", "FE"}
PLACEMENTS = {"PLACED", "FIXED", "FIRM", "COVER"}
COMPONENT_OPTIONS = PLACEMENTS | {"UNPLACED", "SOURCE", "REGION", "WEIGHT", "EEQMASTER", "HALO",
                                  "ROUTEHALO", "PROPERTY", "GENERATE", "MASKSHIFT"}


class InputError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        skip = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if skip:
                    if words == ["END", skip]:
                        skip = None
                elif words[0] == "PROPERTYDEFINITIONS":
                    skip = words[0]
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = {"pins": {}}
                elif not macro:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not pin and "class" not in cells[macro]:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cells[macro]["pins"][pin] = "INOUT"
                elif pin and words[0] == "DIRECTION":
                    cells[macro]["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in {"POWER", "GROUND"}:
                    del cells[macro]["pins"][pin]
                    pin = None
                elif pin and words == ["END", pin]:
                    pin = None
                elif words == ["END", macro]:
                    if "size" not in cells[macro] or "class" not in cells[macro]:
                        raise InputError(f"{path}: cell {macro} has no SIZE or CLASS")
                    macro = pin = None
    if not cells:
        raise InputError("no cells in the LEF files")
    return cells


def def_statements(handle, path):
    """Yields the line number, section and words of each statement of COMPONENTS and NETS, and the header lines."""
    section = None
    words = []
    start = 0
    depth = 0
    skipping = False
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if section is None:
            if re.fullmatch(r"(COMPONENTS|NETS) \d+ ;", text):
                section = text.split()[0]
            yield number, None, text.replace(";", " ; ").split()
            continue
        if not words and not skipping:
            if text == f"END {section}":
                yield number, section, ["END", section]
                section = None
                continue
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: unparsed line in {section}: {text[:60]}")
            start = number
            depth = 0
        # the wiring after a net's connections is not read, only its end
        if skipping:
            if text.endswith(";"):
                yield start, section, words
                words = []
                skipping = False
            continue
        tokens = text.replace(";", " ; ").split()
        for position, word in enumerate(tokens):
            if word == ";":
                if position != len(tokens) - 1:
                    raise InputError(f"{path}:{number}: unparsed text after a statement: {text[:60]}")
                yield start, section, words
                words = []
                break
            depth += (word == "(") - (word == ")")
            if section == "NETS" and word == "+" and depth == 0:
                words.append(word)
                if text.endswith(";"):
                    yield start, section, words
                    words = []
                else:
                    skipping = True
                break
            words.append(word)
    if section or words or skipping:
        raise InputError(f"{path}: ends inside {section or 'a statement'}")


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-" or words[1] in {"(", ")", "+"} or words[2] in {"(", ")", "+"}:
        raise InputError(f"{where}: unparsed component")
    name, master = words[1], words[2]
    place = None
    groups = []
    for word in words[3:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise InputError(f"{where}: unparsed text in component {name}")
    for group in groups:
        if not group or group[0] not in COMPONENT_OPTIONS:
            raise InputError(f"{where}: unparsed option in component {name}")
        if group[0] in PLACEMENTS:
            if len(group) < 5 or group[1] != "(" or group[4] != ")":
                raise InputError(f"{where}: unparsed placement of {name}")
            try:
                place = (int(group[2]), int(group[3]), group[5] if len(group) > 5 else "N")
            except ValueError:
                raise InputError(f"{where}: unparsed placement of {name}")
    return name, master, place


def parse_net(words, where):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{where}: unparsed net")
    name = words[1]
    pins = []
    inside = None
    for word in words[2:]:
        if inside is None:
            if word == "+":
                break
            if word == "(":
                inside = []
            elif word != "MUSTJOINPIN":
                raise InputError(f"{where}: unparsed connection of net {name}")
        elif word == ")":
            if len(inside) < 2 or (len(inside) > 2 and inside[2:] != ["+", "SYNTHESIZED"]):
                raise InputError(f"{where}: unparsed connection of net {name}")
            pins.append((inside[0], inside[1]))
            inside = None
        else:
            inside.append(word)
    if inside is not None:
        raise InputError(f"{where}: unclosed connection of net {name}")
    return name, pins


def read_def(path, keep=None):
    """Components (all, or those whose master keep accepts) and the connections of every net."""
    design = {"units": None, "die": None, "components": [], "count": 0, "nets": {}}
    declared = {}
    seen = set()
    with open_text(path) as handle:
        for number, section, words in def_statements(handle, path):
            where = f"{path}:{number}"
            if section is None:
                if words[:1] == ["UNITS"] and len(words) >= 4:
                    design["units"] = int(words[3])
                elif words[:1] == ["DIEAREA"] and len(words) >= 9:
                    design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    declared[words[0]] = int(words[1])
            elif words == ["END", section]:
                seen.add(section)
            elif section == "COMPONENTS":
                component = parse_component(words, where)
                design["count"] += 1
                if keep is None or keep(component[1]):
                    design["components"].append(component)
            else:
                name, pins = parse_net(words, where)
                design["nets"][name] = pins
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for section, count in (("COMPONENTS", design["count"]), ("NETS", len(design["nets"]))):
        if section not in seen:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != count:
            raise InputError(f"{path}: {count} entries in {section}, {declared[section]} declared")
    return design


def read_used(path):
    with open_text(path) as handle:
        try:
            record = json.load(handle)
        except ValueError as error:
            raise InputError(f"{path}: not JSON ({error})")
    used = record.get("used") if isinstance(record, dict) else None
    if not isinstance(used, list) or not all(isinstance(name, str) for name in used):
        raise InputError(f"{path}: no list \"used\" of instance names")
    # inputs that the change leaves on their group's low tie on purpose, as "0" among a gate's pins
    tied = set()
    for gate in record.get("gates", []):
        if not isinstance(gate, dict) or not isinstance(gate.get("pins", {}), dict):
            raise InputError(f"{path}: a gate of \"gates\" is not an object with \"pins\"")
        for pin, signal in gate.get("pins", {}).items():
            if signal == "0":
                if "instance" not in gate:
                    raise InputError(f"{path}: a gate with a tied pin names no instance")
                tied.add((gate["instance"], pin))
    return used, tied


def outline(cells, master, place, units):
    """Lower left corner, width and height in um."""
    width, height = cells[master]["size"]
    x, y, orientation = place
    if orientation in ROTATED:
        width, height = height, width
    return x / units, y / units, width, height


def is_logic(cells, master):
    kind = cells[master]["class"]
    return kind.startswith("CORE") and not kind.startswith(NOT_LOGIC) and not PHYSICAL.match(master)


def find_groups(components):
    """Spare groups by index, each a dict of kind to component, and the names that fit no group."""
    groups = {}
    strays = []
    for component in components:
        name = component[0]
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in MIX:
            strays.append(component)
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = component
    return groups, strays


def check_clock(name, net, nets, failures):
    if net is None:
        failures.append(f"{name} CLK is on no net")
    elif TIE_NAME.fullmatch(net):
        failures.append(f"{name} CLK is on the tie net {net}")
    elif len(nets[net]) < 2:
        failures.append(f"{name} CLK is on {net}, which has no other pin")


def check_used(name, kind, cell, nets, on_net, failures, tied=frozenset(), tie=None):
    """The nets on each pin of a spare that the change uses, which must leave no input tied but those that its
    record leaves on the group's low tie, and the output loaded."""
    pins = []
    for pin, direction in sorted(cell["pins"].items()):
        net = on_net.get((name, pin))
        pins.append((pin, net))
        if kind == "dff" and pin == "CLK":
            check_clock(name, net, nets, failures)
        elif direction == "INPUT" and (name, pin) in tied:
            if net != tie:
                failures.append(f"{name} {pin} is on {net or 'no net'}, not on {tie}, though listed as tied low")
        elif direction == "INPUT":
            if net is None:
                failures.append(f"{name} {pin} is on no net, though listed as used")
            elif TIE_NAME.fullmatch(net):
                failures.append(f"{name} {pin} is still on the tie net {net}, though listed as used")
            elif len(nets[net]) < 2:
                failures.append(f"{name} {pin} is on {net}, which has no other pin")
        elif net is None or len(nets[net]) < 2:
            failures.append(f"{name} {pin} drives no load, though listed as used")
    return pins


def check(design, cells, plan, failures, used=None, tied=frozenset()):
    units = design["units"]
    components = design["components"]
    figures = {"groups": {}}
    missing = sorted({master for _, master, _ in components} - set(cells))
    if missing:
        raise InputError(f"cells in no LEF: {', '.join(missing[:5])}")

    groups, strays = find_groups(components)
    for name, master, _ in strays:
        failures.append(f"{name} ({master}) is named like a spare but fits no group")
    spare_count = sum(len(group) for group in groups.values()) + len(strays)
    figures["spare_count"] = spare_count
    figures["group_count"] = len(groups)
    if spare_count == 0:
        failures.append("no spare cells in the DEF")
        return figures
    if len(groups) != plan["groups"]:
        failures.append(f"{len(groups)} spare groups, planned {plan['groups']}")

    # mix
    for index, group in sorted(groups.items()):
        absent = [kind for kind in MIX if kind not in group]
        if absent:
            failures.append(f"group g{index} is incomplete, it lacks {', '.join(absent)}")
        for kind, (name, master, _) in group.items():
            if master != MIX[kind]:
                failures.append(f"{name} is {master}, planned {MIX[kind]}")

    # the used list against the groups
    listed = set()
    if used is not None:
        spares = {name: (index, kind) for index, group in groups.items() for kind, (name, _, _) in group.items()}
        for name in used:
            if name in listed:
                failures.append(f"{name} is listed twice as used")
            elif name not in spares:
                failures.append(f"{name} is listed as used but is no spare cell of the DEF")
            elif spares[name][1] == "hold":
                failures.append(f"{name} holds the tie net of group g{spares[name][0]} and cannot be used")
            listed.add(name)
        figures.update(used=[], free={}, units=units, roles={
            kind: sum(kind in group for group in groups.values()) for kind in MIX if kind != "hold"})

    # ties and open outputs
    nets = design["nets"]
    on_net = {}
    for net, pins in nets.items():
        for pin in pins:
            if on_net.setdefault(pin, net) != net:
                failures.append(f"{pin[0]} {pin[1]} is on both {on_net[pin]} and {net}")
    for index, group in sorted(groups.items()):
        tie = f"spare_g{index}_tie"
        members = {name for name, _, _ in group.values()}
        # once every cell with inputs is used, the change may have removed the tie net
        needs_tie = used is None or any(kind not in TIES and name not in listed
                                        for kind, (name, _, _) in group.items())
        if tie not in nets:
            if needs_tie:
                failures.append(f"group g{index} has no tie net {tie}")
        else:
            for instance, pin in nets[tie]:
                if instance not in members:
                    failures.append(f"{tie} reaches {instance} {pin}, outside its group")
        for kind, (name, master, place) in sorted(group.items()):
            if name in listed and kind != "hold":
                figures["used"].append((name, master, place, check_used(name, kind, cells[master], nets, on_net,
                                                                         failures, tied, tie)))
                continue
            busy = False
            for pin, direction in sorted(cells[master]["pins"].items()):
                net = on_net.get((name, pin))
                if kind == "hold" and pin == "L":
                    if net != tie and needs_tie:
                        failures.append(f"{name} L drives {net or 'no net'}, not {tie}")
                elif direction == "INPUT":
                    if net != tie:
                        failures.append(f"{name} {pin} is on {net or 'no net'}, not on {tie}")
                        busy = busy or net is not None
                elif net is not None and len(nets[net]) > 1:
                    failures.append(f"{name} {pin} drives {net}, which has {len(nets[net]) - 1} more pins")
                    busy = True
            if used is None or kind == "hold":
                continue
            if busy:
                failures.append(f"{name} is in use but not listed as used")
            else:
                figures["free"].setdefault(index, set()).add(kind)

    # area
    logic_area = 0.0
    spare_area = 0.0
    for name, master, _ in components:
        if not is_logic(cells, master):
            continue
        width, height = cells[master]["size"]
        logic_area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
    share = 100 * spare_area / logic_area if logic_area else 0.0
    figures.update(spare_area=spare_area, logic_area=logic_area, share=share)
    if not plan["share_min"] <= share <= plan["share_max"]:
        failures.append(f"spare area is {share:.2f}% of the standard-cell area, planned "
                        f"{plan['share_min']:g}% to {plan['share_max']:g}%")

    # group centres
    centres = {}
    for index, group in sorted(groups.items()):
        points = []
        for name, master, place in group.values():
            if place is None:
                failures.append(f"{name} is not placed")
                continue
            x, y, width, height = outline(cells, master, place, units)
            points.append((x + width / 2, y + height / 2))
        if points:
            centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        figures["groups"][index] = {"cells": len(group), "centre": centres.get(index), "registers": 0, "reach": 0.0}

    # reach from the registers
    free_centres = {}
    if used is not None:
        figures["free_groups"] = sorted(index for index in groups if all(
            any(kind in figures["free"].get(index, ()) for kind in kinds) for kinds in FUNCTIONS.values()))
        free_centres = {index: centres[index] for index in figures["free_groups"] if index in centres}
        figures["free_worst"] = None
    registers = 0
    worst = None
    for name, master, place in components:
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        if place is None:
            failures.append(f"register {name} is not placed")
            continue
        registers += 1
        x, y, width, height = outline(cells, master, place, units)
        x, y = x + width / 2, y + height / 2
        if not centres:
            continue
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in centres.items())
        served = figures["groups"][index]
        served["registers"] += 1
        served["reach"] = max(served["reach"], distance)
        if worst is None or distance > worst[0]:
            worst = (distance, name, index)
        if free_centres:
            distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in free_centres.items())
            if figures["free_worst"] is None or distance > figures["free_worst"][0]:
                figures["free_worst"] = (distance, name, index)
    figures["registers"] = registers
    figures["worst"] = worst
    if registers == 0:
        failures.append("no registers in the DEF")
    elif worst is None:
        failures.append("no placed spare group to measure the registers by")
    elif worst[0] > plan["distance"]:
        failures.append(f"worst register distance {worst[0]:.2f} um ({worst[1]} to group g{worst[2]}), "
                        f"limit {plan['distance']:g} um")
    return figures


def usage(figures, used_path):
    units = figures["units"]
    used = sorted(figures["used"])
    names = ", ".join(name for name, _, _, _ in used) or "none"
    lines = [f"spares used: {len(used)} ({names}), listed in {used_path}"]
    if used:
        lines.append(f"{'instance':<22}{'master':<24}{'x um':>9}{'y um':>9}  {'orient':<8}nets")
        for name, master, place, pins in used:
            x, y, orientation = place or (math.nan, math.nan, "-")
            nets = ", ".join(f"{pin} {net or '(none)'}" for pin, net in pins)
            lines.append(f"{name:<22}{master:<24}{x / units:>9.3f}{y / units:>9.3f}  {orientation:<8}{nets}")
    lines.append("")

    free = {kind: sum(kind in kinds for kinds in figures["free"].values()) for kind in figures["roles"]}
    lines.append(f"spares left: {sum(free.values())} free cells of {sum(figures['roles'].values())}, "
                 "the hold cells not counted")
    lines.append(f"{'role':<7}{'master':<24}{'free':>6}{'of':>6}")
    for kind, total in figures["roles"].items():
        lines.append(f"{kind:<7}{MIX[kind]:<24}{free[kind]:>6}{total:>6}")
    taken = sorted(set(figures["groups"]) - set(figures["free_groups"]))
    functions = list(FUNCTIONS)
    lines.append(f"free groups: {len(figures['free_groups'])} of {len(figures['groups'])}, each with a free "
                 f"{', '.join(functions[:-1])} and {functions[-1]}"
                 + (f" (not free: {', '.join('g' + index for index in taken)})" if taken else ""))
    if figures.get("free_worst"):
        distance, register, index = figures["free_worst"]
        lines.append(f"worst register distance to a free group: {distance:.2f} um, {register} to group g{index} "
                     "(not judged)")
    else:
        lines.append("worst register distance to a free group: none left (not judged)")
    lines.append("")
    return lines


def summary(name, path, plan, figures, failures, used_path=None):
    lines = [f"spare cells of {name}, from {path}"]
    if "group_count" in figures:
        lines.append(f"groups: {figures['group_count']} (planned {plan['groups']}), "
                     f"spare cells: {figures['spare_count']}")
    if "share" in figures:
        lines.append(f"spare area: {figures['spare_area']:.2f} um2 of {figures['logic_area']:.2f} um2 "
                     f"standard-cell area, {figures['share']:.2f}% "
                     f"(planned {plan['share_min']:g}% to {plan['share_max']:g}%)")
    if figures.get("worst"):
        distance, register, index = figures["worst"]
        lines.append(f"registers: {figures['registers']}, worst distance to the nearest group: "
                     f"{distance:.2f} um, {register} to group g{index} (limit {plan['distance']:g} um)")
    if figures.get("groups"):
        lines.append("")
        lines.append(f"{'group':<7}{'x um':>9}{'y um':>9}{'cells':>7}{'registers':>11}{'reach um':>10}")
        for index, group in sorted(figures["groups"].items()):
            x, y = group["centre"] or (math.nan, math.nan)
            lines.append(f"{'g' + index:<7}{x:>9.2f}{y:>9.2f}{group['cells']:>7}"
                         f"{group['registers']:>11}{group['reach']:>10.2f}")
        lines.append("")
    if "free_groups" in figures:
        lines += usage(figures, used_path)
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"spare cells of {name}: {'FAIL' if failures else 'PASS'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cells, SRAMs and the tile's abstract")
    parser.add_argument("--name", required=True, help="level, for the verdict line")
    parser.add_argument("--groups", type=int, required=True, help="planned number of groups")
    parser.add_argument("--share-min", type=float, required=True, help="least spare area, percent")
    parser.add_argument("--share-max", type=float, required=True, help="most spare area, percent")
    parser.add_argument("--distance", type=float, required=True, help="longest register distance, um")
    parser.add_argument("--report", help="text report for the run record")
    parser.add_argument("--used", help="the change's record, whose list \"used\" names the spares it uses")
    arguments = parser.parse_args()
    plan = {"groups": arguments.groups, "share_min": arguments.share_min,
            "share_max": arguments.share_max, "distance": arguments.distance}
    failures = []
    figures = {}
    try:
        used, tied = read_used(arguments.used) if arguments.used is not None else (None, frozenset())
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file, keep=lambda master: not PHYSICAL.match(master))
        figures = check(design, cells, plan, failures, used, tied)
    except InputError as error:
        failures.append(str(error))
    lines = summary(arguments.name, arguments.def_file, plan, figures, failures, arguments.used)
    print("\n".join(lines))
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
