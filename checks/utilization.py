import glob
import os
import sys

UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
FROZEN_TOLERANCE = 0.01

# OUTLINES
# Core width and height in um, and width over height. The landscape core is the one frozen at the RTL freeze, and
# the portrait core holds the same area upright in whole sites and rows.
OUTLINES = {
    "landscape": {"core": (277.99, 213.84), "aspect": 1.3},
    "portrait": {"core": (213.84, 277.83), "aspect": 1 / 1.3},
}


def read_lef_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = {}
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement[-1] == ";":
                components.append(statement)
                statement = []
    if units is None or not rows or not components:
        sys.exit(f"{path}: no units, rows or components")
    return units, rows, components


def measure(path, masters, sites, placed):
    units, rows, components = read_def(path)

    # CORE AREA
    # The core is the bounding box of the rows, as the placer takes it.
    boxes = []
    for row in rows:
        site_width, site_height = sites[row[2]]
        x, y = int(row[3]), int(row[4])
        columns, lines = int(row[7]), int(row[9])
        step_x, step_y = int(row[11]), int(row[12])
        width = (columns - 1) * step_x + round(site_width * units)
        height = (lines - 1) * step_y + round(site_height * units)
        boxes.append((x, y, x + width, y + height))
    core = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units

    # CELL AND MACRO AREA
    # Fill and decap cells (class CORE SPACER) are left out, taps are counted.
    cell_area = 0.0
    macro_area = 0.0
    for component in components:
        if component[0] != "-":
            sys.exit(f"{path}: cannot read component {' '.join(component[:4])}")
        master = masters.get(component[2])
        if master is None or "size" not in master:
            sys.exit(f"{path}: master {component[2]} is not in the LEF")
        if placed and not any(word in ("PLACED", "FIXED") for word in component):
            sys.exit(f"{path}: {component[1]} is not placed")
        area = master["size"][0] * master["size"][1]
        kind = master.get("class", "")
        if kind.startswith("BLOCK"):
            macro_area += area
        elif kind != "CORE SPACER":
            cell_area += area
    core_area = core_width * core_height
    return {
        "width": core_width,
        "height": core_height,
        "utilization": 100.0 * (cell_area + macro_area) / core_area,
        "free_share": 100.0 * cell_area / (core_area - macro_area),
    }


def main():
    outline, floorplan_def, final_def = sys.argv[1:4]
    if outline not in OUTLINES:
        sys.exit(f"outline {outline} is not one of {', '.join(OUTLINES)}")
    frozen_core = OUTLINES[outline]["core"]
    aspect_target = OUTLINES[outline]["aspect"]
    upright = aspect_target < 1
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/fakeram7_256x256.lef"]
    lefs += sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    masters, sites = read_lef_masters(lefs)

    # Cells are not placed yet at the floorplan, only counted.
    floorplan = measure(floorplan_def, masters, sites, placed=False)
    final = measure(final_def, masters, sites, placed=True)

    # Utilization is cells, taps and SRAMs over the core, which is how the outline was derived from the target.
    # The share of the area left free by the SRAMs is printed beside it.
    for stage, figures in (("floorplan", floorplan), ("final", final)):
        print(f"{stage}: core {figures['width']:.2f} x {figures['height']:.2f} um, "
              f"utilization {figures['utilization']:.1f}%, cells over the area free of SRAMs {figures['free_share']:.1f}%")

    # Both layouts keep the outline's core.
    frozen = all(abs(figures["width"] - frozen_core[0]) <= FROZEN_TOLERANCE
                 and abs(figures["height"] - frozen_core[1]) <= FROZEN_TOLERANCE for figures in (floorplan, final))
    aspect = floorplan["width"] / floorplan["height"]
    long_side = (floorplan["height"] > floorplan["width"]) if upright else (floorplan["width"] > floorplan["height"])
    passed = (frozen and abs(floorplan["utilization"] - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
              and abs(aspect - aspect_target) <= ASPECT_TOLERANCE and long_side)
    print(f"CHECK utilization {outline}: floorplan {floorplan['utilization']:.1f}% (final {final['utilization']:.1f}%), "
          f"outline {floorplan['width']:.2f} x {floorplan['height']:.2f} um, aspect {aspect:.3f} "
          f"vs {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}%, aspect {aspect_target:.3g} +- {ASPECT_TOLERANCE}, "
          f"{'height over width' if upright else 'width over height'}, "
          f"frozen core {frozen_core[0]:.2f} x {frozen_core[1]:.2f} um "
          f"{'kept' if frozen else 'NOT KEPT'}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
