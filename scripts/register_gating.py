#!/usr/bin/env python3
"""Report, not a check: the register groups of a final netlist with their clock gate and load duty.

Usage: register_gating.py NETLIST.v ACTIVITY.tcl
"""
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ESCAPE = re.compile(r"\\(.)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "L", "H", "rd_out", "CON", "SN"}
FLOPS = ("SDFH", "SDFL", "DFFH", "DFFL")
PASSING = ("BUF", "HB", "INV")
SUFFIX = re.compile(r"\$_\w+_$")
DEPTHS = (1, 2, 3, 4)
MOST_LEAVES = 16


def fail(message):
    raise SystemExit(f"FAIL {message}")


def name_of(net):
    return net.strip().lstrip("\\")


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    if "module " not in text or "endmodule" not in text:
        fail(f"no whole module in {path}")
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    driver = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                continue
            connections[pin] = name_of(net)
            if pin in OUTPUTS:
                driver[name_of(net)] = (name_of(name), pin)
            else:
                loads[name_of(net)].append((name_of(name), pin))
        cells[name_of(name)] = (master, connections)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, driver, loads


# ACTIVITY
def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    activity = {}
    closed = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        # The entries are followed by the loop that applies them, and only then is the file whole.
        if line.startswith("foreach "):
            closed = True
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path} line {number} is not an activity entry: {line[:80]!r}")
        try:
            rate = float(match.group(2))
            probability = float(match.group(3))
        except ValueError:
            fail(f"{path} line {number} has no numbers: {line[:80]!r}")
        if rate < 0 or not 0 <= probability <= 1:
            fail(f"{path} line {number} is out of range: {line[:80]!r}")
        activity[ESCAPE.sub(r"\1", match.group(1))] = (rate, probability)
    if not activity:
        fail(f"no activity entries in {path}")
    if not closed:
        fail(f"{path} ends before the loop that applies its entries")
    if activity.get("clk", (0, 0))[0] <= 0:
        fail(f"no transitions of clk in {path}")
    return activity


# The activity is kept by port and by cell pin, so a net is looked up at its driver and then at its loads.
def net_activity(activity, driver, loads, net):
    pins = [driver[net]] if net in driver else [(None, net)]
    for cell, pin in pins + loads.get(net, []):
        key = pin if cell is None else f"{cell}.{pin}"
        if key in activity:
            return key, activity[key]
    return None, None


# CELL FUNCTIONS
# Output functions from the kit's SS Liberty, compiled to bitwise expressions so that a cone is evaluated on whole
# truth tables at once.
def read_functions():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    files = glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not files:
        fail(f"no Liberty files under {platform}/lib/NLDM")
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "-1", expression)
                functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
    if not functions:
        fail("no cell functions read from the Liberty files")
    return functions


def is_flop(master):
    return master.startswith(FLOPS)


def group_of(name):
    if re.fullmatch(r"spare_\d+_flop_\d+", name):
        return "spare_*_flop_*"
    base = SUFFIX.sub("", name)
    return re.sub(r"\[\d+\]$", "", base)


def root_of(cells, driver, net):
    while net in driver:
        master, pins = cells[driver[net][0]]
        if not master.startswith(PASSING) or "A" not in pins:
            break
        net = pins["A"]
    return net


# CLOCK GATES
# The clock pin is followed back through clock buffers and inverters to a clock gate or a port.
def clock_source(cells, driver, net):
    path = [net]
    while net in driver:
        name, _ = driver[net]
        master, pins = cells[name]
        if master.startswith("ICG"):
            return "gate", name, path
        if not master.startswith(PASSING) or "A" not in pins:
            return "cell", f"{name} ({master})", path
        net = pins["A"]
        path.append(net)
    return "port", net, path


# LOAD ENABLES
# The D side of a flop is expanded into a cone of a few logic levels, with buffers and inverters passed freely,
# and evaluated on the truth table of its leaves. A net of the cone is the enable if, wherever it is at one
# level, D is the flop's own state, and wherever it is at the other, D does not depend on that state.
def cone(cells, driver, functions, net, depth, leaves, nodes):
    if net in nodes or net in leaves:
        return
    if net not in driver:
        leaves.append(net)
        return
    name, pin = driver[net]
    master, pins = cells[name]
    passing = master.startswith(PASSING)
    if is_flop(master) or pin not in functions.get(master, {}) or (depth == 0 and not passing):
        leaves.append(net)
        return
    inputs = {p: n for p, n in pins.items() if p not in OUTPUTS}
    nodes[net] = (functions[master][pin], inputs)
    for source in inputs.values():
        cone(cells, driver, functions, source, depth if passing else depth - 1, leaves, nodes)


def truth_table(net, nodes, tables):
    if net not in tables:
        function, inputs = nodes[net]
        tables[net] = eval(function, {}, {p: truth_table(n, nodes, tables) for p, n in inputs.items()})
    return tables[net]


