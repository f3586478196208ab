import os
import re
import sys

MODEL = sys.argv[1] if len(sys.argv) > 1 else "views/pnc_ff.lib"
ADDED = 25.0

# Every clock-to-output arc of the fast model grows by 25 ps, as when the model is written from constraints that
# keep the clock port's driving cell.
with open(MODEL) as model:
    lines = model.readlines()

damaged = []
clocked = False
table = False
changed = 0
for line in lines:
    words = line.split()
    if words[:1] == ["timing()"]:
        clocked = False
    elif words[:3] == ["timing_type", ":", "rising_edge;"]:
        clocked = True
    elif clocked and re.match(r"\s*cell_(rise|fall)\(", line):
        table = True
    elif table and "}" in line:
        table = False
    elif table and '"' in line:
        line = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + ADDED:g}", line)
        changed += 1
    damaged.append(line)
if not changed:
    sys.exit(f"{MODEL}: no clock-to-output table")

with open(MODEL + ".new", "w") as model:
    model.writelines(damaged)
os.replace(MODEL + ".new", MODEL)
print(f"{MODEL}: {changed} rows of clock-to-output delay {ADDED:g} ps longer")
