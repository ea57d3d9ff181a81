#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SRAM_MASTERS = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]


# ROUTE GUIDES
# Each net's guide boxes, on the global router's grid, counted once per net, gcell and layer
def guide_demand(path, gcell, columns, rows):
    demand = {layer: np.zeros((rows, columns), dtype=np.int32) for layer in SIGNAL_LAYERS}
    covered = {layer: np.zeros((rows, columns), dtype=bool) for layer in SIGNAL_LAYERS}
    box = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d+)$")
    with open(path) as guides:
        for line in guides:
            line = line.strip()
            if line == "(":
                for mask in covered.values():
                    mask[:] = False
                continue
            if line == ")":
                for layer in SIGNAL_LAYERS:
                    demand[layer] += covered[layer]
                continue
            match = box.match(line)
            if not match or match.group(5) not in demand:
                continue
            x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
            column0, column1 = max(x0 // gcell, 0), min((x1 - 1) // gcell, columns - 1)
            row0, row1 = max(y0 // gcell, 0), min((y1 - 1) // gcell, rows - 1)
            covered[match.group(5)][row0:row1 + 1, column0:column1 + 1] = True
    return demand


# TRACK CAPACITY
# The router's own total of tracks on each layer, from its final congestion report, spread evenly over the grid
def layer_capacity(log_path, cells):
    text = Path(log_path).read_text()
    report = text[text.index("Final congestion report"):]
    capacity = {}
    for layer in SIGNAL_LAYERS:
        match = re.search(rf"^{layer}\s+(\d+)\s+(\d+)", report, re.M)
        if not match:
            sys.exit(f"no {layer} row in the congestion report of {log_path}")
        capacity[layer] = int(match.group(1)) / cells
    return capacity


# MACROS
def macro_boxes(def_text, platform):
    sizes = {}
    for master in SRAM_MASTERS:
        lef = Path(platform, "lef", f"{master}.lef").read_text()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups()
        sizes[master] = (float(width), float(height))
    boxes = []
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", def_text):
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((int(x), int(y), width, height))
    return boxes


def colour(usage):
    # blue at 0, green at 50%, yellow at 80%, red at 100% and above
    stops = np.array([0.0, 0.5, 0.8, 1.0])
    colours = np.array([[20, 30, 120], [40, 170, 70], [240, 220, 40], [220, 30, 30]], dtype=float)
    usage = np.clip(usage, 0.0, 1.0)
    return np.stack([np.interp(usage, stops, colours[:, channel]) for channel in range(3)], axis=-1)


def main():
    parser = argparse.ArgumentParser(description="Picture of global-route demand against track capacity")
    parser.add_argument("guides")
    parser.add_argument("route_log")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gcell", type=int, default=570)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--region", action="append", default=[], help="NAME:X0:X1 in um, over the core's height")
    arguments = parser.parse_args()

    def_text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    columns = -(-(die[2] - die[0]) // arguments.gcell)
    rows = -(-(die[3] - die[1]) // arguments.gcell)

    demand = guide_demand(arguments.guides, arguments.gcell, columns, rows)
    capacity = layer_capacity(arguments.route_log, columns * rows)
    total_demand = sum(demand[layer] for layer in SIGNAL_LAYERS).astype(float)
    total_capacity = sum(capacity.values())
    usage = total_demand / total_capacity
    worst = max(demand[layer].max() / capacity[layer] for layer in SIGNAL_LAYERS)
    print(f"grid {columns} x {rows} gcells of {arguments.gcell / units:.2f} um; mean usage {usage.mean():.1%}, "
          f"highest gcell {usage.max():.1%} of all layers, {worst:.0%} on one layer; "
          f"{(usage > 0.8).mean():.2%} of gcells above 80%")

    for region in arguments.region:
        name, x0, x1 = region.split(":")
        first, last = int(float(x0) * units) // arguments.gcell, int(float(x1) * units) // arguments.gcell
        part = usage[:, first:last + 1]
        print(f"{name} channel, x {float(x0):.1f} to {float(x1):.1f} um: mean usage {part.mean():.1%}, "
              f"highest gcell {part.max():.1%}, {(part > 0.8).mean():.2%} of gcells above 80%")

    image = colour(usage)[::-1]
    for x, y, width, height in macro_boxes(def_text, arguments.platform):
        column0, row0 = x // arguments.gcell, y // arguments.gcell
        column1 = int((x + width * units) // arguments.gcell)
        row1 = int((y + height * units) // arguments.gcell)
        for row in (row0, row1):
            image[rows - 1 - min(row, rows - 1), column0:column1 + 1] = 255
        image[rows - 1 - min(row1, rows - 1):rows - row0, [column0, min(column1, columns - 1)]] = 255
    image = np.repeat(np.repeat(image, arguments.scale, axis=0), arguments.scale, axis=1).astype(np.uint8)

    ppm = Path(arguments.png).with_suffix(".ppm")
    with open(ppm, "wb") as output:
        output.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
        output.write(image.tobytes())
    subprocess.run(["convert", str(ppm), arguments.png], check=True)
    ppm.unlink()


if __name__ == "__main__":
    main()
