#!/usr/bin/env python3
"""Counts the cells of each threshold voltage in the tile's and the cluster's netlists."""

import argparse
import re
import sys

SLVT_LIMIT = 25.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"module\s+({IDENTIFIER})\s*(\(.*\))?", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire|supply0|supply1)\b", re.S)
ASSIGN = re.compile(r"assign\b", re.S)
INSTANCE = re.compile(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((\s*\..*|\s*)\)", re.S)


class InputError(Exception):
    pass


def read_netlist(path):
    """Instances by master, for each module of a structural netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    modules = {}
    current = None
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        if body == "endmodule":
            if current is None:
                raise InputError(f"{path}:{start}: endmodule outside a module")
            current = None
            continue
        match = MODULE.fullmatch(body)
        if match:
            if current is not None:
                raise InputError(f"{path}:{start}: module inside module {current}")
            current = match.group(1)
            modules[current] = {}
            continue
        if current is None:
            raise InputError(f"{path}:{start}: statement outside a module: {body[:60]}")
        if DECLARATION.match(body) or ASSIGN.match(body):
            continue
        match = INSTANCE.fullmatch(body)
        if not match:
            raise InputError(f"{path}:{start}: unparsed statement: {' '.join(body.split())[:80]}")
        master = match.group(1)
        modules[current][master] = modules[current].get(master, 0) + 1
    if current is not None:
        raise InputError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise InputError(f"{path}: no module")
    return modules


def count(instances, blocks):
    """Cells by flavour, skipping the blocks and physical cells."""
    flavours = {name: 0 for name in FLAVOURS.values()}
    skipped = 0
    for master, number in instances.items():
        if master in blocks:
            continue
        if PHYSICAL.match(master):
            skipped += number
            continue
        match = re.fullmatch(r".*_ASAP7_75t_(L|R|SL|SRAM)", master)
        if not match:
            raise InputError(f"cell {master} is of no known threshold voltage")
        flavours[FLAVOURS[match.group(1)]] += number
    return flavours, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="netlist of pec_tile")
    parser.add_argument("--cluster", required=True, help="netlist of pec_cluster")
    parser.add_argument("--tiles", type=int, default=8, help="pec_tile instances expected in the cluster")
    arguments = parser.parse_args()

    failures = []
    try:
        tile_modules = read_netlist(arguments.tile)
        cluster_modules = read_netlist(arguments.cluster)
        if "pec_tile" not in tile_modules:
            raise InputError(f"{arguments.tile}: no module pec_tile")
        if "pec_cluster" not in cluster_modules:
            raise InputError(f"{arguments.cluster}: no module pec_cluster")
        if len(tile_modules) != 1 or len(cluster_modules) != 1:
            raise InputError("each netlist must hold its level's module alone")
        macros = {m for m in cluster_modules["pec_cluster"] if m.startswith("fakeram_")}
        placed = cluster_modules["pec_cluster"].get("pec_tile", 0)
        if placed != arguments.tiles:
            raise InputError(f"{arguments.cluster}: {placed} pec_tile instances, {arguments.tiles} expected")
        tile, tile_skipped = count(tile_modules["pec_tile"], set())
        top, top_skipped = count(cluster_modules["pec_cluster"], macros | {"pec_tile"})
    except InputError as error:
        print(f"FAIL {error}")
        return 1

    whole = {name: tile[name] * placed + top[name] for name in tile}
    rows = [("pec_tile", tile), ("pec_cluster, own cells", top), (f"cluster, {placed} tiles and the top", whole)]
    print(f"{'level':<36} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SRAM':>6} {'SLVT %':>7}")
    for name, flavours in rows:
        cells = sum(flavours.values())
        if cells == 0:
            failures.append(f"{name} has no cells")
            continue
        share = 100.0 * flavours["SLVT"] / cells
        print(f"{name:<36} {cells:>8} {flavours['LVT']:>8} {flavours['RVT']:>8} {flavours['SLVT']:>8} "
              f"{flavours['SRAM']:>6} {share:>7.1f}")
        if share > SLVT_LIMIT:
            failures.append(f"{name}: SLVT is {share:.1f}% of the cells, more than {SLVT_LIMIT:.0f}%")
    if tile_skipped or top_skipped:
        print(f"note: {tile_skipped} physical cells in the tile and {top_skipped} in the top are not counted")
    for failure in failures:
        print(f"FAIL {failure}")
    print("vt mix:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
