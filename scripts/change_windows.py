#!/usr/bin/env python3
"""Names the DRC windows of a sign-off run that hold a metal-only change's new wiring.

Usage: change_windows.py BASE_DEF CHANGED_DEF EDITED_NETS DRC_FOLDER
Runs with a Python that has KLayout's module (klayout.db). A window's clip keeps whole shapes, so its place
is taken from the smallest box of its cuts on one via layer.
"""
import glob
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_splice import entries, plain, read_lines  # noqa: E402

CUT_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]
REACH_UM = 0.5


def statements(entry):
    text = " ".join(line.strip() for line in entry)
    return [" ".join(part.rstrip(" ;").split()) for part in re.split(r"\+ ROUTED |\bNEW ", text)[1:]]


def points(statement):
    found = []
    previous = None
    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", statement):
        here = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        found.append(here)
        previous = here
    return found


def main():
    base_def, changed_def, edited_file, drc_folder = sys.argv[1:5]
    base = {plain(name): entry for name, entry in entries(read_lines(base_def), "NETS").items()}
    changed = {plain(name): entry for name, entry in entries(read_lines(changed_def), "NETS").items()}
    with open(edited_file) as file:
        edited = [plain(line.strip()) for line in file if line.strip()]

    # New wiring: every statement of an edited net that the base does not have
    new = []
    for name in edited:
        old = set(statements(base.get(name, [])))
        for statement in statements(changed.get(name, [])):
            if statement not in old:
                new.extend((name, x / 1000, y / 1000) for x, y in points(statement))
    if not new:
        sys.exit("ERROR the change has no new wiring")

    windows = []
    for path in glob.glob(os.path.join(drc_folder, "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        boxes = []
        for index in layout.layer_indexes():
            if (layout.get_info(index).layer, layout.get_info(index).datatype) in CUT_LAYERS:
                region = db.Region(layout.top_cell().begin_shapes_rec(index))
                if not region.is_empty():
                    boxes.append(region.bbox().to_dtype(layout.dbu))
        if not boxes:
            sys.exit(f"ERROR {path} has no cuts to place it by")
        windows.append((int(re.search(r"(\d+)\.gds$", path).group(1)), min(boxes, key=lambda box: box.area())))
    if not windows:
        sys.exit(f"ERROR no DRC windows in {drc_folder}")

    held = 0
    for number, box in sorted(windows):
        nets = sorted({name for name, x, y in new if box.left - REACH_UM <= x <= box.right + REACH_UM
                       and box.bottom - REACH_UM <= y <= box.top + REACH_UM})
        if nets:
            held += 1
            print(f"window {number} ({box.left:.1f} {box.bottom:.1f} to {box.right:.1f} {box.top:.1f} um): "
                  f"{len(nets)} nets, {' '.join(nets)}")
    print(f"{held} of {len(windows)} windows hold new wiring")


if __name__ == "__main__":
    main()
