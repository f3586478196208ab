import os
import sys

ABSTRACT = sys.argv[1] if len(sys.argv) > 1 else "views/pnc.lef"
PIN = "dm_valid"
SHIFT = 0.144

# The pin's shapes move 144 nm along the east edge, as an abstract written before a late pin change would have them.
with open(ABSTRACT) as abstract:
    lines = abstract.readlines()

damaged = []
inside = False
moved = 0
for line in lines:
    words = line.split()
    if words[:2] == ["PIN", PIN]:
        inside = True
    elif words[:2] == ["END", PIN]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(word) for word in words[1:5])
        line = f"        RECT  {x1:g} {y1 + SHIFT:g} {x2:g} {y2 + SHIFT:g} ;\n"
        moved += 1
    damaged.append(line)
if not moved:
    sys.exit(f"{ABSTRACT}: no shape of pin {PIN}")

with open(ABSTRACT + ".new", "w") as abstract:
    abstract.writelines(damaged)
os.replace(ABSTRACT + ".new", ABSTRACT)
print(f"{ABSTRACT}: {PIN} moved {SHIFT * 1000:.0f} nm north")
