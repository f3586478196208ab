#!/usr/bin/env python3
"""Report, not a check: counts the hold buffers of a final netlist by the kind of pin that their chain ends at.

Usage: hold_buffers.py NETLIST.v

The layout tool names the buffers that hold repair inserts hold<N>. Each chain of them is followed from its last
buffer to the pins that it drives, and the buffers are counted by the first of these kinds among those pins:
an SRAM input, a flop's scan input (SI), a flop's data input (D), a clock gate, another cell (logic), or a port.
Buffers and inverters after the chain are followed through, so a buffer that feeds an SRAM through an inverter
counts as SRAM input.
"""
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "L", "H", "rd_out", "CON", "SN"}
ORDER = ("SRAM input", "scan input", "data input", "clock gate", "logic", "port")


def read(path):
    text = open(path).read()
    if "module " not in text:
        raise SystemExit(f"FAIL no module in {path}")
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                # A bus pin: every bit's net loads the pin.
                for bit in re.split(r",\s*", net[1:-1].strip()):
                    if pin not in OUTPUTS and pin != "rd_out":
                        loads[bit.strip()].append((name, pin))
                continue
            connections[pin] = net
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
        cells[name] = (master, connections)
    if not cells:
        raise SystemExit(f"FAIL no cells read from {path}")
    return cells, loads


def kind(cells, name, pin):
    master = cells[name][0]
    if master.startswith("fakeram7"):
        return "SRAM input"
    if master.startswith(("SDFH", "DFFH", "SDFL")):
        return "scan input" if pin == "SI" else "data input"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


def main():
    cells, loads = read(sys.argv[1])
    holds = sorted(name for name in cells if re.fullmatch(r"hold\d+", name))
    if not holds:
        raise SystemExit(f"FAIL no hold buffers named hold<N> in {sys.argv[1]}")
    counted = Counter()
    by_sram = Counter()
    for name in holds:
        output = next(net for pin, net in cells[name][1].items() if pin in OUTPUTS)
        seen = {name}
        kinds = set()
        srams = set()
        stack = [output]
        while stack:
            net = stack.pop()
            sinks = loads.get(net, [])
            if not sinks:
                kinds.add("port")
            for sink, pin in sinks:
                if re.fullmatch(r"hold\d+", sink) or cells[sink][0].startswith(("BUF", "INV", "HB")):
                    if sink not in seen:
                        seen.add(sink)
                        stack.append(next(n for p, n in cells[sink][1].items() if p in OUTPUTS))
                else:
                    kinds.add(kind(cells, sink, pin))
                    if cells[sink][0].startswith("fakeram7"):
                        srams.add(sink)
        first = next(k for k in ORDER if k in kinds)
        counted[first] += 1
        for sram in sorted(srams):
            by_sram[sram] += 1 / len(srams)
    print(f"hold buffers {len(holds)}")
    for label in ORDER:
        print(f"  ending at {label}: {counted[label]}")
    for sram in sorted(by_sram):
        print(f"  SRAM {sram.lstrip(chr(92))}: {by_sram[sram]:.0f}")


if __name__ == "__main__":
    main()
