import re
import sys

# The largest distance from a register to the nearest spare cluster, along the axes as a wire runs.
REACH_LIMIT = 40.0
SETTINGS = "flow/settings.tcl"

# UNITS
# A register's unit is its instance path up to the first name that starts with u_.
UNIT_NAMES = {
    "u_input": "input stage",
    "u_ring_ctrl": "ring control",
    "u_ring": "ring buffers",
    "u_correlator": "correlators",
    "u_gold": "correlators",
    "u_divider": "angle unit",
    "u_angle": "angle unit",
    "u_phase_table": "phase table",
    "u_ramp": "ramps",
    "u_rotator": "lanes",
    "u_combiner": "combiner",
    "u_output": "output stage",
    "u_regs": "register block",
    "u_status": "register block",
}


def unit_of(name):
    for part in name.replace("\\", "").split("."):
        if part.startswith("u_"):
            if part in UNIT_NAMES:
                return UNIT_NAMES[part]
            for prefix, unit in UNIT_NAMES.items():
                if part.startswith(prefix + "_"):
                    return unit
            return part
    return "top"


def read_settings(path):
    with open(path) as settings:
        text = settings.read()
    cells = re.search(r"set SPARE_CELLS \{(.*?)\}", text, re.S).group(1).split()
    mix = {}
    for kind, cell, number in zip(cells[0::3], cells[1::3], cells[2::3]):
        mix[kind] = (cell, int(number))
    flop = re.search(r"set SPARE_FLOP (\S+)", text).group(1)
    flops = int(re.search(r"set SPARE_FLOPS (\d+)", text).group(1))
    clusters = int(re.search(r"set SPARE_CLUSTERS (\d+)", text).group(1))
    tie = re.search(r"set SPARE_TIE (\S+)", text).group(1)
    mix["flop"] = (flop, flops)
    mix["tie"] = (tie, None)
    return mix, clusters


def read_def(path):
    units = None
    components = {}
    connections = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                statement = ""
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if not match:
                    raise ValueError(f"unparsed component: {statement[:120]}")
                name, master, x, y = match.groups()
                components[name] = (master, int(x) / units, int(y) / units)
            else:
                head = statement.split("+")[0]
                match = re.match(r"\s*- (\S+)", head)
                if not match:
                    raise ValueError(f"unparsed net: {statement[:120]}")
                net = match.group(1)
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    connections[(instance, pin)] = net
            statement = ""
    if units is None or not components:
        raise ValueError(f"{path} has no units or no components")
    return components, connections


def read_edits(path):
    """The net on every pin that a metal-only fix connects, as its edit list leaves it."""
    wired = {}
    with open(path) as edits:
        for line in edits:
            words = line.split()
            if len(words) == 4 and words[0] == "connect":
                wired[(words[1], words[2])] = words[3]
            elif len(words) == 3 and words[0] == "disconnect":
                wired.pop((words[1], words[2]), None)
    return wired


