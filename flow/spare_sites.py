#!/usr/bin/env python3
"""Spare cluster sites for the floorplan: a greedy cover of the standard-cell rows."""
import argparse
import itertools
import math
import os
import re
import sys

import numpy

from layout_settings import read_settings, tcl_list

REACH_UM = 22.0
POINT_STEP_X = 2.0
POINT_ROWS = 4
SITE_STEP_X = 2.0
SITE_ROWS = 4
ROW_HEIGHT = 0.27
KEEP_OUT_X = 1.0
KEEP_OUT_Y = 0.54
STRIP_UM = 6.0
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")


def macro_sizes():
    sizes = {}
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for master in SRAM_MASTERS:
        with open(os.path.join(folder, f"{master}.lef")) as handle:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_floorplan(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    sizes = macro_sizes()
    macros = []
    pattern = r"^\s*- (\S+) (" + "|".join(SRAM_MASTERS) + r") \+ \S+ \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        x, y = int(x) / scale, int(y) / scale
        macros.append({"name": name, "master": master, "box": (x, y, x + width, y + height)})
    if not rows or len(macros) != 7:
        raise ValueError(f"{len(rows)} rows and {len(macros)} macros read from {path}")
    return rows, macros


def channels(macros, settings):
    """The congested macro channels of the layout's settings, where a site takes the small cluster. Each span runs
    from one macro edge to another, each edge given as master, index among that master's instances in name order,
    side (west or east) and an offset in um; a fourth word, a macro as master and index, limits the span to that
    macro's height, and without it the span takes every row."""
    by_master = {}
    for macro in sorted(macros, key=lambda m: natural_key(m["name"])):
        by_master.setdefault(macro["master"], []).append(macro["box"])
    spans = []
    for entry in split_spans(tcl_list(settings["spare_channels"])):
        name, west, east = entry[:3]
        edges = []
        for edge in (west, east):
            master, index, side, offset = tcl_list(edge)
            box = by_master[master][int(index)]
            edges.append((box[0] if side == "west" else box[2]) + float(offset))
        low, high = -math.inf, math.inf
        if len(entry) == 4:
            master, index = tcl_list(entry[3])
            box = by_master[master][int(index)]
            low, high = box[1], box[3]
        spans.append((name, edges[0], edges[1], low, high))
    return spans


def split_spans(words):
    """Groups the words of spare_channels into spans: a name, two edges (lists of four words) and an optional
    macro (a list of two words)."""
    spans, index = [], 0
    while index < len(words):
        entry = words[index:index + 3]
        index += 3
        if len(entry) != 3 or any(len(tcl_list(edge)) != 4 for edge in entry[1:]):
            raise ValueError("spare_channels is not a list of name, west edge, east edge and an optional macro")
        if index < len(words) and len(tcl_list(words[index])) == 2:
            entry.append(words[index])
            index += 1
        spans.append(entry)
    return spans


def natural_key(name):
    """Name order with numbers compared as numbers, as Tcl's lsort -dictionary gives for the macros here."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def strip(x, y, rows, macros):
    """A site in a thin band of rows above or below a macro, where only a small cluster fits."""
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + ROW_HEIGHT
    low, high = bottom, top
    for box in (m["box"] for m in macros):
        if box[0] - KEEP_OUT_X <= x <= box[2] + KEEP_OUT_X:
            if box[3] <= y:
                low = max(low, box[3] + KEEP_OUT_Y)
            elif box[1] >= y:
                high = min(high, box[1] - KEEP_OUT_Y)
    return "strip" if high - low < STRIP_UM else "open"


def row_points(rows, macros, step_x, every_row):
    halos = [(b[0] - KEEP_OUT_X, b[1] - KEEP_OUT_Y, b[2] + KEEP_OUT_X, b[3] + KEEP_OUT_Y)
             for b in (m["box"] for m in macros)]
    points = set()
    row_ys = sorted({row[1] for row in rows})
    chosen = set(row_ys[index] for index in range(0, len(row_ys), every_row))
    for x0, y, x1 in rows:
        if y not in chosen:
            continue
        y_mid = y + ROW_HEIGHT / 2
        x = math.ceil(x0 / step_x) * step_x
        while x < x1:
            if not any(h[0] <= x <= h[2] and h[1] <= y_mid <= h[3] for h in halos):
                points.add((round(x, 3), round(y_mid, 3)))
            x += step_x
    return sorted(points)


def reach_matrix(sites, points, reach):
    """Which points each site reaches, a row for each site, worked out in slices to bound the memory."""
    rows = []
    for first in range(0, len(sites), 500):
        block = sites[first:first + 500]
        distance = (block[:, None, 0] - points[None, :, 0]) ** 2 + (block[:, None, 1] - points[None, :, 1]) ** 2
        rows.append(distance <= reach * reach)
    return numpy.vstack(rows)


def cover(points, sites, reach):
    """Greedy set cover, then two sites merged into one wherever a single site reaches all that only they reach,
    and sites that reach nothing of their own dropped."""
    reaches = reach_matrix(sites, points, reach)
    uncovered = numpy.ones(len(points), bool)
    chosen = []
    while uncovered.any():
        gains = reaches[:, uncovered].sum(axis=1)
        best = int(numpy.argmax(gains))
        if gains[best] == 0:
            raise ValueError(f"{int(uncovered.sum())} row points reach no site")
        chosen.append(best)
        uncovered &= ~reaches[best]

    changed = True
    while changed:
        changed = False
        counts = reaches[chosen].sum(axis=0)
        for first, second in itertools.combinations(chosen, 2):
            if ((sites[first] - sites[second]) ** 2).sum() > (2 * reach) ** 2:
                continue
            own = (reaches[first] | reaches[second]) & (counts == reaches[first].astype(int) + reaches[second])
            able = reaches[:, own].all(axis=1)
            if able.any():
                chosen = [site for site in chosen if site not in (first, second)] + [int(numpy.argmax(able))]
                changed = True
                break
        for site in list(chosen):
            counts = reaches[chosen].sum(axis=0)
            if (counts[reaches[site]] > 1).all():
                chosen.remove(site)
                changed = True
    return [tuple(sites[site]) for site in chosen]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("sites")
    parser.add_argument("--settings", required=True, help="the layout's settings file")
    args = parser.parse_args()
    try:
        rows, macros = read_floorplan(args.floorplan)
        settings = read_settings(args.settings)
        spans = channels(macros, settings)
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"cannot read the floorplan: {error}")
        return 1
    points = numpy.array(row_points(rows, macros, POINT_STEP_X, POINT_ROWS))
    sites = numpy.array(row_points(rows, macros, SITE_STEP_X, SITE_ROWS))
    chosen = sorted(cover(points, sites, REACH_UM), key=lambda site: (site[0], site[1]))
    with open(args.sites, "w") as handle:
        handle.write(f"# generated by flow/spare_sites.py from {os.path.basename(args.floorplan)}: "
                     f"every row point within {REACH_UM} um of a site\n")
        for index, (x, y) in enumerate(chosen):
            channel = (next((name for name, x0, x1, y0, y1 in spans if x0 <= x <= x1 and y0 <= y <= y1), None)
                       or strip(x, y, rows, macros))
            handle.write(f"site c{index:02d} {x:.3f} {y:.3f} {channel}\n")
    print(f"{len(chosen)} spare sites cover {len(points)} row points within {REACH_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
