import functools
import glob
import hashlib
import json
import math
import os
import re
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


def drawn_windows(folder, columns, rows):
    drawn = set()
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        die, x, y = window_centre(path)
        drawn.add((int(x / (die.width() / columns)), int(y / (die.height() / rows))))
    return drawn


def rerouted_nets(path):
    """The nets that the fix rerouted, as its route report lists them."""
    nets = []
    listing = False
    with open(path) as report:
        for line in report:
            if line.startswith("touched nets rerouted "):
                listing = True
            elif listing and line.startswith("  "):
                nets.append(line.split()[0])
            elif listing:
                break
    return nets


def net_boxes(path, names):
    """Every wire segment, via and patch of the named nets, as boxes in um, and the die."""
    wanted = set(names)
    boxes = {name: [] for name in names}
    units = die = None
    section = net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "NETS":
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                break
            elif section and words[0] == "-":
                net = words[1] if words[1] in wanted else None
            elif section and net and words[0] in ("+", "NEW"):
                text = line.replace("(", " ( ").replace(")", " ) ")
                last = None
                for group, rect in re.findall(r"\(([^()]*)\)(\s*RECT\s*\([^()]*\))?", text):
                    values = group.split()
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if rect:
                        left, bottom, right, top = (int(value) for value in re.findall(r"-?\d+", rect))
                        boxes[net].append((x + left, y + bottom, x + right, y + top))
                    elif last is None:
                        boxes[net].append((x, y, x, y))
                    else:
                        boxes[net].append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
                    last = (x, y)
    if units is None or die is None:
        sys.exit(f"{path}: no units or die area")
    scale = 1.0 / units
    return {name: [tuple(value * scale for value in box) for box in found] for name, found in boxes.items()}, \
        [value * scale for value in die]


def die_window_count(folder):
    with open(os.path.join(folder, "report.json")) as report:
        notes = json.load(report)["checks"].get("drc", {}).get("notes", [])
    for note in notes:
        match = re.search(r"of the die's (\d+) windows", note)
        if match:
            return int(match.group(1))
    return None


@functools.lru_cache(maxsize=None)
def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


@functools.lru_cache(maxsize=None)
def undated_digest(path):
    """The GDS's digest with the dates of its library and cell headers (BGNLIB, BGNSTR) left out."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        record = data[offset:offset + length]
        if record[2] in (0x01, 0x05):
            record = record[:4] + bytes(len(record) - 4)
        digest.update(record)
        offset += length
    return digest.hexdigest()


def judged(folder, gds):
    """Whether sign-off's drc in FOLDER passed on GDS: on this very file, or on a GDS that the run's own build still
    holds, with the digest that the run read, and that differs from this one only in its headers' dates. Gives the
    verdict and the reason."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        return False, f"{folder} has no report"
    with open(path) as report:
        run = json.load(report)
    status = run["checks"].get("drc", {}).get("status")
    if status != "pass":
        return False, f"{folder}: drc is {status or 'not run'}"
    inputs = run.get("inputs", {})
    if sha256(gds) in inputs.values():
        return True, f"{folder}: drc passed on this GDS"
    # A run's inputs are named from its project's root, the folder above build/signoff/NAME.
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(folder))))
    for name, digest in inputs.items():
        if not name.endswith(".gds"):
            continue
        earlier = os.path.join(root, name)
        if os.path.exists(earlier) and sha256(earlier) == digest and undated_digest(earlier) == undated_digest(gds):
            return True, f"{folder}: drc passed on {earlier}, which differs from this GDS only in its headers' dates"
    return False, f"{folder} judged another GDS than {gds}"


