#!/usr/bin/env python3
"""Split one level's sign-off power into cell classes and macros."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.005
TILE_TOLERANCE_MW = 0.01

CLASSES = [
    ("clock", "clock tree"),
    ("gate", "clock gates"),
    ("register", "registers"),
    ("logic", "logic"),
    ("hold", "hold buffers"),
    ("spare", "spares"),
    ("physical", "fill, tap and decap"),
]

REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Failure(Exception):
    pass


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path} line 1: header is not {' '.join(HEADER)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                raise Failure(f"{path} line {number}: cannot parse {' '.join(fields[2:])!r} as watts")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path} line {number}: {fields[0]} total is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_figures(path, names):
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: cannot parse ({error.msg}, line {error.lineno})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    values = {}
    for name in names:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: no figure {name}")
        values[name] = float(value)
    return values


def read_clock_cells(path):
    clock, sequential = set(), set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            (clock if fields[1] == "clock" else sequential).add(fields[2])
    if "SCRIPT FINISHED" not in lines:
        raise Failure(f"{path}: the run did not finish")
    if not clock:
        raise Failure(f"{path}: no cell drives a clock")
    return clock, sequential


def read_added_power(path):
    # included files are named from the project's root, one folder above the configuration
    root = Path(path).resolve().parent.parent
    added = {}
    seen = set()

    def visit(file):
        if file in seen:
            return
        seen.add(file)
        try:
            data = tomllib.loads(Path(file).read_text())
        except OSError as error:
            raise Failure(f"cannot read {file}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{file}: cannot parse ({error})")
        for included in data.get("include", []):
            visit(str(root / included))
        added.update(data.get("power", {}).get("macro_mw", {}))

    visit(path)
    return added


def cell_class(instance, cell, clock_cells, sequential_cells):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if instance.startswith("hold"):
        return "hold"
    if instance.startswith("spare_"):
        return "spare"
    if cell.startswith("ICG"):
        return "gate"
    if instance.startswith("clkbuf_") or instance in clock_cells:
        return "clock"
    if instance in sequential_cells or REGISTER_CELL.match(cell):
        return "register"
    return "logic"


def empty_row(label, count=0):
    return {"row": label, "count": count, "internal_mw": 0.0, "switching_mw": 0.0,
            "leakage_mw": 0.0, "added_mw": 0.0, "total_mw": 0.0}


def add_to(row, internal, switching, leakage, total):
    row["count"] += 1
    row["internal_mw"] += internal
    row["switching_mw"] += switching
    row["leakage_mw"] += leakage
    row["total_mw"] += total


def format_mw(value):
    return "-" if value is None else f"{value:.4f}"


def write_table(rows, notes, lines):
    with_added = any(row.get("kind") for row in rows)
    columns = ["count", "internal", "switching", "dynamic", "leakage", "added", "total"]
    if not with_added:
        columns.remove("added")
    width = max(len(row["row"]) for row in rows) + 2
    lines.append(f"{'row':<{width}}" + "".join(f"{column:>11}" for column in columns))
    for row in rows:
        if row["row"] == "":
            lines.append("")
            continue
        dynamic = None
        if row["internal_mw"] is not None:
            dynamic = row["internal_mw"] + row["switching_mw"]
        cells = [str(row["count"]), format_mw(row["internal_mw"]), format_mw(row["switching_mw"]), format_mw(dynamic),
                 format_mw(row["leakage_mw"]), format_mw(row["added_mw"]), format_mw(row["total_mw"])]
        if not with_added:
            del cells[5]
        lines.append(f"{row['row']:<{width}}" + "".join(f"{cell:>11}" for cell in cells))
    lines.append("")
    lines.append("power in mW at TT with the workload's activity, dynamic being internal plus switching")
    if with_added:
        lines.append("added: the power that the configuration states for a macro on top of its Liberty power")
    lines.extend(notes)


def split(args):
    folder = Path(args.signoff)
    names = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    figures = read_figures(folder / "report.json", names)
    if figures["power_mw"] <= 0:
        raise Failure(f"{folder / 'report.json'}: power_mw is {figures['power_mw']}")
    table = read_table(folder / "power" / "instances.tsv")
    clock_cells, sequential_cells = read_clock_cells(folder / "power" / "clocks.log")
    failures = []
    notes = []

    # standard cells by class, macros by instance
    classes = {key: empty_row(label) for key, label in CLASSES}
    macros = {}
    for instance, cell, internal, switching, leakage, total in table:
        if "_ASAP7_" in cell:
            add_to(classes[cell_class(instance, cell, clock_cells, sequential_cells)],
                   internal, switching, leakage, total)
        else:
            macros.setdefault(cell, []).append((instance, internal, switching, leakage, total))

    # the table's own sums against the figures drawn from it
    for column, name in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
        summed = sum(row[column] for row in table)
        if abs(summed - figures[name]) > SUM_TOLERANCE * max(figures[name], 1e-6):
            failures.append(f"instances.tsv sums to {summed:.4f} mW of {name}, report.json gives {figures[name]:.4f} mW")

    # macros: stated power on top of Liberty's, tiles at their own run's figure
    added = read_added_power(args.config) if args.config else {}
    tiles = macros.pop(args.tile_cell, [])
    rows_macro = []
    for cell in sorted(macros):
        extra = float(added.get(cell, 0.0))
        for instance, internal, switching, leakage, total in sorted(macros[cell]):
            rows_macro.append({"row": instance, "count": 1, "kind": cell, "internal_mw": internal,
                               "switching_mw": switching, "leakage_mw": leakage, "added_mw": extra,
                               "total_mw": total + extra})
    sram_mw = sum(row["total_mw"] for row in rows_macro)
    for cell in sorted(macros):
        if cell not in added:
            notes.append(f"{cell} has no stated power in the configuration, so only its Liberty power counts")
    if rows_macro and args.stated_sram_mw is not None:
        notes.append(f"SRAMs: {sram_mw:.4f} mW as counted, {args.stated_sram_mw:.4f} mW as stated "
                     f"({sram_mw - args.stated_sram_mw:+.4f} mW)")

    own_mw = figures["power_mw"] - figures["macro_power_mw"]
    if tiles:
        if any(abs(entry[4]) > 0 for entry in tiles):
            failures.append(f"{args.tile_cell} instances carry power in instances.tsv, so the tiles would count twice")
        tile_mw = (figures["macro_power_mw"] - sram_mw) / len(tiles)
        parts = {"internal_mw": None, "switching_mw": None, "leakage_mw": None}
        if args.tile_report:
            tile_figures = read_figures(args.tile_report, ["power_mw", "internal_power_mw",
                                                           "switching_power_mw", "leakage_power_mw"])
            if tile_figures["power_mw"] <= 0:
                raise Failure(f"{args.tile_report}: power_mw is {tile_figures['power_mw']}")
            difference = tile_mw - tile_figures["power_mw"]
            notes.append(f"{args.tile_cell}: {tile_mw:.4f} mW a tile from the cluster's macro power, "
                         f"{tile_figures['power_mw']:.4f} mW in {args.tile_report} ({difference:+.4f} mW)")
            if abs(difference) > TILE_TOLERANCE_MW:
                failures.append(f"a tile counts {tile_mw:.4f} mW in the cluster, its own report gives "
                                f"{tile_figures['power_mw']:.4f} mW, {abs(difference):.4f} mW apart "
                                f"(limit {TILE_TOLERANCE_MW} mW)")
            # the tile's own split, scaled onto the figure that the cluster counts
            scale = tile_mw / tile_figures["power_mw"]
            parts = {"internal_mw": tile_figures["internal_power_mw"] * scale,
                     "switching_mw": tile_figures["switching_power_mw"] * scale,
                     "leakage_mw": tile_figures["leakage_power_mw"] * scale}
        for instance, *_ in sorted(tiles):
            rows_macro.append({"row": instance, "count": 1, "kind": args.tile_cell, **parts,
                               "added_mw": None if parts["internal_mw"] is None else 0.0,
                               "total_mw": tile_mw})

    # rows, subtotals and totals
    rows = [classes[key] for key, _ in CLASSES]
    cells_total = empty_row("standard cells", sum(row["count"] for row in rows))
    for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw"):
        cells_total[key] = sum(row[key] for row in rows)
    output = rows + [cells_total]
    if rows_macro:
        output.append(empty_row(""))
        output.extend(rows_macro)
        for kind in sorted({row["kind"] for row in rows_macro}):
            members = [row for row in rows_macro if row["kind"] == kind]
            subtotal = empty_row(f"{kind} ({len(members)})", len(members))
            for key in ("internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw"):
                values = [row[key] for row in members]
                subtotal[key] = None if None in values else sum(values)
            output.append(subtotal)
    total = empty_row("total", cells_total["count"] + len(rows_macro))
    for key in ("internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw"):
        values = [row[key] for row in [cells_total] + rows_macro]
        total[key] = None if None in values else sum(values)
    output.append(empty_row(""))
    output.append(total)

    if classes["physical"]["total_mw"] > 0:
        failures.append(f"fill, tap and decap cells draw {classes['physical']['total_mw']:.6f} mW")
    deviation = (total["total_mw"] - figures["power_mw"]) / figures["power_mw"]
    if abs(deviation) > SUM_TOLERANCE:
        failures.append(f"rows sum to {total['total_mw']:.4f} mW, report.json gives {figures['power_mw']:.4f} mW "
                        f"({100 * deviation:+.2f}%, limit {100 * SUM_TOLERANCE:.1f}%)")

    # release limits
    if args.max_top_mw is not None and own_mw > args.max_top_mw:
        failures.append(f"top's own power {own_mw:.4f} mW, limit {args.max_top_mw:g} mW")
    if args.max_mw is not None and figures["power_mw"] > args.max_mw:
        failures.append(f"total power {figures['power_mw']:.4f} mW, limit {args.max_mw:g} mW")

    summary = {
        "power_mw": figures["power_mw"],
        "macro_power_mw": figures["macro_power_mw"],
        "top_own_mw": own_mw,
        "standard_cell_leakage_mw": cells_total["leakage_mw"],
        "standard_cell_dynamic_mw": cells_total["internal_mw"] + cells_total["switching_mw"],
        "rows_sum_mw": total["total_mw"],
    }
    return output, summary, notes, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="level, for the verdict line")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw adds to the macros")
    parser.add_argument("--tile-cell", default="pec_tile")
    parser.add_argument("--tile-report", help="the tile's own report.json, to check the figure counted a tile")
    parser.add_argument("--stated-sram-mw", type=float, help="the SRAMs' power as the specification states it")
    parser.add_argument("--max-top-mw", type=float)
    parser.add_argument("--max-mw", type=float)
    parser.add_argument("--out", required=True, help="report path without suffix (.txt, .csv and .json)")
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"power split of {args.name}, from {args.signoff} (written by scripts/power_split.py)", ""]
    record = {"generator": "scripts/power_split.py", "name": args.name, "signoff": args.signoff}
    try:
        rows, summary, notes, failures = split(args)
    except Failure as error:
        rows, summary, notes, failures = [], {}, [], [str(error)]
    if rows:
        write_table(rows, notes, lines)
        lines.append("")
        lines.append(f"top's own power (power_mw less macro_power_mw): {summary['top_own_mw']:.4f} mW")
        lines.append(f"standard cells: {summary['standard_cell_dynamic_mw']:.4f} mW dynamic, "
                     f"{summary['standard_cell_leakage_mw']:.4f} mW leakage")
        lines.append(f"rows: {summary['rows_sum_mw']:.4f} mW, report.json power_mw: {summary['power_mw']:.4f} mW")
        with open(out.with_suffix(".csv"), "w", newline="") as handle:
            handle.write(f"# written by scripts/power_split.py from {args.signoff}\n")
            writer = csv.writer(handle)
            writer.writerow(["row", "count", "internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw"])
            for row in rows:
                if row["row"]:
                    writer.writerow([row["row"], row["count"]] + [
                        "" if row[key] is None else f"{row[key]:.6f}"
                        for key in ("internal_mw", "switching_mw", "leakage_mw", "added_mw", "total_mw")])
        record.update(summary)
        record["rows"] = [row for row in rows if row["row"]]
        record["notes"] = notes
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"power split of {args.name}: {verdict}")
    record["failures"] = failures
    record["verdict"] = verdict
    out.with_suffix(".json").write_text(json.dumps(record, indent=1) + "\n")
    out.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
