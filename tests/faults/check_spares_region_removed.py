import os
import re

LAYOUT = "build/flow/final/pnc.def"

# The clusters among register-block flops, those whose second spare flop is on axi_clk, are taken out of the
# layout, as if the register block had been left without spares.
with open(LAYOUT) as layout:
    text = layout.read()

bus_clusters = set()
for net in re.split(r"\n\s*- ", text.split("\nNETS ")[1]):
    if "axi_clk" in net.split()[0]:
        bus_clusters.update(re.findall(r"\( spare_(\d+)_flop_1 CLK \)", net))
if not bus_clusters:
    raise SystemExit("no cluster has a spare flop on axi_clk")

lines = []
in_components = False
for line in text.splitlines(keepends=True):
    if line.startswith("COMPONENTS "):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        in_components = False
    match = re.match(r"\s*- spare_(\d+)_", line)
    if in_components and match and match.group(1) in bus_clusters:
        continue
    lines.append(line)

with open(LAYOUT + ".new", "w") as layout:
    layout.writelines(lines)
os.replace(LAYOUT + ".new", LAYOUT)
print(f"{LAYOUT}: clusters {', '.join(sorted(bus_clusters))} of the register block removed")
