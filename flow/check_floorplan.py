#!/usr/bin/env python3
"""Holds a placed tile and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

# the core leaves room for the clock tree and hold buffers, which come after placement
UTILIZATION_BELOW = 3.0
UTILIZATION_ABOVE = 2.0
ASPECT_RANGE = (0.8, 1.25)
CLOCK_CENTRE_TOLERANCE = 1.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
POWER_PIN_LAYER = "M6"

# first match wins
PIN_EDGES = [
    ("clk", "south"),
    ("mb_n_*", "north"),
    ("mb_e_*", "east"),
    ("mb_w_*", "west"),
    ("mb_s_*", "south"),
    ("rst_n", "south"),
    ("scan_*", "south"),
    ("tile_row", "south"),
    ("tile_col*", "south"),
    ("bc_*", "south"),
    ("stall", "south"),
    ("stall_req", "south"),
    ("busy_*", "south"),
    ("col_*", "south"),
]

SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "VIAS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID"}


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_config(path, grade, settings=None):
    settings = {} if settings is None else settings
    for number, line in enumerate(read(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        included = re.fullmatch(r"include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)", text)
        if included:
            name = included.group(1).replace("$(TILE_GRADE)", grade)
            if "$" in name:
                raise InputError(f"{path}:{number}: cannot resolve {included.group(1)}")
            read_config(os.path.join(os.path.dirname(path), name), grade, settings)
            continue
        match = re.fullmatch(r"(?:override\s+)?export\s+(\w+)\s*(\+?=)\s*(.*)", text)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {text}")
        name, operator, value = match.groups()
        settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        for line in read(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {}
            elif name and words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and "class" not in cells[name]:
                cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words == ["END", name]:
                if "size" not in cells[name] or "class" not in cells[name]:
                    raise InputError(f"{path}: cell {name} has no SIZE or CLASS")
                name = None
    if not cells:
        raise InputError("no cells in the LEF files")
    return cells


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    words = re.findall(r'"[^"]*"|[^\s;]+|;', text)
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif statement == ["END"]:
            # END of a section or of the design takes no ';'
            yield statement + [word]
            statement = []
        else:
            statement.append(word)
    if statement:
        raise InputError(f"statement without its ';': {' '.join(statement[:6])}")


def options(words, known, where):
    """Splits '+ KEY values' groups and refuses keys that are not known."""
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
        else:
            raise InputError(f"{where}: unparsed text before its options: {word}")
    for group in groups:
        if not group or group[0] not in known:
            raise InputError(f"{where}: unparsed option + {' '.join(group[:3])}")
    return groups


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "layers": set(), "power_pin_layers": set(),
              "blockages": [], "regions": {}, "groups": {}}
    section = None
    for words in statements(read(path)):
        if not words:
            continue
        head = words[0]
        where = f"{path}: {' '.join(words[:3])}"
        if section:
            if words == ["END", section]:
                section = None
            elif head != "-":
                raise InputError(f"{where}: unparsed statement in {section}")
            else:
                read_item(design, section, words[1:], where)
        elif head in SECTIONS:
            section = head
        elif head in STATEMENTS:
            if head == "UNITS":
                design["units"] = int(words[3])
            elif head == "ROW":
                design.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif head == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
        elif words == ["END", "DESIGN"]:
            design["complete"] = True
        else:
            raise InputError(f"{where}: unparsed statement")
    if not design.get("complete") or "die" not in design or "units" not in design or "rows" not in design:
        raise InputError(f"{path}: no DIEAREA, UNITS, ROW or END DESIGN")

    # the rows span the core
    rows = design["rows"]
    heights = sorted({y for _, y, _, _ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        raise InputError(f"{path}: fewer than two rows")
    design["core"] = [min(x for x, _, _, _ in rows), heights[0],
                      max(x + count * step for x, _, count, step in rows), heights[-1] + pitch]
    return design


def read_item(design, section, words, where):
    if section == "COMPONENTS":
        name, master = unescape(words[0]), words[1]
        place = None
        for group in options(words[2:], {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO",
                                           "REGION"}, where):
            if group[0] in {"PLACED", "FIXED", "COVER"}:
                place = (int(group[2]), int(group[3]), group[5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        name = unescape(words[0])
        pin = {"layers": set(), "place": None}
        for group in options(words[1:], {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "PLACED",
                                          "FIXED", "COVER"}, where):
            if group[0] == "NET":
                pin["net"] = unescape(group[1])
            elif group[0] == "USE":
                pin["use"] = group[1]
            elif group[0] == "LAYER":
                pin["layers"].add(group[1])
            elif group[0] in {"PLACED", "FIXED", "COVER"}:
                pin["place"] = (int(group[2]), int(group[3]))
        design["layers"] |= pin["layers"]
        if pin.get("use") in {"POWER", "GROUND"}:
            design["power_pin_layers"] |= pin["layers"]
        else:
            design["pins"][name] = pin
    elif section in {"NETS", "SPECIALNETS"}:
        name = unescape(words[0])
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise InputError(f"{where}: unparsed connection")
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        for group in options(words[index:], {"USE", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "SOURCE",
                                              "WEIGHT", "NONDEFAULTRULE", "SHAPE", "RECT", "POLYGON",
                                              "VIA", "PROPERTY"}, where):
            if group[0] in {"ROUTED", "FIXED", "COVER", "NOSHIELD", "RECT", "POLYGON"}:
                design["layers"].add(group[1])
            for position, word in enumerate(group):
                if word == "NEW":
                    design["layers"].add(group[position + 1])
        if section == "NETS":
            design["nets"][name] = connections
    elif section == "BLOCKAGES":
        if words[0] == "PLACEMENT":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["blockages"].append(numbers[:4])
    elif section == "REGIONS":
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        design["regions"][words[0]] = [numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4)]
    elif section == "GROUPS":
        members = [w for w in words[1:] if w != "+" and not w.isupper()]
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        design["groups"][words[0]] = (members, region)


def edge_of(place, die):
    x, y = place
    distance = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distance, key=distance.get)


def check(design, cells, settings, failures, notes):
    units = design["units"]
    die = design["die"]

    # cell area over the core that the rows span
    site_rows = design["core"]
    core_width = (site_rows[2] - site_rows[0]) / units
    core_height = (site_rows[3] - site_rows[1]) / units
    core_area = core_width * core_height
    area = 0.0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            failures.append(f"{name}: cell {component['master']} is in no LEF")
            continue
        if component["place"] is None:
            failures.append(f"{name} is not placed")
            continue
        if cell["class"].startswith("CORE SPACER"):
            continue
        area += cell["size"][0] * cell["size"][1]
        x, y, _ = component["place"]
        if not (site_rows[0] <= x and site_rows[1] <= y and x + cell["size"][0] * units <= site_rows[2] + 1
                and y + cell["size"][1] * units <= site_rows[3] + 1):
            failures.append(f"{name} lies outside the core")
        for box in design["blockages"]:
            if box[0] < x + cell["size"][0] * units and x < box[2] and box[1] < y + cell["size"][1] * units and y < box[3]:
                failures.append(f"{name} lies in a placement blockage")

    target = float(settings["TILE_UTILIZATION"])
    utilization = 100.0 * area / core_area
    notes.append(f"core {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2; cells {area:.0f} um2, "
                 f"utilization {utilization:.1f}% (target {target:.0f}, -{UTILIZATION_BELOW:.0f} to +{UTILIZATION_ABOVE:.0f})")
    if not target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE:
        failures.append(f"utilization {utilization:.1f}% is outside {target - UTILIZATION_BELOW:.0f} to "
                        f"{target + UTILIZATION_ABOVE:.0f}%")
    aspect = core_height / core_width
    notes.append(f"aspect {aspect:.2f} (height over width)")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"aspect {aspect:.2f} is not near square {ASPECT_RANGE}")

    # regions hold their groups
    for group, (members, region) in design["groups"].items():
        boxes = design["regions"].get(region, [])
        for member in members:
            for name, component in design["components"].items():
                if fnmatch.fnmatchcase(name, unescape(member)) and component["place"]:
                    x, y, _ = component["place"]
                    if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                        failures.append(f"{name} lies outside region {region} of group {group}")

    # pins on their edges
    for name, pin in sorted(design["pins"].items()):
        expected = next((edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            failures.append(f"pin {name} has no edge in the plan")
            continue
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        edge = edge_of(pin["place"], die)
        if edge != expected:
            failures.append(f"pin {name} is on the {edge} edge, planned {expected}")
    clock = design["pins"].get("clk")
    if clock and clock["place"]:
        offset = abs(clock["place"][0] - (die[0] + die[2]) / 2) / units
        notes.append(f"clk {offset:.2f} um from the centre of the south edge")
        if offset > CLOCK_CENTRE_TOLERANCE:
            failures.append(f"clk is {offset:.2f} um from the centre of the south edge")

    # layers
    for layer in sorted(design["layers"]):
        if layer not in LAYERS:
            failures.append(f"layer {layer} is used, only {LAYERS[0]} to {LAYERS[-1]} are planned")
    if design["power_pin_layers"] != {POWER_PIN_LAYER}:
        failures.append(f"power pins on {sorted(design['power_pin_layers'])}, planned {POWER_PIN_LAYER}")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(name) not in LAYERS:
            failures.append(f"{name} is {settings.get(name)}, outside {LAYERS[0]} to {LAYERS[-1]}")

    check_chains(design, cells, settings, failures, notes)


def check_chains(design, cells, settings, failures, notes):
    chains = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    spare = float(settings["SCAN_SPARE"])
    pins_on = {}
    loads = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pins_on[pin] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {(i, p): net for net, cs in design["nets"].items() for i, p in cs}
    components = design["components"]
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    spares = [n for n, c in components.items()
              if re.fullmatch(r"spare_g\d+_dff", n) and c["master"].startswith("DFFHQN")]
    others = [n for n, c in components.items()
              if c["master"].startswith(("DFF", "SDF", "DHL", "DLL")) and n not in flops and n not in spares]
    if spares:
        notes.append(f"{len(spares)} spare flip-flops stay off the chains")
    if others:
        failures.append(f"{len(others)} flops are not scan flops, such as {others[0]}")

    def follow(net):
        # the next scan input on a net, through buffer and inverter trees
        found = [i for n in spread(net, loads, net_of, components) for i, p in loads.get(n, []) if p == "SI"]
        return found[0] if len(found) == 1 else None

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for name, pin in design["pins"].items():
                if pin.get("net") == net:
                    return name
            driver = next(((i, p) for i, p in design["nets"][net]
                           if i != "PIN" and p in {"Y", "GCLK"}), None)
            if driver is None:
                return None
            source = "CLK" if driver[1] == "GCLK" else "A"
            net = net_of.get((driver[0], source))
        return None

    ports = [name for name in design["pins"] if name.startswith("scan_in[")]
    if len(ports) != chains:
        failures.append(f"{len(ports)} scan inputs, {chains} chains planned")
    stitched = set()
    lengths = []
    for chain in range(chains):
        start = pins_on.get(f"scan_in[{chain}]")
        end = pins_on.get(f"scan_out[{chain}]")
        if start is None or end is None:
            failures.append(f"chain {chain} has no scan_in or scan_out net")
            continue
        order = []
        flop = follow(start)
        while flop is not None and flop not in order:
            order.append(flop)
            out = net_of.get((flop, "QN"))
            if out == end or out is None:
                break
            reached = follow(out)
            if reached is None:
                # the last flop may reach the port through port buffers
                break
            flop = reached
        if not order:
            failures.append(f"chain {chain} reaches no scan flop")
            continue
        tail = net_of.get((order[-1], "QN"))
        if not reaches(tail, end, loads, net_of, components):
            failures.append(f"chain {chain} does not end on scan_out[{chain}]")
        roots = {clock_root(flop) for flop in order}
        if len(roots) != 1 or None in roots:
            failures.append(f"chain {chain} is clocked from {sorted(str(r) for r in roots)}")
        if len(order) > longest:
            failures.append(f"chain {chain} holds {len(order)} flops, more than {longest}")
        stitched.update(order)
        lengths.append(len(order))
    missing = flops - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if lengths:
        notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")
    if len(flops) * (1 + spare) > chains * longest:
        failures.append(f"{len(flops)} flops leave {100.0 * (chains * longest - len(flops)) / len(flops):.1f}% "
                        f"spare in {chains} chains of {longest}, {100 * spare:.0f}% planned")


def spread(net, loads, net_of, components):
    """The net and the nets behind the buffers and inverters that it drives."""
    reached = [net]
    for current in reached:
        for instance, pin in loads.get(current, []):
            if pin == "A" and components[instance]["master"].startswith(("BUF", "INV", "HB")):
                onward = net_of.get((instance, "Y"))
                if onward and onward not in reached:
                    reached.append(onward)
    return reached


def reaches(net, end, loads, net_of, components):
    return end in spread(net, loads, net_of, components)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed tile")
    parser.add_argument("--config", required=True, help="the flow's settings")
    parser.add_argument("--grade", default="800", help="the speed grade whose settings the flow includes")
    parser.add_argument("--lef", nargs="+", required=True, help="cell libraries")
    arguments = parser.parse_args()
    failures = []
    notes = []
    try:
        settings = read_config(arguments.config, arguments.grade)
        for name in ("TILE_UTILIZATION", "SCAN_CHAINS", "SCAN_MAX_LENGTH", "SCAN_SPARE",
                     "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if name not in settings:
                raise InputError(f"{arguments.config}: no {name}")
        cells = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        check(design, cells, settings, failures, notes)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
