#!/usr/bin/env python3
"""Outlines of the spare clusters drawn over a layout picture of the whole die."""
import argparse
import subprocess
import sys

# The picture shows the die with a margin of 5% of its height on every side
MARGIN = 0.05


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("picture")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, default=(397.008, 88.560))
    parser.add_argument("--used", help="spares that a metal-only change connects; their clusters are drawn in red")
    args = parser.parse_args()
    width, height = (int(value) for value in subprocess.run(
        ["identify", "-format", "%w %h", args.picture], check=True, capture_output=True, text=True).stdout.split())
    margin = MARGIN * min(args.die)
    scale = width / (args.die[0] + 2 * margin)
    if abs(height - scale * (args.die[1] + 2 * margin)) > 2:
        print(f"picture of {width} x {height} pixels does not show the die with its margin")
        return 1

    boxes = {}
    with open(args.record) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "spare":
                x, y = float(fields[3]), float(fields[4])
                box = boxes.setdefault(fields[5], [x, y, x, y])
                boxes[fields[5]] = [min(box[0], x), min(box[1], y), max(box[2], x + 1.0), max(box[3], y + 0.27)]
    if not boxes:
        print(f"no spares in {args.record}")
        return 1

    used_clusters = set()
    if args.used:
        with open(args.record) as handle:
            cluster_of = {fields[1]: fields[5] for fields in (line.split() for line in handle) if fields[0] == "spare"}
        with open(args.used) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if not fields:
                    continue
                if fields[0] not in cluster_of:
                    print(f"{fields[0]} is not a spare of {args.record}")
                    return 1
                used_clusters.add(cluster_of[fields[0]])

    draw = []
    for cluster, (x0, y0, x1, y1) in sorted(boxes.items()):
        left, right = (x0 - 1.5 + margin) * scale, (x1 + 1.5 + margin) * scale
        top, bottom = height - (y1 + 1.5 + margin) * scale, height - (y0 - 1.5 + margin) * scale
        colour = "red" if cluster in used_clusters else "white"
        draw += ["-stroke", colour, "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", args.picture, "-fill", "none", "-strokewidth", "4", *draw,
                    "-resize", "900x", args.output], check=True)
    print(f"{len(boxes)} clusters marked in {args.output}, {len(used_clusters)} of them used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