def check_nets(layout_def, route_report, gds, folders):
    # A draw counts only where sign-off's drc passed on this GDS, or on one that differs from it only in dates.
    faults = []
    usable = []
    total = None
    for folder in folders:
        passed, reason = judged(folder, gds)
        if not passed:
            faults.append(reason)
        else:
            if "only in its headers' dates" in reason:
                print(reason)
            usable.append(folder)
            total = total or die_window_count(folder)
    if total is None:
        print(f"CHECK eco_drc_windows: no passing draw on {gds} gives the die's windows: FAIL")
        for fault in faults:
            print(f"FAULT {fault}")
        return 2

    nets, boxes, die, (columns, rows), crossed = crossed_windows(layout_def, route_report, total)
    step_x, step_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    unwired = [net for net in nets if not boxes[net]]

    drawn = {folder: drawn_windows(folder, columns, rows) for folder in usable}
    print(f"{len(nets)} rerouted nets, {len(unwired)} without wire ({' '.join(unwired) or 'none'}), "
          f"crossing {len(crossed)} of the die's {total} windows ({columns} columns by {rows} rows of "
          f"{step_x:.3f} by {step_y:.3f} um)")
    for folder in usable:
        print(f"{folder}: {len(drawn[folder])} windows drawn, {len(drawn[folder] & crossed.keys())} of them crossed")
    print(f"{'column':>6} {'row':>4} {'window (um)':>28}  drawn by / nets")
    missed = []
    for column, row in sorted(crossed):
        by = [folder for folder in usable if (column, row) in drawn[folder]]
        if not by:
            missed.append((column, row))
        box = f"{die[0] + column * step_x:.2f} {die[1] + row * step_y:.2f} " \
              f"{die[0] + (column + 1) * step_x:.2f} {die[1] + (row + 1) * step_y:.2f}"
        print(f"{column:6d} {row:4d} {box:>28}  {os.path.basename(by[0]) if by else 'NOT DRAWN'} / "
              f"{' '.join(sorted(crossed[(column, row)]))}")
    for fault in faults:
        print(f"FAULT {fault}")
    # Only undrawn windows call for another draw: a failed draw or an empty list ends the search.
    verdict = "FAIL" if missed or faults or not crossed else "PASS"
    print(f"CHECK eco_drc_windows: {len(crossed) - len(missed)} of {len(crossed)} windows that the rerouted nets cross "
          f"were drawn by {len(usable)} passing draws, {len(missed)} not drawn, {len(faults)} faults: {verdict}")
    return 2 if faults or not crossed else 1 if missed else 0


def crossed_windows(layout_def, route_report, total):
    nets = rerouted_nets(route_report)
    boxes, die = net_boxes(layout_def, nets)
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = grid(total, width, height)
    step_x, step_y = width / columns, height / rows
    crossed = {}
    for net, found in boxes.items():
        for left, bottom, right, top in found:
            for column in range(int((left - die[0]) / step_x), int((right - die[0]) / step_x) + 1):
                for row in range(int((bottom - die[1]) / step_y), int((top - die[1]) / step_y) + 1):
                    crossed.setdefault((min(column, columns - 1), min(row, rows - 1)), set()).add(net)
    return nets, boxes, die, (columns, rows), crossed


def check_gain(layout_def, route_report, total, new, folders):
    """Whether a draw whose windows are cut adds a crossed window that the earlier draws left out."""
    _, _, _, (columns, rows), crossed = crossed_windows(layout_def, route_report, total)
    earlier = set().union(*(drawn_windows(folder, columns, rows) for folder in folders))
    added = sorted((drawn_windows(new, columns, rows) & crossed.keys()) - earlier)
    print(f"{new}: adds {len(added)} undrawn windows {' '.join(f'{column},{row}' for column, row in added)}")
    return 0 if added else 1


def window_wire(layout_def, total, windows):
    """The routed signal wire in each named window of the die, special nets left out, beside the median window's."""
    names = []
    listing = False
    with open(layout_def) as layout:
        for line in layout:
            words = line.split()
            if words and words[0] == "NETS":
                listing = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif listing and words and words[0] == "-":
                names.append(words[1])
    boxes, die = net_boxes(layout_def, names)
    columns, rows = grid(total, die[2] - die[0], die[3] - die[1])
    step_x, step_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    wire = {(column, row): 0.0 for column in range(columns) for row in range(rows)}
    for found in boxes.values():
        for left, bottom, right, top in found:
            length = (right - left) + (top - bottom)
            # A segment's length is shared among the windows along it, in steps of at most 1 um.
            steps = max(1, int(length))
            for step in range(steps):
                x = left + (right - left) * (step + 0.5) / steps
                y = bottom + (top - bottom) * (step + 0.5) / steps
                window = (min(int((x - die[0]) / step_x), columns - 1), min(int((y - die[1]) / step_y), rows - 1))
                wire[window] += length / steps
    ranked = sorted(wire, key=wire.get, reverse=True)
    print(f"{layout_def}: {columns} columns by {rows} rows, median window {wire[ranked[len(ranked) // 2]]:.0f} um "
          f"of signal wire")
    for column, row in windows:
        print(f"window {column},{row}: {wire[(column, row)]:.0f} um, "
              f"rank {ranked.index((column, row)) + 1} of {len(ranked)}")
    return 0


def main():
    if sys.argv[1] == "judged":
        passed, reason = judged(sys.argv[2], sys.argv[3])
        print(("taken: " if passed else "not taken: ") + reason)
        sys.exit(0 if passed else 1)
    if sys.argv[1] == "wire":
        sys.exit(window_wire(sys.argv[2], int(sys.argv[3]),
                             [tuple(int(value) for value in word.split(",")) for word in sys.argv[4:]]))
    if sys.argv[1] == "gain":
        sys.exit(check_gain(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5], sys.argv[6:]))
    if sys.argv[1] == "nets":
        sys.exit(check_nets(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]))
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
