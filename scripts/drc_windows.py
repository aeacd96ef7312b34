#!/usr/bin/env python3
"""Lists the DRC windows that a metal-only change's nets cross, and which sign-off DRC runs drew each.

The die is cut into as many columns and rows as 10 um windows would need, of equal size (38 by 21 of
9.777 by 9.720 um on the cluster), as the sign-off's DRC sample draws them. A net's wiring is read from the start DEF and
from the final DEF, so that a window that only lost wiring counts too. A run's drawn windows are read
from the clipped layouts in its drc folder (windowN.gds): the centre of the clip's shapes on the via layers
(V1 to V8 in ASAP7's GDS numbers) gives the window, and two clips of one run on one window stop the listing. The markers in each drawn window's report are counted. Needs KLayout's Python module."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


class InputError(Exception):
    pass


def grid(text, pitch):
    """The width and height of a window, from the DEF's die area."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise InputError("the DEF has no rectangular DIEAREA")
    x1, y1, x2, y2 = (int(v) / units for v in match.groups())
    if (x1, y1) != (0, 0):
        raise InputError("the die does not start at the origin")
    return x2 / math.ceil(x2 / pitch), y2 / math.ceil(y2 / pitch)


def crossed(path, names, pitch):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = grid(text, pitch)
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise InputError(f"{path} has no NETS section")
    windows = {}
    seen = set()
    for entry in re.findall(r"^\s*-\s.*?;\s*$", text[start.end():end.start()], re.S | re.M):
        name = entry.split()[1].replace("\\", "")
        if name not in names:
            continue
        seen.add(name)
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M\d+(?:\s+TAPER)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                                 r"(?:\(\s*(\S+)\s+(\S+)\s*\))?", entry):
            x, y = int(match.group(1)), int(match.group(2))
            x2 = x if match.group(3) in (None, "*") else int(match.group(3))
            y2 = y if match.group(4) in (None, "*") else int(match.group(4))
            for column in range(int(min(x, x2) / units // width), int(max(x, x2) / units // width) + 1):
                for row in range(int(min(y, y2) / units // height), int(max(y, y2) / units // height) + 1):
                    windows.setdefault((column, row), set()).add(name)
    return windows, seen, (width, height)


def drawn(folder, size):
    """The windows that a run's drc folder holds, with the markers in each one's report."""
    clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if not clips:
        raise InputError(f"{folder} holds no drawn windows (drc/window*.gds)")
    found = {}
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        # the via layers: their small shapes end where the clip does, and the grid's vias reach over macros
        box = db.DBox()
        for number in (21, 25, 35, 45, 55, 65, 75, 85):
            index = layout.find_layer(number, 0)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            raise InputError(f"{clip} holds no via")
        window = (int(box.center().x // size[0]), int(box.center().y // size[1]))
        report = clip[:-4] + ".lyrdb"
        if not os.path.exists(report):
            raise InputError(f"{clip} has no report {report}")
        markers = open(report).read().count("<item>")
        if window in found:
            raise InputError(f"{clip} falls on window {window}, which another clip of {folder} holds too")
        found[window] = markers
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the change starts from")
    parser.add_argument("--final", required=True, help="the DEF after the change")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders with a drc folder")
    parser.add_argument("--pitch", type=float, default=10.0)
    arguments = parser.parse_args()

    names = set(line.strip() for line in open(arguments.nets) if line.strip())
    windows = {}
    found_names = set()
    for path in (arguments.start, arguments.final):
        crossed_here, seen, size = crossed(path, names, arguments.pitch)
        found_names |= seen
        for window, nets in crossed_here.items():
            windows.setdefault(window, set()).update(nets)
    if found_names != names:
        raise InputError(f"nets in neither DEF: {', '.join(sorted(names - found_names))}")
    runs = [(folder, drawn(folder, size)) for folder in arguments.runs]
    left = 0
    for window in sorted(windows):
        column, row = window
        place = f"({column}, {row}) x {column * size[0]:.2f}-{(column + 1) * size[0]:.2f} um, " \
                f"y {row * size[1]:.2f}-{(row + 1) * size[1]:.2f} um"
        hits = [f"{os.path.basename(folder.rstrip('/'))} ({found[window]} markers)" for folder, found in runs
                if window in found]
        if not hits:
            left += 1
        print(f"window {place}, {len(windows[window])} nets: " + ("; ".join(hits) if hits else "not drawn"))
    for folder, found in runs:
        print(f"run {folder}: {len(found)} windows drawn, {sum(1 for w in windows if w in found)} of the change's")
    print(f"{len(windows)} windows crossed by the change's nets, {len(windows) - left} drawn, {left} not drawn")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)
