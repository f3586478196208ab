import os
import re

NETLIST = "build/flow/final/pnc.v"

# Every scan flop and buffer goes to its super-low threshold twin, as a timing repair that swapped them without a
# limit would leave them. The flops alone came to 30% on the layout with spares.
with open(NETLIST) as source:
    text = source.read()

text, swapped = re.subn(r"^(\s*(?:SDF|BUF)\w+_ASAP7_75t_)(R|L)\b", r"\1SL", text, flags=re.MULTILINE)
if swapped == 0:
    raise SystemExit(f"{NETLIST}: no scan flops or buffers found")

with open(NETLIST + ".new", "w") as source:
    source.write(text)
os.replace(NETLIST + ".new", NETLIST)
print(f"{NETLIST}: {swapped} scan flops and buffers swapped to SLVT")
