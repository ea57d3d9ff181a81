#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIGNAL_METALS = {f"M{level}" for level in range(1, 8)}
EDGE_ALLOWANCE_UM = 0.5


def lef_supply_straps(lef_text):
    straps = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"PIN {net}\n(.*?)END {net}", lef_text, re.S)
        if not match:
            sys.exit(f"abstract has no supply pin {net}")
        body = match.group(1)
        if f"USE {'POWER' if net == 'VDD' else 'GROUND'}" not in body:
            sys.exit(f"supply pin {net} lacks its USE")
        straps[net] = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("trial_def")
    parser.add_argument("drc_report")
    arguments = parser.parse_args()

    faults = []
    lef_text = Path(arguments.lef).read_text()
    straps = lef_supply_straps(lef_text)
    text = Path(arguments.trial_def).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # BLOCK OUTLINE IN THE TRIAL
    size = re.search(r"SIZE (\S+) BY (\S+) ;", lef_text)
    width, height = float(size.group(1)), float(size.group(2))
    placed = re.search(r"- \S+ cortes_mc \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N ;", text)
    if not placed:
        sys.exit("no placed cortes_mc in the trial")
    x0, y0 = int(placed.group(1)) / units, int(placed.group(2)) / units
    margin = EDGE_ALLOWANCE_UM
    inner = (x0 + margin, y0 + margin, x0 + width - margin, y0 + height - margin)

    def inside(x, y):
        return inner[0] < x < inner[2] and inner[1] < y < inner[3]

    # ROUTER MARKERS
    markers = sum(1 for line in Path(arguments.drc_report).read_text().splitlines() if line.startswith("violation type"))
    if markers:
        faults.append(f"{markers} router markers in {arguments.drc_report}")

    # SIGNAL WIRES OVER THE BLOCK
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    crossed = False
    routed = 0
    for match in re.finditer(r"^\s+- (\S+)(.*?);$", nets, re.S | re.M):
        name, body = match.groups()
        if "ROUTED" not in body:
            faults.append(f"net {name} is not routed")
            continue
        routed += 1
        for segment in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [^)]* \)\s*)+)(\S*)", body):
            layer, points_text, via = segment.groups()
            points = []
            for point in re.findall(r"\( ([^)]*) \)", points_text):
                fields = point.split()
                x = points[-1][0] if fields[0] == "*" else int(fields[0]) / units
                y = points[-1][1] if fields[1] == "*" else int(fields[1]) / units
                points.append((x, y))
            for start, end in zip(points, points[1:] or points):
                steps = 20
                for step in range(steps + 1):
                    x = start[0] + (end[0] - start[0]) * step / steps
                    y = start[1] + (end[1] - start[1]) * step / steps
                    if not inside(x, y):
                        continue
                    crossed = True
                    if layer in SIGNAL_METALS:
                        faults.append(f"net {name} runs on {layer} over the block at ({x:.3f}, {y:.3f})")
                        break
    if routed == 0:
        faults.append("no routed net in the trial")
    if not crossed:
        faults.append("no net passed over the block, so the obstructions were not tried")

    # SUPPLY VIAS ONTO THE M7 PINS
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    for net, rectangles in straps.items():
        start = special.index(f"- {net} ")
        body = special[start:special.index(";\n", start)]
        vias = [(int(x) / units - x0, int(y) / units - y0)
                for x, y in re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via7", body)]
        for left, bottom, right, top in rectangles:
            count = sum(1 for x, y in vias if left <= x <= right and bottom <= y <= top)
            if count < 2:
                faults.append(f"{net} strap at x = {left:.3f} um takes {count} vias from M8, fewer than 2")

    for fault in faults[:40]:
        print(fault)
    print(f"abstract trial: {routed} nets routed, {markers} router markers, "
          f"{sum(len(rectangles) for rectangles in straps.values())} supply straps, {len(faults)} faults")
    print("ABSTRACT CHECK FAIL" if faults else "ABSTRACT CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
