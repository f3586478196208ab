#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS")
BASE_SECTIONS = ("REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "GROUPS")
HEADER_KEYS = ("DIEAREA", "ROW", "TRACKS", "GCELLGRID")
ROUTING_KEYS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
PATH_OPTIONS = ("MASK", "STYLE", "TAPERRULE")


def read_def(path):
    header = []
    sections = {}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if current is None:
                word = text.split(" ", 1)[0]
                if word in SECTIONS:
                    current = word
                    sections[current] = []
                elif word in HEADER_KEYS:
                    header.append(text)
                continue
            if text == "END " + current:
                if statement:
                    raise ValueError(f"{path}: {current} ends inside a statement")
                current = None
                continue
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                sections[current].append(" ".join(statement))
                statement = []
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    return header, sections


def split_net(statement):
    body = statement.rstrip(";").strip()
    if not body.startswith("- "):
        raise ValueError(f"net statement not understood: {statement[:80]}")
    cut = min([body.find(key) for key in ROUTING_KEYS if key in body] + [len(body)])
    head = body[:cut].split()
    pins = []
    attributes = []
    index = 2
    while index < len(head):
        if head[index] == "(":
            close = head.index(")", index)
            pins.append(" ".join(head[index + 1:close]))
            index = close + 1
        else:
            attributes.append(head[index])
            index += 1
    return head[1], sorted(pins), " ".join(attributes), body[cut:]


# Paths are compared as a set, each with its points written out in full, so that the order in which the writer
# lists them does not count.
def routing_paths(routing):
    paths = []
    for chunk in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", routing):
        tokens = chunk.split()
        items = []
        last = None
        index = 0
        while index < len(tokens):
            if tokens[index] != "(":
                items.append(tokens[index])
                index += 1
                continue
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if items and items[-1] == "RECT":
                items.append("(" + " ".join(values) + ")")
                continue
            if last is not None:
                values = [last[i] if value == "*" and i < 2 else value for i, value in enumerate(values)]
            last = values[:2]
            items.append("(" + " ".join(values) + ")")
        if items:
            paths.append(tuple(items))
    return sorted(paths)


def routing_states(routing):
    return re.findall(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", routing)


# Wire length in microns on each layer, along the centre lines, and the count of each via.
def layer_use(paths):
    lengths = defaultdict(float)
    vias = Counter()
    for path in paths:
        layer = path[0]
        last = None
        previous = None
        for item in path[1:]:
            if item.startswith("("):
                if previous not in ("RECT",) + PATH_OPTIONS:
                    point = [int(value) for value in item.strip("()").split()[:2]]
                    if last is not None and previous != "VIRTUAL":
                        lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
                    last = point
            elif item not in ("RECT", "VIRTUAL", "TAPER") + PATH_OPTIONS and previous not in PATH_OPTIONS:
                vias[item] += 1
            previous = item
    return lengths, vias


def nets_by_name(statements):
    nets = {}
    for statement in statements:
        name, pins, attributes, routing = split_net(statement)
        nets[name] = (pins, attributes, routing)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compares an ECO's DEF with its start, net by net.")
    parser.add_argument("start_def")
    parser.add_argument("result_def")
    parser.add_argument("touched", help="file with the names of the touched nets, one a line")
    options = parser.parse_args()

    with open(options.touched) as stream:
        touched = {line.strip() for line in stream if line.strip()}
    start_header, start = read_def(options.start_def)
    result_header, result = read_def(options.result_def)
    faults = []

    # BASE LAYERS
    if start_header != result_header:
        faults.append("die area, rows or tracks differ")
    for section in BASE_SECTIONS:
        before = Counter(start.get(section, []))
        after = Counter(result.get(section, []))
        if before != after:
            faults.append(f"{section} differ: {sum((before - after).values())} statements lost, "
                          f"{sum((after - before).values())} gained")
    for section in ("VIAS", "NONDEFAULTRULES"):
        if Counter(start.get(section, [])) != Counter(result.get(section, [])):
            print(f"note: {section} differ")

    # NETS
    start_nets = nets_by_name(start["NETS"])
    result_nets = nets_by_name(result["NETS"])
    for name in sorted(set(start_nets) - set(result_nets) - touched):
        faults.append(f"untouched net {name} is gone")
    for name in sorted(set(result_nets) - set(start_nets) - touched):
        faults.append(f"net {name} is new but not touched")
    for name in sorted(touched - set(result_nets)):
        faults.append(f"touched net {name} is not in the result")

    changed_touched = []
    changed_untouched = []
    for name in sorted(result_nets):
        if name not in start_nets:
            if name in touched:
                changed_touched.append(name)
            continue
        pins_before, attributes_before, routing_before = start_nets[name]
        pins_after, attributes_after, routing_after = result_nets[name]
        same_wiring = routing_before == routing_after or (
            routing_states(routing_before) == routing_states(routing_after)
            and routing_paths(routing_before) == routing_paths(routing_after))
        if name in touched:
            if not same_wiring:
                changed_touched.append(name)
        elif not same_wiring or pins_before != pins_after or attributes_before != attributes_after:
            changed_untouched.append(name)

    print(f"touched nets {len(touched)}")
    print(f"nets whose wiring changed {len(changed_touched) + len(changed_untouched)}")
    print(f"touched nets rerouted {len(changed_touched)}")
    for name in changed_touched:
        print(f"  {name}")
    print(f"untouched nets changed {len(changed_untouched)}")
    for name in changed_untouched:
        print(f"  {name}")
    if changed_untouched:
        faults.append(f"{len(changed_untouched)} untouched nets changed")

    # NEW WIRING
    total_lengths = defaultdict(float)
    total_vias = Counter()
    print("new wiring (um on each layer, vias)")
    for name in sorted(touched & set(result_nets)):
        lengths, vias = layer_use(routing_paths(result_nets[name][2]))
        for layer, length in lengths.items():
            total_lengths[layer] += length
        total_vias.update(vias)
        layers = " ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths))
        print(f"  {name}: {layers or 'no wire'}, {sum(vias.values())} vias")
    print("layers used " + " ".join(f"{layer} {total_lengths[layer]:.1f}" for layer in sorted(total_lengths)))
    print("vias used " + " ".join(f"{via} {count}" for via, count in sorted(total_vias.items())))

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
