import os

FLOORPLAN = "build/flow/floorplan/pnc.def"
CUT_SITES = 186

# The floorplan's rows and die lose 186 sites (10.04 um) on the east side, as a core derived from the synthesized
# area instead of the frozen outline would.
with open(FLOORPLAN) as layout:
    lines = layout.readlines()

rows = [line.split() for line in lines if line.startswith("ROW ")]
step = int(rows[0][11])
cut = CUT_SITES * step
core_right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
new_right = core_right - cut

damaged = []
for line in lines:
    words = line.split()
    if line.startswith("DIEAREA "):
        words[6] = str(int(words[6]) - cut)
        line = " ".join(words) + "\n"
    elif line.startswith("ROW "):
        columns = min(int(words[7]), (new_right - int(words[3])) // int(words[11]))
        if columns <= 0:
            continue
        words[7] = str(columns)
        line = " ".join(words) + "\n"
    damaged.append(line)

with open(FLOORPLAN + ".new", "w") as layout:
    layout.writelines(damaged)
os.replace(FLOORPLAN + ".new", FLOORPLAN)
print(f"{FLOORPLAN}: core and die {cut / 1000:.2f} um narrower")
