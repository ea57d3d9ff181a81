#!/usr/bin/env python3
"""Power of a sign-off run by group, kind of cell and unit, with the top instances and the clock gates.

Usage: power_census.py SIGNOFF_OUT CELLS_TSV

SIGNOFF_OUT is the sign-off command's folder of one level (report.json, power/instances.tsv,
activity/activity.tcl); CELLS_TSV is the per-cell file of scripts/cell_census.tcl on the same layout.
"""

import collections
import json
import re
import sys

CLOCK_HZ = 1.1e9


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            name, unit, kind, gate = line.rstrip("\n").replace("\\", "").split("\t")
            cells[name] = (unit, kind, gate)
    return cells


def read_activity(path):
    # Each line sets the toggle rate per second and the share of time at 1 of one pin
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    out, cells_path = sys.argv[1], sys.argv[2]
    figures = json.load(open(f"{out}/report.json"))["figures"]
    cells = read_cells(cells_path)
    activity = read_activity(f"{out}/activity/activity.tcl")

    print("Power by group (sign-off figures, mW)")
    for key in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]:
        print(f"  {key:26s} {figures[key]:8.2f}")
    print()

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(float)
    by_gate = collections.defaultdict(lambda: [0, 0.0, 0.0])
    instances = []
    missing = 0
    with open(f"{out}/power/instances.tsv") as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if name not in cells:
                if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                    missing += 1
                continue
            unit, kind, gate = cells[name]
            internal, switching, leakage = float(internal), float(switching), float(leakage)
            entry = by_kind[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            by_unit[unit] += internal + switching + leakage
            instances.append((internal + switching + leakage, name, cell, kind))
            if kind == "register":
                rate = max(activity.get(f"{name}.QN", (0.0, 0.0))[0], activity.get(f"{name}.Q", (0.0, 0.0))[0])
                group = by_gate[gate]
                group[0] += 1
                group[1] += internal + switching + leakage
                group[2] += rate / CLOCK_HZ
    if missing:
        print(f"error: {missing} cells of the power report are not in the census")
        sys.exit(1)

    print("Power by kind of cell (mW)")
    print(f"  {'kind':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}")
    for kind, (count, internal, switching, leakage) in sorted(by_kind.items(), key=lambda item: -sum(item[1][1:])):
        print(f"  {kind:16s} {count:7d} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:8.2f} "
              f"{(internal + switching + leakage) * 1e3:8.2f}")
    print()

    print("Power by unit (mW)")
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"  {unit:22s} {power * 1e3:8.2f}")
    print()

    print("Top instances (mW)")
    for power, name, cell, kind in sorted(instances, reverse=True)[:12]:
        print(f"  {power * 1e3:7.3f}  {name}  {cell}  {kind}")
    print()

    # A gate is open for the share of cycles that its enable is high; its registers change in the share
    # of cycles that their outputs toggle, on average
    gates = [(power, gate, count, changes)
             for gate, (count, power, changes) in by_gate.items() if gate != "-"]
    open_gates = {}
    for power, gate, count, changes in gates:
        enable = activity.get(f"{gate}.ENA")
        open_gates[gate] = enable[1] if enable else None
    print(f"Clock gates: {len(gates)}; registers behind gates {sum(g[2] for g in gates)}, "
          f"without {by_gate['-'][0]}")
    print(f"  {'gate':44s} {'regs':>5s} {'reg mW':>7s} {'open':>6s} {'change':>7s}")
    for power, gate, count, changes in sorted(gates, reverse=True)[:15]:
        share = open_gates[gate]
        share_text = f"{share * 100:5.1f}%" if share is not None else "    -"
        print(f"  {gate:44s} {count:5d} {power * 1e3:7.2f} {share_text} {changes / count * 100:6.1f}%")
    count, power, changes = by_gate["-"]
    if count:
        print(f"  {'(no gate)':44s} {count:5d} {power * 1e3:7.2f} {'100.0%':>6s} {changes / count * 100:6.1f}%")


if __name__ == "__main__":
    main()
