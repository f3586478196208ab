import os
import re

NETLIST = "build/flow/final/pnc.v"

# Every scan flop goes to its super-low threshold twin, as a timing repair that swapped flops without a limit would
# leave them.
with open(NETLIST) as source:
    text = source.read()

text, swapped = re.subn(r"^(\s*SDF\w+_ASAP7_75t_)(R|L)\b", r"\1SL", text, flags=re.MULTILINE)
if swapped == 0:
    raise SystemExit(f"{NETLIST}: no scan flops found")

with open(NETLIST + ".new", "w") as source:
    source.write(text)
os.replace(NETLIST + ".new", NETLIST)
print(f"{NETLIST}: {swapped} scan flops swapped to SLVT")
