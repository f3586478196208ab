import os

SPEF = "build/checks/pnc.spef"
REGISTER = r"g_sub\[0\]\.u_ramp\.theta\[0\]\$_DFF_P_"
VIA_OHMS = 25000.0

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

# LEAF NET OF THE REGISTER
clock_pin = f"{index}:CLK"
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif line.startswith("*I ") and line.split()[1] == clock_pin:
        break
else:
    raise SystemExit(f"{SPEF}: no net reaches {clock_pin}")

# The via at the leaf buffer's output is given 25 kOhm, as a failing via would have, so every register on the
# leaf sees its clock late.
driver = None
for number in range(start, len(lines)):
    words = lines[number].split()
    if words[:1] == ["*I"] and words[2] == "O":
        driver = words[1]
    elif driver and len(words) == 4 and driver in words[1:3]:
        lines[number] = f"{words[0]} {words[1]} {words[2]} {VIA_OHMS} \n"
        break
    elif words[:1] == ["*END"]:
        raise SystemExit(f"{SPEF}: no resistor at the driver of the net starting on line {start + 1}")

with open(SPEF + ".new", "w") as parasitics:
    parasitics.writelines(lines)
os.replace(SPEF + ".new", SPEF)
print(f"{SPEF}: net {lines[start].split()[1]} clocking {REGISTER}, resistor at driver {driver} set to {VIA_OHMS:.0f} ohm")
