import os
import re

NETLIST = "build/flow/synth/pnc.v"
ADDED = r"\g_sub[1].u_rotator.g_iteration[0].tag[0]$_DFF_P_"
CLOCK_FROM = r"\g_sub[1].u_rotator.g_iteration[0].x[0]$_DFF_P_"
DATA_FROM = r"\g_sub[0].u_rotator.g_iteration[0].tag[0]$_DFF_P_"

with open(NETLIST) as source:
    text = source.read()
if ADDED + " " in text:
    raise SystemExit(f"{NETLIST}: {ADDED} is already there")


def pin_net(instance, pin):
    found = re.search(re.escape(instance) + r"\s[^;]*?\." + pin + r"\(\s*([^\s()]+)\s*\)", text)
    if found is None:
        raise SystemExit(f"{NETLIST}: no pin {pin} on {instance}")
    return found.group(1)


# Lane 1 gets back the tag flop of its first iteration, which synthesis removed because nothing reads it. It takes
# the lane's stage clock and lane 0's tag input, and its output drives nothing.
clock = pin_net(CLOCK_FROM, "CLK")
data = pin_net(DATA_FROM, "D")
last = max(int(number) for number in re.findall(r"\b_(\d+)_\b", text))
output = f"_{last + 1:06d}_"

first_wire = re.search(r"^\s*wire\b", text, flags=re.MULTILINE).start()
text = text[:first_wire] + f"  wire {output};\n" + text[first_wire:]
end = text.rindex("endmodule")
text = (text[:end] + f"  DFFHQNx1_ASAP7_75t_R {ADDED}  (\n    .QN({output}),\n    .CLK({clock}),\n    .D({data})\n  );\n"
        + text[end:])

with open(NETLIST + ".new", "w") as source:
    source.write(text)
os.replace(NETLIST + ".new", NETLIST)
print(f"{NETLIST}: {ADDED} added on clock {clock}, data {data}, output {output}")
