import sys

# Both files lie on a 1 nm grid, where a centre may fall half a step off, and routing tracks are tens of nm apart.
CENTRE_TOLERANCE = 0.001
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")

# DEF orientation as (x, y) of the rotated or mirrored point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def points(words, start):
    """Coordinates in parentheses from words[start] on, and the index after them."""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        x = words[index + 1]
        y = words[index + 2]
        found.append((x, y))
        index += 4
    return found, index


def bounding_box(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    units = None
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners, _ = points(words, 1)
                    die = bounding_box([(int(x), int(y)) for x, y in corners])
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";":
                name, pin = read_def_pin(statement)
                pins[name] = pin
                statement = []
    if units is None or die is None or not pins:
        sys.exit(f"{path}: no units, die area or pins")

    # Microns from the die's lower left corner, which is the abstract's origin
    scale = 1.0 / units
    for pin in pins.values():
        pin["shapes"] = [(layer, ((x1 - die[0]) * scale, (y1 - die[1]) * scale, (x2 - die[0]) * scale,
                                  (y2 - die[1]) * scale)) for layer, (x1, y1, x2, y2) in pin["shapes"]]
    size = ((die[2] - die[0]) * scale, (die[3] - die[1]) * scale)
    return size, pins


def read_def_pin(words):
    if words[0] != "-":
        sys.exit(f"cannot read DEF pin statement '{' '.join(words[:4])}'")
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            pending = []
        elif word in ("LAYER", "POLYGON"):
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2
            corners, index = points(words, index)
            pending.append((layer, bounding_box([(int(x), int(y)) for x, y in corners])))
            continue
        elif word in ("FIXED", "PLACED", "COVER"):
            corners, _ = points(words, index + 1)
            origin = (int(corners[0][0]), int(corners[0][1]))
            turn = ORIENTATIONS[words[index + 5]]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                box = bounding_box(corners)
                pin["shapes"].append((layer, (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2],
                                              origin[1] + box[3])))
            pending = []
            index += 6
            continue
        index += 1
    return words[1], pin


def read_lef(path):
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    with open(path) as abstract:
        for line in abstract:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO":
                    macro = words[1]
                continue
            if pin is None:
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    origin = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                elif words[:2] == ["END", macro]:
                    break
                continue
            if words[:2] == ["END", pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                if words[1] == "MASK":
                    values = values[1:]
                corners = list(zip(values[0::2], values[1::2]))
                x1, y1, x2, y2 = bounding_box(corners)
                pin["shapes"].append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
    if macro is None or size is None:
        sys.exit(f"{path}: no macro or size")
    return size, pins


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def edges(shapes, size):
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= CENTRE_TOLERANCE:
            found.add("west")
        if x2 >= size[0] - CENTRE_TOLERANCE:
            found.add("east")
        if y1 <= CENTRE_TOLERANCE:
            found.add("south")
        if y2 >= size[1] - CENTRE_TOLERANCE:
            found.add("north")
    return "+".join(sorted(found)) or "inside"


def unmatched(shapes, others):
    """Shapes with no shape of the other list on the same layer with its centre within the tolerance."""
    left = list(others)
    missing = []
    for layer, box in shapes:
        x, y = centre(box)
        match = None
        for other in left:
            other_x, other_y = centre(other[1])
            if other[0] == layer and abs(other_x - x) <= CENTRE_TOLERANCE and abs(other_y - y) <= CENTRE_TOLERANCE:
                match = other
                break
        if match is None:
            missing.append((layer, box))
        else:
            left.remove(match)
    return missing


def describe(shape):
    layer, box = shape
    x, y = centre(box)
    return f"{layer} at ({x:.3f}, {y:.3f})"


def main():
    layout_def, abstract_lef = sys.argv[1:3]
    layout_size, layout_pins = read_def(layout_def)
    abstract_size, abstract_pins = read_lef(abstract_lef)
    problems = []

    # OUTLINE
    if any(abs(a - b) > CENTRE_TOLERANCE for a, b in zip(layout_size, abstract_size)):
        problems.append(f"size {abstract_size[0]:.3f} x {abstract_size[1]:.3f} um, die area "
                        f"{layout_size[0]:.3f} x {layout_size[1]:.3f} um")

    # PINS OF THE LAYOUT
    for name, pin in sorted(layout_pins.items()):
        other = abstract_pins.get(name)
        if other is None:
            problems.append(f"{name}: not in the abstract")
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                problems.append(f"{name}: {key} {other[key]}, layout {pin[key]}")
        if edges(pin["shapes"], layout_size) != edges(other["shapes"], abstract_size):
            problems.append(f"{name}: edge {edges(other['shapes'], abstract_size)}, "
                            f"layout {edges(pin['shapes'], layout_size)}")
        for shape in unmatched(pin["shapes"], other["shapes"]):
            problems.append(f"{name}: no shape on {describe(shape)} as in the layout")
        # Supply pins may show more of the grid than the layout lists under the pin.
        if name not in SUPPLY_PINS:
            for shape in unmatched(other["shapes"], pin["shapes"]):
                problems.append(f"{name}: shape on {describe(shape)} that the layout does not have")

    # PINS OF THE ABSTRACT ALONE
    for name in sorted(set(abstract_pins) - set(layout_pins)):
        problems.append(f"{name}: {abstract_pins[name]['use'].lower()} pin that the layout does not have")

    # SUPPLIES
    for name, use in SUPPLY_PINS.items():
        pin = abstract_pins.get(name)
        if pin is None:
            if name in layout_pins:
                continue
            problems.append(f"{name}: no supply pin")
            continue
        if pin["use"] != use:
            problems.append(f"{name}: use {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                problems.append(f"{name}: no shape on {layer}, shapes on {', '.join(sorted(layers)) or 'no layer'}")

    for problem in problems:
        print(problem)
    signals = sum(1 for name in layout_pins if name not in SUPPLY_PINS)
    found = "no differences"
    if problems:
        found = f"{len(problems)} differences ({'; '.join(problems[:3])}{'; ...' if len(problems) > 3 else ''})"
    passed = not problems
    print(f"CHECK abstract: {signals} signal pins, size {abstract_size[0]:.3f} x {abstract_size[1]:.3f} um, {found} "
          f"vs the layout's size, pins, directions, edges and layers, centres within {CENTRE_TOLERANCE * 1000:.0f} nm, "
          f"{' and '.join(SUPPLY_PINS)} on {' and '.join(SUPPLY_LAYERS)}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