def main():
    layout = sys.argv[1]
    wired = read_edits(sys.argv[2]) if len(sys.argv) > 2 else {}
    taken = {instance for instance, pin in wired if instance.startswith("spare_")}
    mix, cluster_target = read_settings(SETTINGS)
    components, connections = read_def(layout)
    faults = []

    # CLUSTERS
    clusters = {}
    for name, (master, x, y) in components.items():
        match = re.match(r"spare_(\d+)_([a-z0-9]+?)(?:_(\d+))?$", name)
        if match:
            cluster, kind, _ = match.groups()
            clusters.setdefault(cluster, []).append((name, kind, master, x, y))
    if len(clusters) != cluster_target:
        faults.append(f"{len(clusters)} clusters, {cluster_target} planned")

    centres = {}
    by_type = {}
    for cluster, cells in sorted(clusters.items()):
        counts = {}
        for name, kind, master, x, y in cells:
            counts[kind] = counts.get(kind, 0) + 1
            expected = mix.get(kind)
            if expected is None or master != expected[0]:
                faults.append(f"{name} is {master}")
            by_type.setdefault(master, {}).setdefault(cluster, 0)
            by_type[master][cluster] += 1

            # Ties and open outputs
            # A spare that a fix has taken must be wired exactly as its edits give, on every pin. A pin that the
            # edits leave alone keeps its released net: the tie net, except on a flop's clock, scan and output pins,
            # which stay on their tree and chain (the scan check traces the chains).
            tie_net = f"spare_{cluster}_tie_lo"
            if name in taken:
                pins = {pin: net for (instance, pin), net in connections.items() if instance == name}
                given = {pin: net for (instance, pin), net in wired.items() if instance == name}
                for pin in sorted(pins.keys() | given.keys()):
                    if kind == "flop" and pin not in given and pin != "D":
                        if pin == "CLK" and pins.get(pin) in (None, tie_net):
                            faults.append(f"{name} has no clock")
                        continue
                    if pins.get(pin) != given.get(pin, tie_net):
                        faults.append(f"{name} {pin} is on {pins.get(pin)}, the fix gives {given.get(pin, tie_net)}")
            elif kind == "tie":
                if connections.get((name, "L")) != tie_net:
                    faults.append(f"{name} does not drive {tie_net}")
            elif kind == "flop":
                if connections.get((name, "D")) != tie_net:
                    faults.append(f"{name} D is on {connections.get((name, 'D'))}")
                if connections.get((name, "CLK")) in (None, tie_net):
                    faults.append(f"{name} has no clock")
            else:
                pins = [pin for (instance, pin), net in connections.items() if instance == name]
                for pin in pins:
                    if pin == "Y":
                        faults.append(f"{name} output is on {connections[(name, pin)]}")
                    elif connections[(name, pin)] != tie_net:
                        faults.append(f"{name} {pin} is on {connections[(name, pin)]}")
                if "Y" in pins or len(pins) == 0:
                    faults.append(f"{name} inputs are not tied")
        for kind, (cell, number) in mix.items():
            if number is not None and counts.get(kind, 0) != number:
                faults.append(f"cluster {cluster} has {counts.get(kind, 0)} {kind}, {number} planned")
        logic = [(x, y) for name, kind, master, x, y in cells if kind != "tie"]
        centres[cluster] = (sum(x for x, y in logic) / len(logic), sum(y for x, y in logic) / len(logic))

    # REGISTERS TO THEIR NEAREST CLUSTER
    farthest = {}
    nearest_unit = {}
    for name, (master, x, y) in components.items():
        if name.startswith("spare_") or not re.match(r"(SDF|DFF)", master):
            continue
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
        unit = unit_of(name)
        if distance > farthest.get(unit, (0.0, ""))[0]:
            farthest[unit] = (distance, name, cluster)
        nearest_unit.setdefault(cluster, {}).setdefault(unit, 0)
        nearest_unit[cluster][unit] += 1

    # REPORT
    regions = {}
    for cluster in sorted(centres):
        units = nearest_unit.get(cluster, {})
        region = max(units, key=units.get) if units else "none"
        regions[cluster] = region
        cx, cy = centres[cluster]
        print(f"cluster {cluster} at ({cx:6.1f}, {cy:6.1f}) um: {region}, nearest to {sum(units.values())} registers")
    print()
    region_names = sorted(set(regions.values()))
    print("cell".ljust(22) + "".join(region[:14].rjust(15) for region in region_names) + "total".rjust(8))
    for master in sorted(by_type):
        row = [sum(number for cluster, number in by_type[master].items() if regions[cluster] == region)
               for region in region_names]
        print(master.ljust(22) + "".join(str(number).rjust(15) for number in row) + str(sum(row)).rjust(8))
    print()
    for unit in sorted(farthest):
        distance, name, cluster = farthest[unit]
        print(f"{unit:16s} farthest register {distance:5.1f} um from cluster {cluster} ({name})")
    worst = max(farthest.values())
    if worst[0] > REACH_LIMIT:
        faults.append(f"{worst[1]} is {worst[0]:.1f} um from the nearest cluster")
    faults += [f"{name} is taken by the fix but not placed" for name in sorted(taken - components.keys())]
    for fault in faults[:20]:
        print(f"FAULT {fault}")

    spares = sum(sum(by_type[master].values()) for master in by_type if master != mix["tie"][0])
    used = f", {len(taken)} of them taken by the fix" if wired else ""
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK spares: {spares} spare cells in {len(clusters)} clusters{used}, every register within {worst[0]:.1f} um "
          f"of one ({worst[1]}), vs {REACH_LIMIT:.0f} um, {len(faults)} faults: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
