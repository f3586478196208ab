#!/usr/bin/env python3
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

# The released tree is copied into OUT and the changes are applied in the order given. The copy is made again only
# when the content of a released file or of a change differs from the one recorded in OUT/stamp, never on dates.
TREE = ["design.json", "rtl", "model", "tb", "doc"]


def digest(paths):
    lines = []
    for path in paths:
        path = pathlib.Path(path)
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for name in files:
            lines.append("%s  %s" % (hashlib.sha256(name.read_bytes()).hexdigest(), name))
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: source_tree.py OUT PATCH...")
    out = pathlib.Path(sys.argv[1])
    patches = sys.argv[2:]
    for patch in patches:
        if not pathlib.Path(patch).is_file():
            sys.exit("source: the change %s does not exist" % patch)
    stamp = digest(TREE + patches)
    if (out / "stamp").is_file() and (out / "stamp").read_text() == stamp:
        return

    work = out.with_name(out.name + ".new")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for entry in TREE:
        if pathlib.Path(entry).is_dir():
            shutil.copytree(entry, work / entry)
        else:
            shutil.copy(entry, work / entry)
    for patch in patches:
        with open(patch, "rb") as stream:
            result = subprocess.run(["patch", "-s", "-p1", "-N", "-d", str(work)], stdin=stream,
                                    capture_output=True, text=True)
        if result.returncode:
            sys.exit("source: %s does not apply\n%s" % (patch, result.stdout + result.stderr))

    design = json.loads((work / "design.json").read_text())
    inside = lambda name: str(out / name)
    design["files"] = [inside(name) for name in design["files"]]
    design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])
    (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (work / "stamp").write_text(stamp)

    shutil.rmtree(out, ignore_errors=True)
    work.rename(out)
    print("source: %s from the released tree and %s" % (out, " ".join(patches) or "no change"))


if __name__ == "__main__":
    main()
