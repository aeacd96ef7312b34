#!/usr/bin/env python3
"""Holds the placed or routed cluster and its router settings to the cluster floorplan."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import InputError, edge_of, read, read_def, read_lef, statements  # noqa: E402

ASPECT_RANGE = (1.8, 2.2)
CHANNEL_LIMIT = 8.0
CLOCK_CENTRE_TOLERANCE = 1.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = {"M8", "M9"}
KERNEL_SRAM = "fakeram_256x128"
COLUMN_MEMORY = "fakeram_256x64"

# first match wins
PIN_EDGES = [
    ("clk", "south"),
    ("rst_n", "south"),
    ("net_*", "south"),
    ("pclk", "west"),
    ("presetn", "west"),
    ("apb_*", "west"),
    ("scan_*", "north"),
]

# DEF orientation as a mirror in x, a mirror in y
FLIPS = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}


def read_pin_sides(paths, masters):
    """The mean place of each macro's signal pins, as fractions of its width and height."""
    sides = {}
    for path in paths:
        macro = pin = None
        power = False
        for line in read(path).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"] and words[1] in masters:
                macro = words[1]
                size = None
                points = []
            elif macro and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
                power = False
            elif macro and pin and words[:1] == ["USE"] and words[1] in {"POWER", "GROUND"}:
                power = True
            elif macro and pin and not power and words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(w) for w in words[1:5])
                points.append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif macro and pin and words == ["END", pin]:
                pin = None
            elif macro and words == ["END", macro]:
                if size is None or not points:
                    raise InputError(f"{path}: macro {macro} has no SIZE or no signal pin")
                sides[macro] = (sum(x for x, _ in points) / len(points) / size[0],
                                sum(y for _, y in points) / len(points) / size[1])
                macro = None
    missing = set(masters) - set(sides)
    if missing:
        raise InputError(f"no LEF pins for {', '.join(sorted(missing))}")
    return sides


def facing(fraction, orientation):
    """The edge that a macro's pins face once placed."""
    if orientation not in FLIPS:
        raise InputError(f"orientation {orientation} is not planned for a macro")
    x, y = fraction
    flip_x, flip_y = FLIPS[orientation]
    x = 1 - x if flip_x else x
    y = 1 - y if flip_y else y
    distance = {"west": x, "east": 1 - x, "south": y, "north": 1 - y}
    return min(distance, key=distance.get)


