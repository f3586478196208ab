import os

SPEF = "build/checks/pnc.spef"
REGISTER = r"g_sub\[2\]\.u_ramp\.theta\[0\]\$_DFF_P_"
ADDED_PF = 0.2

with open(SPEF) as parasitics:
    lines = parasitics.readlines()

# NAME MAP
index = None
for line in lines:
    words = line.split()
    if len(words) == 2 and words[1] == REGISTER:
        index = words[0]
        break
    if line.startswith("*D_NET"):
        break
if index is None:
    raise SystemExit(f"{SPEF}: {REGISTER} is not in the name map")

# OUTPUT NET OF THE REGISTER
output_pin = f"{index}:QN"
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif line.startswith("*I ") and line.split()[1] == output_pin:
        break
else:
    raise SystemExit(f"{SPEF}: no net leaves {output_pin}")

# 200 fF more at the register's output, about what a 1,000 um detour across the block would add to the accumulator
# loop. On r19 the 50 fF of earlier layouts left this ramp 95 ps of slack, and 200 fF takes it to -105 ps.
header = lines[start].split()
lines[start] = f"{header[0]} {header[1]} {float(header[2]) + ADDED_PF:g}\n"
for number in range(start, len(lines)):
    words = lines[number].split()
    if len(words) == 3 and words[1] == output_pin:
        lines[number] = f"{words[0]} {words[1]} {float(words[2]) + ADDED_PF:g}\n"
        break
    if words[:1] == ["*END"]:
        raise SystemExit(f"{SPEF}: no ground capacitance at {output_pin}")

with open(SPEF + ".new", "w") as parasitics:
    parasitics.writelines(lines)
os.replace(SPEF + ".new", SPEF)
print(f"{SPEF}: net {header[1]} from {REGISTER} given {ADDED_PF * 1000:.0f} fF more")
