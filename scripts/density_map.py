import glob
import os
import re
import sys

# CELL DENSITY
# Standard-cell area (fill, decap and taps left out) over each bin of the core, as a digit from 0 (under 10%)
# to 9 (90% or more); S marks a bin that SRAMs cover more than half of.
BIN = 10.0
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def sizes(platform):
    masters = {}
    paths = [f"{platform}/lef/fakeram7_256x256.lef"] + glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                masters[name] = (float(words[1]), float(words[3]))
    return masters


def main():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    masters = sizes(platform)
    units = 1000
    die = None
    area = {}
    sram = {}
    for line in open(sys.argv[1]):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in masters:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = masters[master]
        if master.startswith("fakeram"):
            for bx in range(int(x // BIN), int((x + width) // BIN) + 1):
                for by in range(int(y // BIN), int((y + height) // BIN) + 1):
                    overlap_x = min(x + width, (bx + 1) * BIN) - max(x, bx * BIN)
                    overlap_y = min(y + height, (by + 1) * BIN) - max(y, by * BIN)
                    sram[(bx, by)] = sram.get((bx, by), 0.0) + max(0.0, overlap_x) * max(0.0, overlap_y)
            continue
        key = (int((x + width / 2) // BIN), int((y + height / 2) // BIN))
        area[key] = area.get(key, 0.0) + width * height
    columns = int(die[0] // BIN) + 1
    rows = int(die[1] // BIN) + 1
    print(f"cell density in {BIN:.0f} um bins, north at the top, x from 0 to {die[0]:.0f} um")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            if sram.get((column, row), 0.0) > BIN * BIN / 2:
                line += "S"
            else:
                line += str(min(9, int(10 * area.get((column, row), 0.0) / (BIN * BIN))))
        print(f"  {row * BIN:5.0f}  {line}")


if __name__ == "__main__":
    main()
