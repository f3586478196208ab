import os
import shutil
import sys

FLOWS = {"landscape": "build/flow", "portrait": "build/portrait/flow"}

# Each named stage's DEF of the other outline is put in place of this outline's, as if the outline's checks had
# been pointed at the wrong build folder.
outline, stages = sys.argv[1], sys.argv[2:]
if outline not in FLOWS or not stages:
    raise SystemExit(f"usage: {sys.argv[0]} landscape|portrait STAGE...")
other = "portrait" if outline == "landscape" else "landscape"

for stage in stages:
    source = f"{FLOWS[other]}/{stage}/pnc.def"
    target = f"{FLOWS[outline]}/{stage}/pnc.def"
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target + ".new")
    os.replace(target + ".new", target)
    print(f"{target}: replaced by the {other} layout's {source}")
