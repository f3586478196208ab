#!/usr/bin/env python3
"""Report, not a check: splits a sign-off run's power on the workload into the block's parts.

Usage: power_parts.py SIGNOFF_OUT LIMITS.toml

SIGNOFF_OUT is the folder of a sign-off run with the power check (power/instances.tsv and report.json). Each
instance is put in one part by its cell and name: the SRAMs; registers (flops and lockup latches); the clock tree
(clock buffers, the SRAM clock taps and drivers, balance buffers and clock gates); hold buffers (named hold<N> by
repair); taps and fill; and the rest as data logic. Sign-off adds the specification's assumed power of each SRAM
(power.macro_mw in the limits) on top of the SRAM's Liberty power, and that is given as a part of its own. The
parts must add up to the run's power_mw within 0.01 mW.
"""
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_balance_|axi_clk_balance_)|_clock_(buffer|driver)$")
PARTS = ("SRAM, Liberty", "SRAM, assumed", "registers", "clock tree", "data logic", "hold buffers",
         "taps and fill")


def part_of(instance, cell):
    if cell.startswith("fakeram"):
        return "SRAM, Liberty"
    if cell.startswith("ICG") or CLOCK_NAMES.search(instance):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if re.match(r"(TAPCELL|DECAP|FILLER)", cell):
        return "taps and fill"
    return "data logic"


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    folder, limits_path = sys.argv[1:]
    limits = tomllib.load(open(limits_path, "rb"))
    assumed_mw = limits["power"]["macro_mw"]
    figures = json.load(open(f"{folder}/report.json"))["figures"]
    if "power_mw" not in figures:
        raise SystemExit(f"FAIL no power_mw in {folder}/report.json")

    power = defaultdict(float)
    leakage = defaultdict(float)
    cells = defaultdict(int)
    macros = defaultdict(int)
    with open(f"{folder}/power/instances.tsv") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(rows.fieldnames or ()) != expected:
            raise SystemExit(f"FAIL unexpected columns {rows.fieldnames} in instances.tsv")
        for row in rows:
            try:
                total = float(row["total_w"]) * 1e3
                leak = float(row["leakage_w"]) * 1e3
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL unparsed line in instances.tsv: {row}")
            part = part_of(row["instance"], row["cell"])
            power[part] += total
            leakage[part] += leak
            cells[part] += 1
            if row["cell"] in assumed_mw:
                macros[row["cell"]] += 1
    if not cells:
        raise SystemExit("FAIL instances.tsv lists no instance")

    for cell, count in macros.items():
        power["SRAM, assumed"] += count * assumed_mw[cell]
        cells["SRAM, assumed"] += count

    total = sum(power.values())
    print(f"{'part':<16} {'cells':>7} {'power mW':>9} {'leakage mW':>11}")
    for part in PARTS:
        print(f"{part:<16} {cells[part]:>7} {power[part]:>9.2f} {leakage[part]:>11.3f}")
    print(f"{'all':<16} {sum(cells[part] for part in PARTS if part != 'SRAM, assumed'):>7} {total:>9.2f} "
          f"{sum(leakage.values()):>11.3f}")
    print(f"power_mw of the run {figures['power_mw']:.2f}")
    if abs(total - figures["power_mw"]) > 0.01:
        raise SystemExit(f"FAIL the parts add up to {total:.3f} mW, the run gives {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
