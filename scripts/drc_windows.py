"""List the die windows that a sign-off DRC run drew, from its window GDS files.

Each window file holds the shapes of one window. The window is the cell of the
die's grid of COLUMNS x ROWS windows in which most of its shapes' centres lie.
"""
import glob
import os
import sys

import klayout.db as db

COLUMNS, ROWS = 29, 15


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    width, height = die.width() / COLUMNS, die.height() / ROWS
    counts = {}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            centre = shape.dbbox().center()
            window = (min(int(centre.x / width), COLUMNS - 1), min(int(centre.y / height), ROWS - 1))
            counts[window] = counts.get(window, 0) + 1
    if not counts:
        raise SystemExit(f"FAIL: no shapes in {path}")
    return max(counts, key=counts.get)


def main():
    seen = {}
    for folder in sys.argv[1:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            raise SystemExit(f"FAIL: no window files in {folder}")
        windows = {window_of(path) for path in files}
        new = windows - set(seen)
        for window in windows:
            seen.setdefault(window, folder)
        print(f"{folder}: {len(files)} files, {len(windows)} windows, {len(new)} new, "
              f"{len(seen)} of {COLUMNS * ROWS} so far ({100.0 * len(seen) / (COLUMNS * ROWS):.1f}%)")
    missing = sorted({(c, r) for c in range(COLUMNS) for r in range(ROWS)} - set(seen))
    print(f"windows not drawn: {len(missing)}")
    for column, row in missing:
        print(f"  column {column} row {row}")


main()
