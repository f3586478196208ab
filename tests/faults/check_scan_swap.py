import os
import re

NETLIST = "build/flow/final/pnc.v"
ORDER = "build/flow/final/scan_chains.txt"
POSITION = 600

# FLOPS TO CROSS
flops = {}
with open(ORDER) as order:
    for line in order:
        words = line.split()
        if len(words) == 5 and words[1] == str(POSITION) and words[0] in ("3", "4"):
            flops[words[0]] = words[3]
if len(flops) != 2:
    raise SystemExit(f"{ORDER}: chains 3 and 4 do not both reach position {POSITION}")

with open(NETLIST) as source:
    text = source.read()

# The scan inputs of the two flops trade nets, as a stitching edit that crossed chains 3 and 4 would leave them.
pins = []
for name in (flops["3"], flops["4"]):
    statement = re.search(r"\\" + re.escape(name) + r"\s[^;]*?\.SI\(\s*([^\s()]+)\s*\)", text)
    if statement is None:
        raise SystemExit(f"{NETLIST}: no scan input on {name}")
    pins.append(statement.span(1))
    print(f"{name}: SI on {statement.group(1)}")

(first_start, first_end), (second_start, second_end) = sorted(pins)
text = (text[:first_start] + text[second_start:second_end] + text[first_end:second_start]
        + text[first_start:first_end] + text[second_end:])

with open(NETLIST + ".new", "w") as source:
    source.write(text)
os.replace(NETLIST + ".new", NETLIST)
