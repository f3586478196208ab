#!/usr/bin/env python3
"""Report, not a check: splits a sign-off run's power on the workload into the block's parts.

Usage: power_parts.py SIGNOFF_OUT LIMITS.toml [NETLIST.v]

SIGNOFF_OUT is the folder of a sign-off run with the power check (power/instances.tsv and report.json). Each
instance is put in one part by its cell and name: the SRAMs; registers (flops and lockup latches); the clock tree
(clock buffers, the SRAM clock taps and drivers, balance buffers and clock gates); hold buffers (named hold<N> by
repair); taps and fill; and the rest as data logic. The standard cells are also split by threshold flavour. Sign-off adds the specification's assumed power of each SRAM
(power.macro_mw in the limits) on top of the SRAM's Liberty power, and that is given as a part of its own. The
parts must add up to the run's power_mw within 0.01 mW.

With the run's final netlist, the power is also split by clock. A clock's tree is followed from its port through
buffers, inverters and clock gates to the registers that it clocks. Logic takes the clocks of the registers and
ports that reach it: the register bus ports and axi_rst_n count as axi_clk and every other port as clk. Logic that
both clocks reach is the crossing between them, and the SRAMs, with their assumed power, count as clk.
"""
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import hold_buffers  # noqa: E402  (the netlist reader)

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_balance_|axi_clk_balance_)|_clock_(buffer|driver)$")
PARTS = ("SRAM, Liberty", "SRAM, assumed", "registers", "clock tree", "data logic", "hold buffers",
         "taps and fill")


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM, Liberty"
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if re.match(r"(TAPCELL|DECAP|FILLER)", cell):
        return "taps and fill"
    return "data logic"


def clocks_of(netlist):
    cells, loads = hold_buffers.read(netlist)
    outputs = {name: [net for pin, net in pins.items() if pin in hold_buffers.OUTPUTS]
               for name, (master, pins) in cells.items()}
    clocks = defaultdict(set)

    # CLOCK TREES
    registers = {}
    for port in ("clk", "axi_clk"):
        stack = [port]
        seen = set()
        while stack:
            net = stack.pop()
            for sink, pin in loads.get(net, []):
                master = cells[sink][0]
                if master.startswith(("BUF", "INV", "HB")) or (master.startswith("ICG") and pin == "CLK"):
                    clocks[sink].add(port)
                    if sink not in seen:
                        seen.add(sink)
                        stack.extend(outputs[sink])
                elif pin in ("CLK", "clk"):
                    registers[sink] = port
                    clocks[sink].add(port)
    if not registers:
        raise SystemExit(f"FAIL no register reached from the clock ports in {netlist}")

    # LOGIC
    starts = [(net, port) for name, port in registers.items() for net in outputs[name]]
    for net in loads:
        if net.startswith(("s_axi_", "axi_rst_n")):
            starts.append((net, "axi_clk"))
        elif net in ("dm_ready", "rst_n") or net.startswith(("sa_", "scan_")):
            starts.append((net, "clk"))
    for start, port in starts:
        stack = [start]
        while stack:
            net = stack.pop()
            for sink, pin in loads.get(net, []):
                if sink in registers or port in clocks[sink]:
                    continue
                clocks[sink].add(port)
                stack.extend(outputs[sink])
    return clocks


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    folder, limits_path = sys.argv[1:3]
    clocks = clocks_of(sys.argv[3]) if len(sys.argv) == 4 else None
    by_clock = defaultdict(float)
    by_clock_cells = defaultdict(int)
    limits = tomllib.load(open(limits_path, "rb"))
    assumed_mw = limits["power"]["macro_mw"]
    figures = json.load(open(f"{folder}/report.json"))["figures"]
    if "power_mw" not in figures:
        raise SystemExit(f"FAIL no power_mw in {folder}/report.json")

    power = defaultdict(float)
    leakage = defaultdict(float)
    by_flavour = defaultdict(float)
    flavour_leakage = defaultdict(float)
    flavour_cells = defaultdict(int)
    cells = defaultdict(int)
    macros = defaultdict(int)
    with open(f"{folder}/power/instances.tsv") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(rows.fieldnames or ()) != expected:
            raise SystemExit(f"FAIL unexpected columns {rows.fieldnames} in instances.tsv")
        for row in rows:
            try:
                total = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL unparsed line in instances.tsv: {row}")
            part = part_of(row["instance"], row["cell"])
            if clocks is not None and part != "taps and fill":
                reached = clocks.get(row["instance"].replace("\\", ""), set()) or clocks.get(
                    "\\" + row["instance"], set())
                if part == "SRAM, Liberty":
                    reached = {"clk"}
                label = {frozenset({"clk"}): "clk", frozenset({"axi_clk"}): "axi_clk",
                         frozenset({"clk", "axi_clk"}): "both clocks"}.get(frozenset(reached), "neither")
                by_clock[label] += total
                by_clock_cells[label] += 1
            power[part] += total
            leakage[part] += leak
            cells[part] += 1
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
            if flavour and part != "taps and fill":
                by_flavour[flavour.group(1)] += total
                flavour_leakage[flavour.group(1)] += leak
                flavour_cells[flavour.group(1)] += 1
            if row["cell"] in assumed_mw:
                macros[row["cell"]] += 1
    if not cells:
        raise SystemExit("FAIL instances.tsv lists no instance")

    for cell, count in macros.items():
        power["SRAM, assumed"] += count * assumed_mw[cell]
        cells["SRAM, assumed"] += count

    total = sum(power.values())
    print(f"{'part':<16} {'cells':>7} {'power mW':>9} {'leakage mW':>11}")
    for part in PARTS:
        print(f"{part:<16} {cells[part]:>7} {power[part]:>9.2f} {leakage[part]:>11.3f}")
    print(f"{'all':<16} {sum(cells[part] for part in PARTS if part != 'SRAM, assumed'):>7} {total:>9.2f} "
          f"{sum(leakage.values()):>11.3f}")
    print(f"power_mw of the run {figures['power_mw']:.2f}")

    # THRESHOLD FLAVOURS
    # Standard cells other than taps and fill, by the flavour that their name ends in.
    print()
    print(f"{'flavour':<16} {'cells':>7} {'share':>7} {'power mW':>9} {'leakage mW':>11}")
    counted = sum(flavour_cells.values())
    for flavour, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<16} {flavour_cells[flavour]:>7} {100 * flavour_cells[flavour] / counted:>6.1f}% "
              f"{by_flavour[flavour]:>9.2f} {flavour_leakage[flavour]:>11.3f}")
    if clocks is not None:
        by_clock["clk"] += power["SRAM, assumed"]
        print()
        print(f"{'clock':<16} {'cells':>7} {'power mW':>9}")
        for label in ("clk", "axi_clk", "both clocks", "neither"):
            print(f"{label:<16} {by_clock_cells[label]:>7} {by_clock[label]:>9.2f}")
    if abs(total - figures["power_mw"]) > 0.01:
        raise SystemExit(f"FAIL the parts add up to {total:.3f} mW, the run gives {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