def read_signal_layers(path):
    """Layers that the wires of ordinary nets use."""
    layers = set()
    section = None
    for words in statements(read(path)):
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == section:
            section = None
        elif section == "NETS" and words[:1] == ["-"]:
            for position, word in enumerate(words):
                if word in {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"} and position + 1 < len(words):
                    layers.add(words[position + 1])
    return layers


def read_router_layers(path):
    """The signal and clock layer ranges that the router is given."""
    ranges = {}
    for line in read(path).splitlines():
        text = line.split("#", 1)[0]
        if "set_routing_layers" not in text:
            continue
        for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", text):
            ranges[kind] = (low, high)
    if "signal" not in ranges:
        raise InputError(f"{path}: no set_routing_layers -signal")
    return ranges


def check(design, cells, sides, router, signal_layers, failures, notes):
    units = design["units"]
    die = design["die"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    aspect = width / height
    notes.append(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"aspect {aspect:.3f} is outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")

    components = design["components"]

    def placed(name):
        component = components[name]
        if component["place"] is None:
            raise InputError(f"{name} is not placed")
        x, y, orientation = component["place"]
        size = cells[component["master"]]["size"]
        return x / units, y / units, size[0], size[1], orientation

    # tile array
    tiles = {}
    for name, component in components.items():
        if component["master"] == "pec_tile":
            match = re.fullmatch(r"u_tile_r([01])c([0-3])", name)
            if not match:
                failures.append(f"tile {name} is not named by row and column")
                continue
            tiles[(int(match.group(1)), int(match.group(2)))] = placed(name)
    if len(tiles) != 8:
        raise InputError(f"{len(tiles)} tiles, planned 2 x 4")
    for (row, column), (x, y, w, h, orientation) in sorted(tiles.items()):
        if orientation != "N":
            failures.append(f"u_tile_r{row}c{column} is placed {orientation}, planned R0")
    channels = []
    for row in (0, 1):
        for column in range(3):
            west, east = tiles[(row, column)], tiles[(row, column + 1)]
            if abs(west[1] - east[1]) > 1e-3:
                failures.append(f"u_tile_r{row}c{column} and u_tile_r{row}c{column + 1} are not in one row")
            channels.append((f"between columns {column} and {column + 1} in row {row}", east[0] - west[0] - west[2]))
    for column in range(4):
        south, north = tiles[(0, column)], tiles[(1, column)]
        if abs(south[0] - north[0]) > 1e-3:
            failures.append(f"u_tile_r0c{column} and u_tile_r1c{column} are not in one column")
        channels.append((f"between the rows in column {column}", north[1] - south[1] - south[3]))
    widths = [gap for _, gap in channels]
    notes.append(f"channels between tiles {min(widths):.3f} to {max(widths):.3f} um")
    for where, gap in channels:
        if gap <= 0:
            failures.append(f"tiles overlap {where}")
        elif gap > CHANNEL_LIMIT:
            failures.append(f"channel {where} is {gap:.3f} um, more than {CHANNEL_LIMIT:.0f} um")
    array_west = min(x for x, _, _, _, _ in tiles.values())
    array_south = min(y for _, y, _, _, _ in tiles.values())

    # kernel srams in the west strip, row 0's south of row 1's, pins facing east
    kernels = {}
    for name, component in components.items():
        if component["master"] == KERNEL_SRAM:
            match = re.search(r"rowctl(\d)", name)
            if not match:
                failures.append(f"kernel SRAM {name} names no row controller")
                continue
            kernels[int(match.group(1))] = (name, placed(name))
    if sorted(kernels) != [0, 1]:
        raise InputError(f"kernel SRAMs of row controllers {sorted(kernels)}, planned 0 and 1")
    for row, (name, (x, y, w, h, orientation)) in sorted(kernels.items()):
        if orientation != "FN":
            failures.append(f"kernel SRAM {name} is placed {orientation}, planned MY")
        if x + w > array_west + 1e-3:
            failures.append(f"kernel SRAM {name} is not west of the tiles")
        side = facing(sides[KERNEL_SRAM], orientation)
        if side != "east":
            failures.append(f"kernel SRAM {name} has its pins facing {side}, planned east")
    if kernels[0][1][1] >= kernels[1][1][1]:
        failures.append("kernel SRAM of row 0 is not south of that of row 1")

    # column memories under their columns, pins facing the middle of the south strip
    centre = (die[0] + die[2]) / 2 / units
    memories = {}
    for name, component in components.items():
        if component["master"] == COLUMN_MEMORY:
            match = re.search(r"colctl(\d)", name)
            if not match:
                failures.append(f"column memory {name} names no column controller")
                continue
            memories[int(match.group(1))] = (name, placed(name))
    if sorted(memories) != [0, 1, 2, 3]:
        raise InputError(f"column memories of column controllers {sorted(memories)}, planned 0 to 3")
    for column, (name, (x, y, w, h, orientation)) in sorted(memories.items()):
        tile_x, _, tile_w, _, _ = tiles[(0, column)]
        if x < tile_x - 1e-3 or x + w > tile_x + tile_w + 1e-3:
            failures.append(f"column memory {name} is not under column {column}")
        if y + h > array_south + 1e-3:
            failures.append(f"column memory {name} is not south of row 0")
        side = facing(sides[COLUMN_MEMORY], orientation)
        toward = "east" if x + w / 2 < centre else "west"
        if side != toward:
            failures.append(f"column memory {name} has its pins facing {side}, planned {toward}")

    # ports by interface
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
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                failures.append(f"pin {name} is on {layer}, signals are planned on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    clock = design["pins"].get("clk")
    if clock and clock["place"]:
        offset = abs(clock["place"][0] - (die[0] + die[2]) / 2) / units
        notes.append(f"clk {offset:.2f} um from the centre of the south edge")
        if offset > CLOCK_CENTRE_TOLERANCE:
            failures.append(f"clk is {offset:.2f} um from the centre of the south edge")

    # signals up to M7, M8 and M9 for supply only
    for layer in sorted(signal_layers - set(SIGNAL_LAYERS)):
        failures.append(f"signal wires on {layer}, planned {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    if not design["power_pin_layers"] or not design["power_pin_layers"] <= POWER_LAYERS:
        failures.append(f"supply pins on {sorted(design['power_pin_layers'])}, planned on {sorted(POWER_LAYERS)}")
    notes.append(f"signal wires on {', '.join(sorted(signal_layers)) or 'no layer yet'}")
    for kind, (low, high) in sorted(router.items()):
        notes.append(f"router {kind} layers {low} to {high}")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            failures.append(f"router {kind} layers {low} to {high}, planned within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    # the top's own cells over the core left free by the blocks
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    blocks = 0.0
    logic = 0.0
    for component in components.values():
        cell = cells[component["master"]]
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            blocks += area
        elif not cell["class"].startswith("CORE SPACER"):
            logic += area
    if core_area > blocks:
        notes.append(f"top cells {logic:.0f} um2 in {core_area - blocks:.0f} um2 left by the blocks, "
                     f"utilization {100 * logic / (core_area - blocks):.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed cluster")
    parser.add_argument("--lef", nargs="+", required=True, help="cells, SRAMs and the tile's abstract")
    parser.add_argument("--router", required=True, help="the router's script, with set_routing_layers")
    arguments = parser.parse_args()
    failures = []
    notes = []
    try:
        router = read_router_layers(arguments.router)
        cells = read_lef(arguments.lef)
        for master in ("pec_tile", KERNEL_SRAM, COLUMN_MEMORY):
            if master not in cells:
                raise InputError(f"no LEF for {master}")
        sides = read_pin_sides(arguments.lef, {KERNEL_SRAM, COLUMN_MEMORY})
        design = read_def(arguments.def_file)
        missing = {c["master"] for c in design["components"].values()} - set(cells)
        if missing:
            raise InputError(f"cells in no LEF: {', '.join(sorted(missing)[:5])}")
        signal_layers = read_signal_layers(arguments.def_file)
        check(design, cells, sides, router, signal_layers, failures, notes)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("cluster floorplan check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
