#!/usr/bin/env python3
"""Report, not a check: the worst static drop points of a sign-off run, and the current by class and by tile.

Usage: ir_map.py SIGNOFF_OUT DEF LIMITS.toml [TILE_UM]

SIGNOFF_OUT holds a run of the power and ir checks. Each instance's current is its power in power/instances.tsv,
plus the assumed power of its macro (power.macro_mw in the limits) as the ir check adds it, over the supply. A
worst point is given with the nearest strap stack on its rail, which is the nearest V2 cut of the net in
ir/NET.current.csv, and the drop at the cell nearest that stack. Tiles are 20 um unless TILE_UM is given.
"""
import csv
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import density_map  # noqa: E402  (the LEF sizes)
import power_parts  # noqa: E402  (the cell classes)

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current"]
WORST = 8
TILES = 10


def rows_of(path, columns):
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != columns:
            raise SystemExit(f"FAIL unexpected columns {header} in {path}")
        for line, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise SystemExit(f"FAIL {path} line {line}: {len(row)} fields, expected {len(columns)}")
            yield line, row


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"FAIL {path} line {line}: '{text}' is not a number")


def supply(folder, net):
    path = f"{folder}/ir/{net}.log"
    figures = {}
    for line in open(path):
        match = re.match(r"(Supply voltage|Worstcase IR drop)\s*:\s*(\S+) V", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise SystemExit(f"FAIL no supply voltage and worst drop in {path}")
    return figures["Supply voltage"], figures["Worstcase IR drop"]


def placements(path, masters):
    places = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            match = density_map.COMPONENT.match(line)
            if not match or match.group(2) not in masters or units is None:
                raise SystemExit(f"FAIL unplaced or unknown component in {path}: {line.strip()}")
            width, height = masters[match.group(2)]
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            places[match.group(1).replace("\\", "")] = (x + width / 2, y + height / 2)
    if not places:
        raise SystemExit(f"FAIL no placed component in {path}")
    return places


def stacks(folder, net):
    path = f"{folder}/ir/{net}.current.csv"
    found = defaultdict(list)
    for line, row in rows_of(path, CURRENT_COLUMNS):
        if row[0] == "M2" and row[3] == "M3":
            y = round(number(path, line, row[2]), 3)
            found[y].append((number(path, line, row[1]), number(path, line, row[6])))
    if not found:
        raise SystemExit(f"FAIL no V2 cut of {net} in {path}")
    return found


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    folder, def_path, limits_path = sys.argv[1:4]
    tile = float(sys.argv[4]) if len(sys.argv) == 5 else 20.0
    if tile <= 0:
        raise SystemExit(f"FAIL tile of {tile} um")
    assumed_mw = tomllib.load(open(limits_path, "rb"))["power"]["macro_mw"]
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    places = placements(def_path, density_map.sizes(platform))
    volts, _ = supply(folder, "VDD")

    # INSTANCE CURRENTS
    current = {}
    assumed = {}
    part = {}
    path = f"{folder}/power/instances.tsv"
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if set(rows.fieldnames or ()) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
            raise SystemExit(f"FAIL unexpected columns {rows.fieldnames} in {path}")
        for row in rows:
            name = row["instance"].replace("\\", "")
            if name not in places:
                raise SystemExit(f"FAIL {name} of {path} is not in {def_path}")
            watts = number(path, rows.line_num, row["total_w"]) + assumed_mw.get(row["cell"], 0.0) * 1e-3
            current[name] = watts / volts * 1e3
            assumed[name] = assumed_mw.get(row["cell"], 0.0) / volts
            part[name] = power_parts.part_of(name, row["cell"])
    if not current:
        raise SystemExit(f"FAIL {path} lists no instance")

    # CURRENT BY CLASS
    by_part = defaultdict(float)
    for name, milliamps in current.items():
        by_part[part[name]] += milliamps
    print(f"current at {volts:.3f} V, {sum(current.values()):.2f} mA in all")
    for label in power_parts.PARTS:
        if label not in ("SRAM, assumed", "taps and fill"):
            print(f"  {label.split(',')[0]:<16} {by_part[label]:8.3f} mA")
    for name in sorted(name for name in current if part[name] == "SRAM, Liberty"):
        x, y = places[name]
        print(f"  {name:<40} {current[name]:7.3f} mA at ({x:.1f}, {y:.1f}), {assumed[name]:.3f} mA of it assumed")

    # CURRENT BY TILE
    tiles = defaultdict(float)
    strongest = {}
    for name, milliamps in current.items():
        if part[name] == "SRAM, Liberty":
            continue
        x, y = places[name]
        key = (int(x // tile), int(y // tile))
        tiles[key] += milliamps
        if milliamps > strongest.get(key, ("", 0.0))[1]:
            strongest[key] = (name, milliamps)
    print()
    print(f"standard cells by {tile:.0f} um tile, highest {TILES}, with each tile's largest cell")
    for key in sorted(tiles, key=tiles.get, reverse=True)[:TILES]:
        name, milliamps = strongest[key]
        print(f"  x {key[0] * tile:5.0f} y {key[1] * tile:5.0f}  {tiles[key]:6.3f} mA  {name} "
              f"{milliamps * 1e3:.1f} uA")

    # WORST POINTS
    for net in ("VDD", "VSS"):
        rail_volts, reported = supply(folder, net)
        cuts = stacks(folder, net)
        path = f"{folder}/ir/{net}.voltage.csv"
        points = []
        for line, row in rows_of(path, VOLTAGE_COLUMNS):
            name = row[0].replace("\\", "")
            if name not in part:
                raise SystemExit(f"FAIL {name} of {path} has no power in instances.tsv")
            voltage = number(path, line, row[5])
            drop = rail_volts - voltage if rail_volts > 0 else voltage
            points.append((drop, name, number(path, line, row[3]), number(path, line, row[4])))
        points.sort(reverse=True)
        if not points or abs(points[0][0] - reported) > 1e-5:
            raise SystemExit(f"FAIL worst drop of {path} differs from the {reported} V of its log")
        print()
        print(f"{net} worst points, {100 * reported / volts:.3f}% of the supply, fill and taps left out")
        rails = defaultdict(list)
        for drop, name, x, y in points:
            rails[round(y, 3)].append((x, drop))
        points = [point for point in points if part[point[1]] != "taps and fill"]
        for drop, name, x, y in points[:WORST]:
            print(f"  {drop * 1e3:5.2f} mV  ({x:7.3f}, {y:7.3f})  {name}, {part[name]}, {current[name] * 1e3:.1f} uA")
            row_cuts = cuts.get(round(y, 3))
            if not row_cuts:
                print("      no stack on its rail")
                continue
            cut_x, cut_amps = min(row_cuts, key=lambda cut: abs(cut[0] - x))
            _, cut_drop = min(rails[round(y, 3)], key=lambda point: abs(point[0] - cut_x))
            print(f"      stack at x {cut_x:.2f}, {abs(cut_x - x):.2f} um along the rail, carrying "
                  f"{cut_amps * 1e6:.1f} uA, with {cut_drop * 1e3:.2f} mV beside it")


if __name__ == "__main__":
    main()
