import os
import re

NETLIST = "build/flow/final/pnc.v"
ORDER = "build/flow/final/scan_chains.txt"
CHAIN = "5"
POSITION = "700"

# FLOP AND TIE NET
flop = None
with open(ORDER) as order:
    for line in order:
        words = line.split()
        if words[:2] == [CHAIN, POSITION]:
            flop = words[3]
if flop is None:
    raise SystemExit(f"{ORDER}: chain {CHAIN} has no position {POSITION}")

with open(NETLIST) as source:
    text = source.read()
tie = re.search(r"^\s*TIELO\w+\s+\S+\s*\(\s*\.L\(\s*([^\s()]+)\s*\)", text, flags=re.MULTILINE)
if tie is None:
    raise SystemExit(f"{NETLIST}: no tie-low cell")

# The flop's scan enable moves to a tie-low net, as an ECO that replaced the flop without its scan wiring would leave
# it. The chain still traces, but the flop captures D instead of shifting.
enable = re.search(r"\\" + re.escape(flop) + r"\s[^;]*?\.SE\(\s*([^\s()]+)\s*\)", text)
if enable is None:
    raise SystemExit(f"{NETLIST}: no scan enable on {flop}")
text = text[:enable.start(1)] + tie.group(1) + text[enable.end(1):]

with open(NETLIST + ".new", "w") as source:
    source.write(text)
os.replace(NETLIST + ".new", NETLIST)
print(f"{NETLIST}: scan enable of {flop} moved from {enable.group(1)} to tie-low net {tie.group(1)}")
