import glob
import math
import os
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def grid(count, width, height):
    # The die's windows form the grid of columns and rows whose product is the count and whose cells are closest
    # to square.
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        score = abs(math.log((width / columns) / (height / rows)))
        if best is None or score < best[0]:
            best = (score, columns, rows)
    return best[1], best[2]


def window_centre(path):
    # A window keeps whole shapes, so straps that cross it span the die: the widest shape set that spans the
    # die's height gives the window's columns, and the tallest that spans its width gives its rows.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    die = None
    spans_x = []
    spans_y = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = box
            continue
        spans_x.append(box)
        spans_y.append(box)
    if die is None:
        sys.exit(f"{path}: no die boundary")
    columns = [box for box in spans_x if box.height() > 0.9 * die.height()]
    rows = [box for box in spans_y if box.width() > 0.9 * die.width()]
    if not columns or not rows:
        sys.exit(f"{path}: cannot find the window's extent")
    column_box = max(columns, key=lambda box: box.width())
    row_box = max(rows, key=lambda box: box.height())
    return die, column_box.center().x, row_box.center().y


def main():
    die_windows = int(sys.argv[1])
    folders = sys.argv[2:]
    covered = {}
    shape = None
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"{folder}: no DRC windows")
        drawn = set()
        for path in paths:
            die, x, y = window_centre(path)
            columns, rows = grid(die_windows, die.width(), die.height())
            shape = (columns, rows)
            drawn.add((int(x / (die.width() / columns)), int(y / (die.height() / rows))))
        new = drawn - set(covered)
        for window in drawn:
            covered.setdefault(window, folder)
        print(f"{folder}: {len(paths)} windows, {len(new)} not drawn before")

    columns, rows = shape
    print(f"together: {len(covered)} of {die_windows} windows ({columns} columns by {rows} rows)")
    print("map, north at the top ('#' drawn, '.' never drawn):")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in covered else "." for column in range(columns)))


if __name__ == "__main__":
    main()
