#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Count the DRC windows that sign-off draws, and their overlap
# ============================================================================
#
# Usage: drc_windows.py LABEL FOLDER [LABEL FOLDER ...]
#
# Each FOLDER is the drc folder of one sign-off run (window*.gds, the windows
# that its DRC cut from the die). A window is identified by the centre of its
# cell shapes, or of its wire shapes if it has no cell shapes, rounded to
# 2 um. Prints the windows of each draw, the union of all draws and the
# windows that each pair of draws shares. Fails on a folder without windows
# or on a window it cannot identify. Needs the klayout Python module.

import glob
import os
import sys

import klayout.db as db

# ASAP7 GDS layers: cell layers (wells, active, gate, select) and wires
CELL_LAYERS = {1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 100}
WIRE_LAYERS = {21, 25, 30, 35, 45}


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for group in (CELL_LAYERS, WIRE_LAYERS):
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in group:
                bbox = top.dbbox_per_layer(index)
                if not bbox.empty():
                    box = box + bbox
        if not box.empty():
            centre = box.center()
            return (round(centre.x / 2) * 2, round(centre.y / 2) * 2)
    return None


def main(argv):
    if len(argv) < 2 or len(argv) % 2:
        print("usage: drc_windows.py LABEL FOLDER [LABEL FOLDER ...]", file=sys.stderr)
        return 2
    draws = {}
    for label, folder in zip(argv[0::2], argv[1::2]):
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"ERROR: {label}: no window*.gds in {folder}", file=sys.stderr)
            return 1
        keys = [window_key(path) for path in files]
        if None in keys:
            print(f"ERROR: {label}: {keys.count(None)} windows without cell or wire shapes", file=sys.stderr)
            return 1
        draws[label] = set(keys)
        print(f"{label}: {len(files)} windows, {len(draws[label])} distinct")
    print(f"union: {len(set().union(*draws.values()))} distinct windows")
    labels = list(draws)
    for i, first in enumerate(labels):
        for second in labels[i + 1:]:
            print(f"{first} and {second}: {len(draws[first] & draws[second])} shared")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
