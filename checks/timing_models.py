import os
import subprocess
import sys

CORNERS = ("ss", "ff")
# The models reproduce a flat run on the parasitics that they were written from to within about 4 ps (table
# interpolation at the port's slew and load, rise and fall merged into one arc). A larger difference would eat
# into the 8 ps hold uncertainty of a chip that times the block through its model.
TOLERANCE = 5.0
SCRIPT = os.path.join(os.path.dirname(__file__), "timing_models.tcl")


def session(command, settings, log_path):
    """Runs one timing session and returns its result lines, or None when it fails."""
    environment = dict(os.environ, **settings)
    with open(log_path, "w") as log:
        status = subprocess.run(command + [SCRIPT], env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(log_path) as log:
        lines = log.read().splitlines()
    if status != 0:
        print(f"{' '.join(command)} failed with status {status}, see {log_path}:")
        print("\n".join(lines[-10:]))
        return None
    return [line.split() for line in lines if line.startswith(("slack ", "reference "))]


def slacks(lines):
    found = {}
    for words in lines:
        if words[0] != "slack":
            continue
        group, clock, direction, corner, check = words[1:6]
        value = None if words[6] == "none" else float(words[6])
        found[(group, corner, check)] = {"clock": clock, "direction": direction, "slack": value,
                                         "path": " -> ".join(words[7:9])}
    return found


def main():
    layout_def, parasitics, constraints, views, folder, threads, name = sys.argv[1:8]
    title = f"CHECK timing_models {os.environ['SPEED_GRADE']} MHz"
    os.makedirs(folder, exist_ok=True)

    # FLAT RUN
    flat_lines = session(["openroad", "-no_init", "-threads", threads, "-exit"],
                         {"CHECK_MODEL": "flat", "CHECK_DEF": layout_def, "CHECK_SPEF": parasitics,
                          "CHECK_SDC": constraints}, os.path.join(folder, "timing_models_flat.log"))
    if flat_lines is None:
        print(f"{title}: the flat run failed: FAIL")
        return 1
    flat = slacks(flat_lines)
    references = {}
    for words in flat_lines:
        if words[0] == "reference":
            clock, corner, early, late, pin = words[1:6]
            references[(clock, corner)] = {"hold": float(early), "setup": float(late)}
            print(f"reference {clock} {corner}: {pin} early {float(early):.1f} late {float(late):.1f} ps")

    # MODEL RUNS
    model = {}
    for corner in CORNERS:
        library = os.path.join(views, f"{name}_{corner}.lib")
        lines = session(["sta", "-no_init", "-exit"],
                        {"CHECK_MODEL": library, "CHECK_CORNER": corner, "CHECK_SDC": constraints},
                        os.path.join(folder, f"timing_models_{corner}.log"))
        if lines is None:
            print(f"{title}: the {corner} model run failed: FAIL")
            return 1
        model.update(slacks(lines))

    # COMPARISON
    # The model's slack is moved onto the flat run's reference: an input launches and an output is captured that
    # much later there.
    print(f"{'group':12} {'corner':6} {'check':5} {'flat':>9} {'model':>9} {'difference':>10}")
    failures = []
    worst = None
    for key in flat:
        group, corner, check = key
        expected = flat[key]
        found = model.get(key)
        verdict = "PASS"
        if found is None or (expected["slack"] is None) != (found["slack"] is None):
            verdict = "FAIL"
            text = f"{'timed' if expected['slack'] is not None else 'untimed'} flat, " \
                   f"{'timed' if found and found['slack'] is not None else 'untimed'} in the model"
            print(f"{group:12} {corner:6} {check:5} {text}: {verdict}")
            failures.append(f"{group} {corner} {check}")
            continue
        if expected["slack"] is None:
            print(f"{group:12} {corner:6} {check:5} untimed in both")
            continue
        reference = references[(expected["clock"], corner)][check]
        moved = reference if (expected["direction"] == "output") == (check == "setup") else -reference
        slack = found["slack"] + moved
        difference = slack - expected["slack"]
        if abs(difference) > TOLERANCE:
            verdict = "FAIL"
            failures.append(f"{group} {corner} {check} {difference:+.1f}")
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, f"{group} {corner} {check}")
        print(f"{group:12} {corner:6} {check:5} {expected['slack']:9.1f} {slack:9.1f} {difference:+10.1f}  {verdict}"
              f"  flat {expected['path']}")

    passed = not failures and worst is not None
    summary = f"worst difference {worst[0]:+.1f} ps ({worst[1]})" if worst else "no timed group"
    if failures:
        summary += f", {len(failures)} of {len(flat)} outside ({', '.join(failures)})"
    print(f"{title}: {summary} vs model slack within {TOLERANCE:.0f} ps of flat at SS and FF: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