def flop_enable(cells, driver, functions, name):
    master, pins = cells[name]
    own = pins.get("QN") or pins.get("Q")
    if "D" not in pins or own is None:
        return None
    for depth in DEPTHS:
        leaves = []
        nodes = {}
        cone(cells, driver, functions, pins["D"], depth, leaves, nodes)
        if own not in leaves:
            continue
        if len(leaves) > MOST_LEAVES:
            return None
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        tables = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            period = 2 * block
            tables[leaf] = sum(pattern << (period * k) for k in range(size // period)) & mask
        for net in nodes:
            truth_table(net, nodes, tables)
        shift = 1 << leaves.index(own)
        state_low = ~tables[own] & mask
        output = tables[pins["D"]] & mask
        output_high = (output >> shift) & state_low
        output_low = output & state_low
        free = ~(output_low ^ output_high) & state_low
        if "QN" in pins:
            held = output_low & ~output_high & state_low
        else:
            held = ~output_low & output_high & state_low
        found = []
        for net, table in tables.items():
            if net in (own, pins["D"]):
                continue
            table &= mask
            if ((table ^ (table >> shift)) & state_low) != 0:
                continue
            high = table & state_low
            low = ~table & state_low
            if not high or not low:
                continue
            if high & ~free == 0 and low & ~held == 0:
                found.append((net, True))
            elif low & ~free == 0 and high & ~held == 0:
                found.append((net, False))
        if found:
            roots = {root_of(cells, driver, net) for net, _ in found}
            if len(roots) > 1:
                return None
            root = roots.pop()
            return next((item for item in found if item[0] == root), found[0])
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    cells, driver, loads = read_netlist(sys.argv[1])
    activity = read_activity(sys.argv[2])
    functions = read_functions()

    groups = defaultdict(list)
    for name, (master, _) in cells.items():
        if is_flop(master):
            groups[group_of(name)].append(name)
    if not groups:
        fail(f"no flops in {sys.argv[1]}")

    rows = []
    for group, flops in groups.items():
        duty = None
        how = "no activity found"
        sources = {}
        for name in flops:
            kind, source, path = clock_source(cells, driver, cells[name][1].get("CLK", ""))
            sources.setdefault((kind, source), path)
        (kind, source), path = next(iter(sources.items()))
        gate = source if kind == "gate" else None
        if len(sources) > 1 and {kind for kind, _ in sources} == {"port"}:
            source = ", ".join(sorted(port for _, port in sources))
            sources = {("port", source): path}
        if len(sources) > 1:
            gate = "several"
            how = "clock pins reach " + ", ".join(sorted(s for _, s in sources))
        elif kind == "cell":
            gate = source
            how = "clock comes from a cell that is neither a gate nor a buffer"
        elif gate is not None:
            # The gate's own clock may be axi_clk, so its pulses are counted against that port.
            root_kind, port, _ = clock_source(cells, driver, cells[gate][1].get("CLK", ""))
            rate = activity.get(port, activity["clk"])[0] if root_kind == "port" else activity["clk"][0]
            gated_net = cells[gate][1].get("GCLK")
            for net in [gated_net] + path:
                key, figures = net_activity(activity, driver, loads, net)
                if key:
                    duty = figures[0] / rate
                    how = f"gated clock at {key}"
                    break
            else:
                how = f"no activity for the gated clock {gated_net}"
        else:
            if any("DFFE" in name for name in flops):
                duties = []
                enables = set()
                for name in flops:
                    found = flop_enable(cells, driver, functions, name)
                    key, figures = (None, None) if found is None else net_activity(activity, driver, loads, found[0])
                    if key is None:
                        break
                    duties.append(figures[1] if found[1] else 1 - figures[1])
                    enables.add((key, found[1]))
                if len(duties) < len(flops):
                    what = "enable not found" if found is None else f"no activity for the enable {found[0]}"
                    how = f"{what} for {name}"
                elif len(enables) == 1:
                    duty = duties[0]
                    key, level = enables.pop()
                    how = f"enable at {key}, loads while {'high' if level else 'low'} by the hold cells"
                else:
                    duty = sum(duties) / len(duties)
                    how = f"{len(enables)} enables, mean of their load duties, polarity from the hold cells"
            else:
                duty = 1.0
                how = "loads every cycle"
        waste = None if duty is None else len(flops) * (1 - duty) if gate is None else 0.0
        rows.append((group, len(flops), gate or f"none ({source})", duty, waste, how, kind == "gate" and len(sources) == 1))

    rows.sort(key=lambda row: (row[4] is None, row[4] or 0, row[1]), reverse=True)
    print("duty: gated clock pulses a cycle of its clock, or the share of cycles in which the enable loads")
    print("idle: flops clocked without a load, a cycle, where no gate stops the clock")
    group_width = max(len(row[0]) for row in rows)
    gate_width = max(len(row[2]) for row in rows)
    print(f"{'group':<{group_width}} {'flops':>6} {'gate':<{gate_width}} {'duty':>7} {'idle':>8}  duty from")
    for group, count, gate, duty, waste, how, _ in rows:
        duty_text = "unknown" if duty is None else f"{duty:.4f}"
        waste_text = "unknown" if waste is None else f"{waste:.1f}"
        print(f"{group:<{group_width}} {count:>6} {gate:<{gate_width}} {duty_text:>7} {waste_text:>8}  {how}")

    flops = sum(row[1] for row in rows)
    gated = sum(row[1] for row in rows if row[6])
    known = [row for row in rows if row[4] is not None]
    unknown = sum(row[1] for row in rows if row[4] is None)
    idle = sum(row[4] for row in known)
    print(f"total {len(rows)} groups, {flops} flops, {gated} behind a clock gate, "
          f"{idle:.1f} flops clocked without a load each cycle, {unknown} flops of unknown duty")


if __name__ == "__main__":
    main()
