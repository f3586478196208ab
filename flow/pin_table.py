import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")


def read_pins(path):
    pins = []
    die = None
    units = None
    inside = False
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "special": "SPECIAL" in match.group(3)}
                    pins.append(current)
                words = line.split()
                if "DIRECTION" in words:
                    current["direction"] = words[words.index("DIRECTION") + 1]
                if "LAYER" in words and "layer" not in current:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER")[1].split(None, 1)[1])]
                    current["layer"] = words[words.index("LAYER") + 1]
                    current["box"] = numbers[:4]
                if "PLACED" in words or "FIXED" in words:
                    key = "PLACED" if "PLACED" in words else "FIXED"
                    at = words.index(key)
                    current["at"] = (int(words[at + 2]), int(words[at + 3]))
    if units is None or die is None or not pins:
        sys.exit(f"{path}: no units, die area or pins")
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    units, die, pins = read_pins(sys.argv[1])
    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        if "at" not in pin or "layer" not in pin:
            sys.exit(f"{sys.argv[1]}: pin {pin['name']} has no placed shape")
        box = pin["box"]
        x = pin["at"][0] + (box[0] + box[2]) / 2
        y = pin["at"][1] + (box[1] + box[3]) / 2
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        rows.append((["west", "north", "east", "south"].index(edge), along, edge, pin["layer"], x / units, y / units,
                     pin.get("direction", "?").lower(), pin["name"]))

    print("# Signal pins of the final layout, by edge and position, made from its DEF by flow/pin_table.py.")
    print("# edge  layer  x (um)  y (um)  direction  port")
    for _, _, edge, layer, x, y, direction, name in sorted(rows):
        print(f"{edge:5s}  {layer:3s}  {x:8.3f}  {y:8.3f}  {direction:6s}  {name}")


if __name__ == "__main__":
    main()
