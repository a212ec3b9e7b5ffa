#!/usr/bin/env python3
"""Power of a level at the workload by group, from a sign-off run's report.json
and power/instances.tsv: the macros' Liberty part by cell, their fixed part
(the level's power less the instance table), and the logic's clock, register
and combinational figures. Usage: power_groups.py RUN_FOLDER [RUN_FOLDER ...]"""
import collections
import json
import sys


def groups(folder):
    with open(f"{folder}/report.json") as handle:
        figures = json.load(handle)["figures"]
    macros = collections.Counter()
    count = collections.Counter()
    listed = 0.0
    with open(f"{folder}/power/instances.tsv") as handle:
        header = handle.readline().split("\t")
        total = header.index("total_w\n") if "total_w\n" in header else header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            watts = float(fields[total])
            listed += watts
            cell = fields[1]
            if cell.startswith("fakeram") or cell == "ulysses_slice":
                macros[cell] += watts * 1e3
                count[cell] += 1
    rows = [(f"{cell} x{count[cell]}, Liberty", mw) for cell, mw in sorted(macros.items())]
    rows.append(("fixed part (limits, and blocks by their own runs)", figures["power_mw"] - listed * 1e3))
    for name in ("clock", "sequential", "combinational"):
        rows.append((f"{name}", figures[f"{name}_power_mw"]))
    rows.append(("leakage (in the rows above)", figures["leakage_power_mw"]))
    rows.append(("total", figures["power_mw"]))
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for folder in sys.argv[1:]:
        print(folder)
        for name, mw in groups(folder):
            print(f"  {name:40s} {mw:8.2f}")


if __name__ == "__main__":
    main()
