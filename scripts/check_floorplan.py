#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_settings import read_settings, tcl_list  # noqa: E402

# The outline, the macro places, the pin placement and the issue loop come from the layout's settings file. A
# smaller netlist leaves the core less full, and only more than the settings' starting utilization fails.
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PIN_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "pins.tcl")
FROZEN_DIE = (0.0, 0.0, 397.008, 88.560)
KEEP_OUT_X = 1.0
KEEP_OUT_Y = 0.54
WINDOW_CHANNEL = (6.0, 10.0)
ROUTING_LAYERS = {f"M{index}" for index in range(1, 8)}
SCAN_CHAINS = 9
# A macro stands on the M4 track grid (0.048 um), so "flush" allows less than one track of gap
FLUSH_UM = 0.048
PORT_SIDES = [("cmd_", "west"), ("ref_", "north"), ("pred_", "south")]
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")
CELL_FLAVORS = ("L", "R", "SL")
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}
EDGES = ("west", "east", "south", "north")

# SPARE CELLS
SPARE_MIX = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spare_mix.txt")
SPARE_REACH_UM = 25.0
CORE_CHAINS = 8
RING_CHAIN = 8
CLOCK_PORTS = ("core_clk", "ring_clk")
NOT_LOGIC = ("CORE WELLTAP", "CORE SPACER")


def cell_lef_names():
    return [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in CELL_FLAVORS]


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = cell_lef_names() + [f"{master}.lef" for master in SRAM_MASTERS]
    return [os.path.join(platform, name) for name in names]


def read_masters(paths):
    """Size, class, signal pin directions and library of every LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        library = os.path.basename(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"USE (\S+) ;", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\S+) ;", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else ""
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
                "library": library,
            }
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(" ;\n") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + ROW_HEIGHT))
    layout["rows"] = rows
    layout["tracks"] = set(re.findall(r"^TRACKS [XY] .* LAYER (\S+) ;", text, re.M))

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "placed": placed is not None}
        if placed:
            entry["x"] = int(placed.group(2)) / scale
            entry["y"] = int(placed.group(3)) / scale
            entry["orient"] = placed.group(4)
        components[name.replace("\\", "")] = entry
    layout["components"] = components

    pins = {}
    for item in section(text, "PINS"):
        name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
        layers = re.findall(r"LAYER (\S+)", item)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        shape = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "layers": layers,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
        }
        if placed and shape:
            x0, y0, x1, y1 = (int(value) for value in shape.groups())
            pins[name]["centre"] = ((int(placed.group(1)) + (x0 + x1) / 2) / scale,
                                    (int(placed.group(2)) + (y0 + y1) / 2) / scale)
            pins[name]["size"] = ((x1 - x0) / scale, (y1 - y0) / scale)
    layout["pins"] = pins

    nets = {}
    for item in section(text, "NETS"):
        name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
        ends = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        nets[name] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in ends]
    layout["nets"] = nets
    return layout


class Checker:
    def __init__(self):
        self.failures = 0

    def rule(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


# LAYOUT SETTINGS
def numbers(text, name, counts):
    values = [float(word) for word in tcl_list(text)]
    if len(values) not in counts:
        raise ValueError(f"{name} holds {len(values)} numbers, not {' or '.join(str(count) for count in counts)}")
    return values


def read_layout_settings(path):
    """The settings that the rules need, as numbers and lists."""
    values = read_settings(path)
    needed = ("outline_rows", "outline_sites", "outline_margin", "outline_utilization", "outline_aspect",
              "macro_places", "pin_placement", "loop_registers", "loop_region")
    missing = [name for name in needed if name not in values]
    if missing:
        raise ValueError(f"{path} sets no {' '.join(missing)}")
    settings = {
        "name": values["layout_name"],
        "rows": int(values["outline_rows"]),
        "sites": int(values["outline_sites"]),
        "margin": float(values["outline_margin"]),
        "utilization": float(values["outline_utilization"]),
        "aspect": numbers(values["outline_aspect"], "outline_aspect", (2,)),
        "pin_placement": values["pin_placement"],
        "loop_registers": tcl_list(values["loop_registers"]),
        "loop_region": numbers(values["loop_region"], "loop_region", (0, 4)),
    }

    words = tcl_list(values["macro_places"])
    if not words or len(words) % 5:
        raise ValueError(f"macro_places holds {len(words)} words, not groups of five")
    places = []
    for start in range(0, len(words), 5):
        master, index, x, y, orientation = words[start:start + 5]
        if orientation not in ORIENTATIONS:
            raise ValueError(f"macro_places gives {master} {index} the orientation {orientation}")
        places.append((master, int(index), float(x), float(y), ORIENTATIONS[orientation]))
    settings["macro_places"] = places

    groups = []
    if settings["pin_placement"] == "groups":
        words = tcl_list(values.get("pin_groups", ""))
        if not words or len(words) % 6:
            raise ValueError(f"pin_groups holds {len(words)} words, not groups of six")
        for start in range(0, len(words), 6):
            name, edge, mode, low, high, patterns = words[start:start + 6]
            if edge not in EDGES or mode not in ("spread", "scale"):
                raise ValueError(f"pin group {name} has edge {edge} and mode {mode}")
            groups.append({"name": name, "edge": edge, "mode": mode, "span": (float(low), float(high)),
                           "patterns": tcl_list(patterns)})
    elif settings["pin_placement"] != "table":
        raise ValueError(f"pin_placement is {settings['pin_placement']}, not table or groups")
    settings["pin_groups"] = groups
    return settings


def dictionary_order(name):
    """Sort key of Tcl's lsort -dictionary, by which the flow numbers the instances of a master."""
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)], name


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def core_box(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def macro_box(entry, masters):
    master = masters[entry["master"]]
    width, height = master["width"], master["height"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def check_start(check, layout, masters, settings):
    rows = layout["rows"]
    core = core_box(rows)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for entry in layout["components"].values():
        master = masters[entry["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] != "CORE WELLTAP":
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    limit = round(100.0 * settings["utilization"], 6)
    check.rule(utilization <= limit,
               f"starting utilization {utilization:.2f}% of the frozen core, at most {limit:g}% "
               f"(cells {cells:.0f} um2, macros {macros:.0f} um2)")

    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    low, high = settings["aspect"]
    check.rule(low <= aspect <= high,
               f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
    width, height = die[2] - die[0], die[3] - die[1]
    planned = (settings["sites"] * SITE_WIDTH + 2 * settings["margin"],
               settings["rows"] * ROW_HEIGHT + 2 * settings["margin"])
    check.rule(abs(width - planned[0]) < 0.001 and abs(height - planned[1]) < 0.001,
               f"die {width:.3f} x {height:.3f} um, frozen {planned[0]:.3f} x {planned[1]:.3f} um")
    core_rows = round((core[3] - core[1]) / ROW_HEIGHT)
    core_sites = round((core[2] - core[0]) / SITE_WIDTH)
    check.rule(core_rows == settings["rows"] and core_sites == settings["sites"],
               f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_rows} rows of {core_sites} sites, "
               f"frozen {settings['rows']} of {settings['sites']}")


def nearest_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def side_of(pin, die):
    return nearest_edge(pin["x"], pin["y"], die)


def read_pin_table(path):
    """Layer, centre and size of each pin in a table of place_pin commands (the frozen table, or the pin
    groups' result, whose lines end in a comment naming the group)."""
    pins = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}(?: ;# \S+)?$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = pattern.match(line.strip())
            if not match:
                raise ValueError(f"unread line in the pin table: {line.strip()}")
            name, layer = match.group(1), match.group(2)
            values = [float(value) for value in match.groups()[2:]]
            if name in pins:
                raise ValueError(f"pin {name} twice in {path}")
            pins[name] = (layer, (values[0], values[1]), (values[2], values[3]))
    return pins


def pins_off_table(layout, table):
    """Table pins that the layout lacks or has elsewhere, and layout pins that the table lacks."""
    moved = []
    for name, (layer, centre, size) in table.items():
        pin = layout["pins"].get(name)
        if (pin is None or pin["layers"] != [layer] or "centre" not in pin
                or max(abs(pin["centre"][0] - centre[0]), abs(pin["centre"][1] - centre[1]),
                       abs(pin["size"][0] - size[0]), abs(pin["size"][1] - size[1])) > 0.0005):
            moved.append(name)
    extra = [name for name in layout["pins"] if name not in table and name not in ("VDD", "VSS")]
    return moved, extra


def check_pins(check, layout, settings, placed_pins):
    die = layout["die"]
    wrong = []
    count = 0
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        count += 1
        wanted = "east"
        for prefix, side in PORT_SIDES:
            if name.startswith(prefix):
                wanted = side
        if pin["x"] is None or side_of(pin, die) != wanted:
            wrong.append(name)
    check.rule(not wrong, f"{count} signal pins on their sides" + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""))

    layers = set()
    for pin in layout["pins"].values():
        layers.update(pin["layers"])
    check.rule(layers <= ROUTING_LAYERS, f"pin layers {' '.join(sorted(layers))} within M1 to M7")
    supply = set(layout["pins"].get("VDD", {}).get("layers", [])) | set(layout["pins"].get("VSS", {}).get("layers", []))
    check.rule(supply == {"M7"}, f"supply pins on {' '.join(sorted(supply)) or 'nothing'}, planned M7")
    frozen = read_pin_table(PIN_TABLE)
    if settings["pin_placement"] == "table":
        moved, extra = pins_off_table(layout, frozen)
        check.rule(frozen and not moved and not extra,
                   f"{len(frozen)} signal pins at their frozen places"
                   + (f", moved: {' '.join(moved[:8])}" if moved else "")
                   + (f", not in the table: {' '.join(extra[:8])}" if extra else ""))
    else:
        moved, extra = pins_off_table(layout, placed_pins)
        check.rule(placed_pins and not moved and not extra,
                   f"{len(placed_pins)} signal pins at the places of the pin groups' result"
                   + (f", moved or missing: {' '.join(moved[:8])}" if moved else "")
                   + (f", not in the result: {' '.join(extra[:8])}" if extra else ""))
        check_pin_groups(check, layout, settings, frozen)
    check.rule(layout["tracks"] == ROUTING_LAYERS, f"routing tracks on {' '.join(sorted(layout['tracks']))}")


def along_edge(edge, centre):
    return centre[1] if edge in ("west", "east") else centre[0]


def check_pin_groups(check, layout, settings, frozen):
    """Each group's pins on its edge, in release 3.0's order along it, and within the span of a spread group."""
    die = layout["die"]
    signals = sorted(name for name in layout["pins"] if name not in ("VDD", "VSS"))

    # First group whose patterns match, as the pin script assigns them
    group_of = {}
    for name in signals:
        for group in settings["pin_groups"]:
            if matches(name, group["patterns"]):
                group_of[name] = group["name"]
                break
    loose = [name for name in signals if name not in group_of]
    check.rule(signals and not loose, f"{len(signals)} signal pins in {len(settings['pin_groups'])} pin groups"
               + (f", in none: {offenders(loose)}" if loose else ""))

    for group in settings["pin_groups"]:
        edge = group["edge"]
        members = [name for name in signals if group_of.get(name) == group["name"]]
        wrong = []
        for name in members:
            pin = layout["pins"][name]
            if "centre" not in pin or nearest_edge(*pin["centre"], die) != edge:
                wrong.append(f"{name} off the {edge} edge")
            elif name not in frozen or nearest_edge(*frozen[name][1], FROZEN_DIE) != edge:
                wrong.append(f"{name} not on the {edge} edge in release 3.0")
        if not wrong:
            order = sorted(members, key=lambda name: along_edge(edge, layout["pins"][name]["centre"]))
            frozen_order = sorted(members, key=lambda name: along_edge(edge, frozen[name][1]))
            wrong += [f"{name} in the place of {old}" for name, old in zip(order, frozen_order) if name != old][:1]
        span = ""
        if group["mode"] == "spread":
            low, high = group["span"]
            span = f", within {low:.3f} to {high:.3f} um"
            for name in members:
                position = along_edge(edge, layout["pins"][name].get("centre", (math.inf, math.inf)))
                if not low - 0.0005 <= position <= high + 0.0005:
                    wrong.append(f"{name} at {position:.3f} um")
        check.rule(members and not wrong,
                   f"pin group {group['name']}: {len(members)} pins on the {edge} edge in release 3.0's order{span}"
                   + (f", wrong: {offenders(wrong)}" if wrong else ""))


def check_macros(check, layout, masters, settings):
    macros = {name: entry for name, entry in layout["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    core = core_box(layout["rows"])
    by_master = {master: sorted((entry for entry in macros.values() if entry["master"] == master),
                                key=lambda entry: entry["x"]) for master in SRAM_MASTERS}
    counts = [len(by_master[master]) for master in SRAM_MASTERS]
    check.rule(counts == [4, 2, 1], f"macro counts {counts}, planned [4, 2, 1]")
    if counts != [4, 2, 1]:
        return

    structure = MACRO_STRUCTURES.get(settings["name"])
    if structure is None:
        check.rule(False, f"no macro structure rules for layout {settings['name']}")
        return
    banks = [macros[name] for name in sorted(macros, key=dictionary_order)
             if macros[name]["master"] == "fakeram7_64x256"]
    structure(check, by_master, banks, masters, core)


def check_windows(check, window, masters):
    orients = [entry["orient"] for entry in window]
    check.rule(orients == ["N", "FN", "N", "FN"], f"window SRAM orientations {orients}, planned R0 MY R0 MY")
    boxes = [macro_box(entry, masters) for entry in window]
    pairs = abs(boxes[0][2] - boxes[1][0]) < 0.01 and abs(boxes[2][2] - boxes[3][0]) < 0.01
    check.rule(pairs, "window SRAMs stand as two back-to-back pairs")
    channel = boxes[2][0] - boxes[1][2]
    check.rule(WINDOW_CHANNEL[0] <= channel <= WINDOW_CHANNEL[1], f"window pin channel {channel:.2f} um")
    return boxes


def check_part_macros(check, by_master, banks, masters, core):
    boxes = check_windows(check, by_master["fakeram_256x128"], masters)

    transpose = by_master["fakeram7_64x256"]
    west, east = (macro_box(entry, masters) for entry in transpose)
    check.rule([entry["orient"] for entry in transpose] == ["FN", "N"],
               "transpose SRAMs face one channel (MY west, R0 east)")
    check.rule(abs(west[3] - core[3]) < FLUSH_UM and abs(east[1] - core[1]) < FLUSH_UM,
               "transpose SRAMs flush north (west) and south (east)")

    weighting = by_master["fakeram_256x64"][0]
    box = macro_box(weighting, masters)
    check.rule(weighting["orient"] == "N" and abs(box[1] - core[1]) < FLUSH_UM,
               "weighting SRAM flush south with pins facing west")
    order = boxes[3][2] < west[0] and east[2] < box[0]
    check.rule(order, "macro groups in order west to east: window, transpose, weighting")


def check_derivative_macros(check, by_master, banks, masters, core):
    boxes = check_windows(check, by_master["fakeram_256x128"], masters)
    gaps = [core[3] - box[3] for box in boxes]
    check.rule(all(abs(gap) < FLUSH_UM for gap in gaps),
               f"window SRAMs flush north (gaps {' '.join(f'{gap:.3f}' for gap in gaps)} um)")

    south, north = (macro_box(entry, masters) for entry in banks)
    check.rule([entry["orient"] for entry in banks] == ["FN", "FN"] and abs(south[0] - north[0]) < 0.0005,
               f"transpose SRAMs face east (MY) in one column (x {south[0]:.3f} and {north[0]:.3f} um)")
    check.rule(abs(north[3] - core[3]) < FLUSH_UM and abs(south[1] - core[1]) < FLUSH_UM,
               "transpose SRAMs flush north (bank 1) and south (bank 0)")

    weighting = by_master["fakeram_256x64"][0]
    box = macro_box(weighting, masters)
    check.rule(weighting["orient"] == "N" and abs(box[1] - core[1]) < FLUSH_UM,
               "weighting SRAM flush south with pins facing west")
    order = boxes[3][2] < min(south[0], north[0]) and max(south[2], north[2]) < box[0]
    check.rule(order, "macro groups in order west to east: window, transpose, weighting")


MACRO_STRUCTURES = {"cortes_mc": check_part_macros, "cortes_mc_2x1": check_derivative_macros}


def check_macro_places(check, layout, masters, settings):
    macros = {name: entry for name, entry in layout["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    wrong = []
    planned = set()
    for master, index, x, y, orient in settings["macro_places"]:
        names = sorted((name for name, entry in macros.items() if entry["master"] == master), key=dictionary_order)
        if index >= len(names):
            wrong.append(f"no {master} {index}")
            continue
        name = names[index]
        entry = macros[name]
        planned.add(name)
        if not entry["placed"]:
            wrong.append(f"{name} not placed")
        elif max(abs(entry["x"] - x), abs(entry["y"] - y)) > 0.0005 or entry["orient"] != orient:
            wrong.append(f"{name} at ({entry['x']:.3f}, {entry['y']:.3f}) {entry['orient']}, planned "
                         f"({x:.3f}, {y:.3f}) {orient}")
    wrong += [f"{name} has no place" for name in sorted(set(macros) - planned, key=dictionary_order)]
    check.rule(planned and not wrong, f"{len(planned)} macros at the places of the layout settings"
               + (f", wrong: {offenders(wrong, 2)}" if wrong else ""))


def check_keep_outs(check, layout, masters, placed):
    macros = [macro_box(entry, masters) for entry in layout["components"].values()
              if masters[entry["master"]]["class"].startswith("BLOCK")]
    halos = [(b[0] - KEEP_OUT_X + 0.001, b[1] - KEEP_OUT_Y + 0.001, b[2] + KEEP_OUT_X - 0.001, b[3] + KEEP_OUT_Y - 0.001)
             for b in macros]

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    rows = [row for row in layout["rows"] if any(overlaps(row, halo) for halo in halos)]
    check.rule(not rows, f"no row inside the {KEEP_OUT_X} x {KEEP_OUT_Y} um keep-out of a macro ({len(rows)} found)")

    intruders = []
    for name, entry in placed["components"].items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") or not entry["placed"]:
            continue
        box = (entry["x"], entry["y"], entry["x"] + master["width"], entry["y"] + master["height"])
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(name)
    check.rule(not intruders, f"no placed cell inside a macro keep-out ({len(intruders)} found)")


def check_loop_region(check, layout, masters, settings):
    patterns = settings["loop_registers"]
    boxes = {name: macro_box(entry, masters) for name, entry in layout["components"].items()
             if entry["placed"] and matches(name, patterns)}
    bound = "none"
    if boxes:
        bound = (f"{min(b[0] for b in boxes.values()):.3f} {min(b[1] for b in boxes.values()):.3f} "
                 f"{max(b[2] for b in boxes.values()):.3f} {max(b[3] for b in boxes.values()):.3f} um")
    region = settings["loop_region"]
    if not region:
        print(f"INFO {len(boxes)} placed cells of the issue loop ({' '.join(patterns)}), no region, "
              f"bounding box {bound}")
        return
    outside = sorted((name for name, box in boxes.items()
                      if box[0] < region[0] - 0.0005 or box[1] < region[1] - 0.0005
                      or box[2] > region[2] + 0.0005 or box[3] > region[3] + 0.0005), key=dictionary_order)
    check.rule(boxes and not outside,
               f"{len(boxes)} placed cells of the issue loop ({' '.join(patterns)}) inside the region "
               f"{' '.join(f'{value:.3f}' for value in region)} um, bounding box {bound}"
               + (f", outside: {len(outside)} ({offenders(outside)})" if outside else ""))


def pin_nets_of(layout):
    if "pin_nets" not in layout:
        layout["pin_nets"] = {end: net for net, ends in layout["nets"].items() for end in ends}
    return layout["pin_nets"]


def from_port(layout, net, port):
    """Whether a net is the port's own or reaches back to it through buffers and inverter pairs, as at a port
    buffer or in the buffer tree of scan_en."""
    pin_nets = pin_nets_of(layout)
    components = layout["components"]
    inverted = False
    for _ in range(64):
        if net is not None and net == pin_nets.get(("PIN", port)):
            return not inverted
        drivers = [owner for owner, pin in layout["nets"].get(net, []) if pin == "Y"]
        if len(drivers) != 1 or not components[drivers[0]]["master"].startswith(("BUF", "HB", "INV")):
            return False
        inverted ^= components[drivers[0]]["master"].startswith("INV")
        net = pin_nets.get((drivers[0], "A"))
    return False


def check_chains(check, placed, masters):
    """Walks every chain from its scan input and returns the registers of each in shift order."""
    components = placed["components"]
    pin_nets = pin_nets_of(placed)

    def passes_scan(owner):
        """Buffers and inverters pass a chain on, and so does the AND that gates a scan output with scan_mode."""
        master = components.get(owner, {}).get("master", "")
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            return True
        return master.startswith("AND2") and from_port(placed, pin_nets.get((owner, "B")), "scan_mode")

    def next_inputs(net, seen):
        """Scan inputs that a net reaches, through buffers and the inverter pairs of timing repair."""
        found = []
        for owner, pin in placed["nets"].get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((owner, pin))
            elif pin == "A" and passes_scan(owner) and owner not in seen:
                seen.add(owner)
                output = pin_nets.get((owner, "Y"))
                if output:
                    found.extend(next_inputs(output, seen))
        return found

    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    stitched = set()
    chains = []
    for index in range(SCAN_CHAINS):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        order = []
        ended = False
        while net and len(order) <= len(scan_flops):
            targets = next_inputs(net, set())
            flops = [owner for owner, pin in targets if pin == "SI"]
            if f"scan_out[{index}]" in [pin for owner, pin in targets if owner == "PIN"] and not flops:
                ended = True
                break
            if len(flops) != 1:
                break
            stitched.add(flops[0])
            order.append(flops[0])
            net = pin_nets.get((flops[0], "QN"))
        reach = "ends at" if ended else "does not reach"
        print(f"     chain {index}: {len(order)} registers, {reach} scan_out[{index}]")
        chains.append((order, ended and len(order) > 0))
    complete = sum(1 for order, ended in chains if ended)
    check.rule(complete == SCAN_CHAINS, f"{complete} complete scan chains, planned {SCAN_CHAINS}")
    loose = scan_flops - stitched
    check.rule(not loose, f"every scan register on a chain ({len(loose)} left out)")
    return chains


# SPARE RECORD
def read_mix(path):
    """Kind, cell and count of the spares of each cluster type."""
    mix = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].isdigit():
                raise ValueError(f"{os.path.basename(path)} line {number} unread: {line.strip()}")
            mix[fields[0]].append((fields[1], fields[2], int(fields[3])))
    if not mix:
        raise ValueError(f"no cluster types in {path}")
    return mix


def read_record(path):
    """Clusters and spare cells as the flow placed them at insertion."""
    clusters = {}
    spares = {}
    number = r"(-?\d+(?:\.\d+)?)"
    cluster_line = re.compile(rf"^cluster (\S+) {number} {number} (\S+) (\S+) (\S+)$")
    spare_line = re.compile(rf"^spare (spare_([^_\s]+)_(\S+)_\d+) (\S+) {number} {number} (\S+) (\S+)"
                            r"(?: (N|S|E|W|FN|FS|FE|FW))?$")
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines, 1):
        if not line.strip():
            continue
        cluster = cluster_line.match(line.strip())
        spare = spare_line.match(line.strip())
        if cluster:
            name, x, y, kind, channel, unit = cluster.groups()
            if name in clusters:
                raise ValueError(f"line {index} repeats cluster {name}")
            clusters[name] = {"x": float(x), "y": float(y), "type": kind, "channel": channel, "unit": unit}
        elif spare:
            name, name_cluster, name_kind, cell, x, y, owner, kind, orient = spare.groups()
            if name in spares:
                raise ValueError(f"line {index} repeats spare {name}")
            if owner not in clusters or (name_cluster, name_kind) != (owner, kind):
                raise ValueError(f"line {index} names a spare of no cluster above it: {line.strip()}")
            spares[name] = {"cell": cell, "x": float(x), "y": float(y), "cluster": owner, "kind": kind,
                            "orient": orient}
        else:
            raise ValueError(f"line {index} unread: {line.strip()}")
    if not clusters:
        raise ValueError(f"no clusters in {path}")
    empty = sorted(set(clusters) - {spare["cluster"] for spare in spares.values()})
    if empty:
        raise ValueError(f"clusters without spares: {' '.join(empty)}")
    return clusters, spares


def read_used(path):
    """Cell and the inputs lifted off the ties of each spare that a metal-only change connects."""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise ValueError(f"{os.path.basename(path)} line {number} unread: {line.strip()}")
            if fields[0] in used:
                raise ValueError(f"{os.path.basename(path)} line {number} repeats {fields[0]}")
            used[fields[0]] = {"cell": fields[1], "inputs": fields[2:]}
    if not used:
        raise ValueError(f"no used spares in {path}")
    return used


# SPARE RULES
def spare_parts(name, clusters):
    """Cluster and kind of a layout cell named as a spare, or None."""
    match = re.match(r"^spare_([^_]+)_(.+)_\d+$", name)
    if match and match.group(1) in clusters:
        return match.group(1), match.group(2)
    return None


def driver_of(layout, masters, net):
    drivers = []
    for owner, pin in layout["nets"].get(net, []):
        if owner == "PIN":
            if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                drivers.append((owner, pin))
        elif masters.get(layout["components"][owner]["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
            drivers.append((owner, pin))
    return drivers[0] if len(drivers) == 1 else None


def clock_source(layout, masters, net, cache):
    """Clock port and nearest clock gate of a clock net, walked up through buffers, clock inverters and gates.
    The port is None where the walk meets anything else."""
    if net in cache:
        return cache[net]
    start = net
    pin_nets = pin_nets_of(layout)
    gate = None
    result = (None, None)
    for _ in range(64):
        driver = driver_of(layout, masters, net)
        if driver is None:
            break
        owner, pin = driver
        if owner == "PIN":
            result = (pin if pin in CLOCK_PORTS else None, gate)
            break
        master = layout["components"][owner]["master"]
        if master.startswith("ICG") and pin == "GCLK":
            gate = gate or owner
            net = pin_nets.get((owner, "CLK"))
        elif master.startswith(("BUF", "INV", "CKINV")) and pin == "Y":
            net = pin_nets.get((owner, "A"))
        else:
            break
    cache[start] = result
    return result


def layout_spares(layout, clusters):
    found = {}
    for name, entry in layout["components"].items():
        parts = spare_parts(name, clusters)
        if parts:
            found[name] = {"master": entry["master"], "cluster": parts[0], "kind": parts[1]}
    return found


def offenders(items, count=4):
    return " ".join(items[:count]) + (" ..." if len(items) > count else "")


def check_clusters(check, layout, masters, clusters, mix):
    spares = layout_spares(layout, clusters)
    ring_kinds = {kind for kind, cell, count in mix.get("ring", [])}
    contents = {name: collections.Counter() for name in clusters}
    for name, spare in spares.items():
        contents[spare["cluster"]][(spare["kind"], spare["master"])] += 1
    ring = [name for name, content in contents.items() if any(kind in ring_kinds for kind, cell in content)]
    check.rule(len(ring) == 1 and clusters[ring[0]]["channel"] == "open",
               f"ring spares in one open cluster ({' '.join(ring) or 'none'})")

    wrong = []
    for name, cluster in clusters.items():
        wanted = collections.Counter()
        for kind, cell, count in mix.get(cluster["type"], []) + (mix.get("ring", []) if name in ring else []):
            wanted[(kind, cell)] += count
        if not contents[name]:
            wrong.append(f"{name} has no cells")
        elif not wanted:
            wrong.append(f"{name} of unknown type {cluster['type']}")
        elif contents[name] != wanted:
            missing = [f"{kind} {cell}" for kind, cell in (wanted - contents[name]).elements()]
            extra = [f"{kind} {cell}" for kind, cell in (contents[name] - wanted).elements()]
            wrong.append(f"{name} ({cluster['type']})" + (f" lacks {', '.join(missing[:2])}" if missing else "")
                         + (f" has {', '.join(extra[:2])} too" if extra else ""))
    types = collections.Counter(cluster["type"] for cluster in clusters.values())
    check.rule(not wrong, f"{len(clusters)} spare clusters with the cells of their type "
               f"({', '.join(f'{count} {kind}' for kind, count in sorted(types.items()))})"
               + (f", wrong: {offenders(wrong)}" if wrong else ""))

    foreign = sorted(f"{name} ({spare['master']})" for name, spare in spares.items()
                     if masters.get(spare["master"], {}).get("library") not in cell_lef_names()
                     or masters[spare["master"]]["class"] in NOT_LOGIC)
    check.rule(spares and not foreign, f"{len(spares)} spare cells from the standard-cell library"
               + (f", not: {offenders(foreign)}" if foreign else ""))


def check_ties(check, layout, masters, clusters):
    spares = layout_spares(layout, clusters)
    wrong = []
    for name in clusters:
        members = {cell: spare for cell, spare in spares.items() if spare["cluster"] == name}
        for tie, kind, output in (("tielo", "CORE TIELOW", "L"), ("tiehi", "CORE TIEHIGH", "H")):
            ties = [cell for cell, spare in members.items() if masters.get(spare["master"], {}).get("class") == kind]
            net = f"spare_{name}_{tie}_net"
            if len(ties) != 1:
                wrong.append(f"{name} has {len(ties)} {tie} cells")
                continue
            ends = layout["nets"].get(net)
            if not ends or (ties[0], output) not in ends:
                wrong.append(f"{net} not driven by {ties[0]}")
                continue
            for owner, pin in ends:
                if (owner, pin) == (ties[0], output):
                    continue
                direction = masters.get(layout["components"].get(owner, {}).get("master"), {}).get("pins", {}).get(pin)
                if owner not in members or direction != "INPUT":
                    wrong.append(f"{net} reaches {owner}/{pin}")
    check.rule(spares and not wrong,
               f"{2 * len(clusters)} tie nets, each with its own tie cell and the spare inputs of its cluster"
               + (f", wrong: {offenders(wrong)}" if wrong else ""))


def check_logic_spares(check, layout, masters, clusters, used=None):
    spares = layout_spares(layout, clusters)
    pin_nets = pin_nets_of(layout)
    used = used or {}
    wrong = []
    count = 0
    in_use = 0
    for name, spare in sorted(spares.items()):
        if spare["kind"].startswith(("tie", "flop_")):
            continue
        count += 1
        in_use += name in used
        lifted = used[name]["inputs"] if name in used else []
        ties = {f"spare_{spare['cluster']}_tielo_net", f"spare_{spare['cluster']}_tiehi_net"}
        for pin, direction in masters.get(spare["master"], {}).get("pins", {}).items():
            net = pin_nets.get((name, pin))
            if pin in lifted or (name in used and direction == "OUTPUT"):
                continue
            if direction == "INPUT" and net not in ties:
                wrong.append(f"{name}/{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and net is not None and layout["nets"][net] != [(name, pin)]:
                wrong.append(f"{name}/{pin} drives {net}")
    check.rule(count and not wrong, f"{count} logic spares with inputs tied in their cluster and outputs open"
               + (f" ({in_use} in use, their listed inputs and outputs excepted)" if used else "")
               + (f", wrong: {offenders(wrong)}" if wrong else ""))


def check_spare_flops(check, layout, masters, clusters, chains, used=None):
    spares = layout_spares(layout, clusters)
    pin_nets = pin_nets_of(layout)
    components = layout["components"]
    chain_of = {flop: index for index, (order, ended) in enumerate(chains) if ended for flop in order}
    core_loads = layout["nets"].get(pin_nets.get(("PIN", "core_clk")), [])
    tree = any(components[owner]["master"].startswith("BUF") for owner, pin in core_loads if owner != "PIN")
    cache = {}
    wrong = []
    flops = sorted(name for name, spare in spares.items() if spare["kind"].startswith("flop_"))
    alone = []
    for name in flops:
        spare = spares[name]
        kind = spare["kind"]
        if not spare["master"].startswith("SDFH"):
            wrong.append(f"{name} is a {spare['master']}")
            continue
        lifted = used[name]["inputs"] if used and name in used else []
        if "D" not in lifted and pin_nets.get((name, "D")) != f"spare_{spare['cluster']}_tielo_net":
            wrong.append(f"{name}/D on {pin_nets.get((name, 'D')) or 'no net'}")
        if not from_port(layout, pin_nets.get((name, "SE")), "scan_en"):
            wrong.append(f"{name}/SE on {pin_nets.get((name, 'SE')) or 'no net'}")
        chain = chain_of.get(name)
        if chain is None or (chain == RING_CHAIN) != (kind == "flop_ring"):
            wrong.append(f"{name} on chain {chain}")

        net = pin_nets.get((name, "CLK"))
        port, gate = clock_source(layout, masters, net, cache)
        driver = driver_of(layout, masters, net)
        owner = driver[0] if driver else ""
        master = components.get(owner, {}).get("master", "")
        # The tree builder leaves many gates unbuffered below, so a leaf can also be a gate's own output
        if tree:
            fitting = master.startswith(("BUF", "ICG"))
        else:
            fitting = owner == "PIN" or master.startswith("ICG")
        neighbours = [end for end in layout["nets"].get(net, []) if end[1] == "CLK" and end[0] != name
                      and components[end[0]]["master"].startswith(("SDFH", "DFF"))]
        if kind == "flop_gated":
            gating = gate is not None
        elif kind in ("flop_core", "flop_ring"):
            gating = gate is None
        else:
            gating = True
        wanted = "ring_clk" if kind == "flop_ring" else "core_clk"
        if not fitting:
            wrong.append(f"{name}/CLK on {net or 'no net'} driven by {owner or 'nothing'}")
        elif not neighbours and not tree:
            wrong.append(f"{name}/CLK alone on {net}")
        elif port != wanted:
            wrong.append(f"{name}/CLK on {net} from {port or 'no clock port'}")
        elif not gating:
            wrong.append(f"{name}/CLK on {net} behind {gate or 'no gate'}")
        # The tree builder may give a spare far from other sinks a leaf buffer of its own, which is counted
        if tree and fitting and not neighbours:
            alone.append(name)
    stage = "clock tree leaves" if tree else "clock nets"
    check.rule(flops and not wrong, f"{len(flops)} spare flops tied, on scan enable, on a chain and on {stage}"
               + (f", wrong: {len(wrong)} ({offenders(wrong)})" if wrong else ""))
    if tree:
        print(f"     spare flops alone on a leaf: {len(alone)}" + (f" ({offenders(alone)})" if alone else ""))


def check_kept(check, layout, clusters, record):
    spares = layout_spares(layout, clusters)
    components = layout["components"]
    wrong = []
    for name, spare in record.items():
        entry = components.get(name)
        if entry is None:
            wrong.append(f"{name} missing")
        elif entry["master"] != spare["cell"]:
            wrong.append(f"{name} is {entry['master']}")
        elif not entry["placed"] or max(abs(entry["x"] - spare["x"]), abs(entry["y"] - spare["y"])) > 0.0005:
            wrong.append(f"{name} at ({entry.get('x')}, {entry.get('y')})")
        elif spare["orient"] and entry["orient"] != spare["orient"]:
            wrong.append(f"{name} turned {entry['orient']}")
    unrecorded = sorted(name for name in components if name.startswith("spare_") and name not in record)
    wrong += [f"{name} not recorded" for name in unrecorded]
    check.rule(record and not wrong,
               f"{len(record)} recorded spares kept in cell and place ({len(spares)} in the layout)"
               + (f", changed: {offenders(wrong)}" if wrong else ""))


def tie_nets(layout, masters):
    ties = set()
    for net, ends in layout["nets"].items():
        for owner, pin in ends:
            master = masters.get(layout["components"].get(owner, {}).get("master"), {})
            if master.get("class") in ("CORE TIELOW", "CORE TIEHIGH"):
                ties.add(net)
    return ties


def check_used_spares(check, layout, start, masters, clusters, used):
    """Spares of a metal-only change against the starting layout: the listed inputs leave the ties, and
    every other pin of every spare stays on its starting net."""
    spares = layout_spares(start, clusters)
    components = layout["components"]
    pin_nets = pin_nets_of(layout)
    start_nets = pin_nets_of(start)
    ties = tie_nets(start, masters) | tie_nets(layout, masters)

    unknown = []
    for name, entry in used.items():
        if name not in spares:
            unknown.append(f"{name} is no spare")
        elif spares[name]["master"] != entry["cell"]:
            unknown.append(f"{name} is a {spares[name]['master']}, listed as {entry['cell']}")
        else:
            pins = masters.get(spares[name]["master"], {}).get("pins", {})
            unknown += [f"{name} has no input {pin}" for pin in entry["inputs"] if pins.get(pin) != "INPUT"]
    check.rule(not unknown, f"{len(used)} used spares listed, each a spare of the starting layout with the "
               f"listed cell and inputs" + (f", wrong: {offenders(unknown)}" if unknown else ""))

    wrong_used = []
    wrong_other = []
    for name in sorted(spares):
        first = start["components"][name]
        entry = components.get(name)
        wrong = wrong_used if name in used else wrong_other
        if entry is None:
            wrong.append(f"{name} missing")
            continue
        if entry["master"] != first["master"]:
            wrong.append(f"{name} is {entry['master']}")
        elif entry["placed"] != first["placed"] or (first["placed"] and (
                max(abs(entry["x"] - first["x"]), abs(entry["y"] - first["y"])) > 0.0005
                or entry["orient"] != first["orient"])):
            wrong.append(f"{name} at ({entry.get('x')}, {entry.get('y')}) {entry.get('orient')}")

        lifted = used[name]["inputs"] if name in used else []
        for pin, direction in masters.get(first["master"], {}).get("pins", {}).items():
            net = pin_nets.get((name, pin))
            was = start_nets.get((name, pin))
            if pin in lifted:
                if net is None:
                    wrong.append(f"{name}/{pin} on no net")
                elif net in ties:
                    wrong.append(f"{name}/{pin} still on {net}")
            elif name in used and direction == "OUTPUT":
                continue
            elif net != was:
                if name not in used and direction == "INPUT" and was in ties and net not in ties:
                    wrong.append(f"{name}/{pin} left {was} for {net or 'no net'} but is not listed")
                else:
                    wrong.append(f"{name}/{pin} on {net or 'no net'}, was {was or 'no net'}")
    listed = sum(1 for name in used if name in spares)
    check.rule(listed and not wrong_used,
               f"{listed} used spares with their listed inputs off the ties, the other inputs on their starting tie "
               f"nets, kept in place" + (f", wrong: {offenders(wrong_used)}" if wrong_used else ""))
    check.rule(len(spares) > listed and not wrong_other,
               f"{len(spares) - listed} other spares with every pin on its starting net, kept in place"
               + (f", wrong: {len(wrong_other)} ({offenders(wrong_other)})" if wrong_other else ""))


def centre(entry, masters):
    box = macro_box(entry, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_reach(check, layout, masters, clusters):
    spares = layout_spares(layout, clusters)
    points = collections.defaultdict(list)
    spare_area = 0.0
    for name, spare in spares.items():
        entry = layout["components"][name]
        master = masters.get(entry["master"])
        if entry["placed"] and master:
            points[spare["cluster"]].append(centre(entry, masters))
            spare_area += master["width"] * master["height"]
    centres = {name: (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found))
               for name, found in points.items()}

    cell_area = 0.0
    count = 0
    far = []
    farthest = (0.0, "none", "none")
    farthest_manhattan = (0.0, "none", "none")
    for name, entry in layout["components"].items():
        master = masters.get(entry["master"])
        if name in spares or not entry["placed"] or master is None:
            continue
        if master["class"].startswith("BLOCK") or master["class"] in NOT_LOGIC:
            continue
        count += 1
        cell_area += master["width"] * master["height"]
        x, y = centre(entry, masters)
        distance, nearest = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items()),
                                default=(math.inf, "none"))
        if distance > farthest[0]:
            farthest = (distance, name, nearest)
        manhattan = min(((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items()),
                        default=(math.inf, "none"))
        if manhattan[0] > farthest_manhattan[0]:
            farthest_manhattan = (manhattan[0], name, manhattan[1])
        if distance > SPARE_REACH_UM:
            far.append(name)
    check.rule(centres and count and not far,
               f"{count} placed cells within {SPARE_REACH_UM:.0f} um of a spare cluster, farthest {farthest[1]} "
               f"{farthest[0]:.2f} um from {farthest[2]} (Manhattan: {farthest_manhattan[1]} "
               f"{farthest_manhattan[0]:.2f} um from {farthest_manhattan[2]})"
               + (f", beyond: {len(far)} ({offenders(far)})" if far else ""))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    print(f"     spares: {len(centres)} clusters, {len(spares)} cells, {spare_area:.1f} um2, {share:.2f}% of the "
          f"{cell_area:.1f} um2 of placed cells")


def check_chain_order(check, layout, masters, chains):
    cache = {}
    pin_nets = pin_nets_of(layout)
    repeats = []
    unknown = []
    totals = [0, 0, 0]
    for index, (order, ended) in enumerate(chains):
        gates = []
        for flop in order:
            port, gate = clock_source(layout, masters, pin_nets.get((flop, "CLK")), cache)
            if port is None:
                unknown.append(flop)
            gates.append(gate or "ungated")
        runs = [(gate, position) for position, gate in enumerate(gates) if position == 0 or gates[position - 1] != gate]
        closed = {}
        for gate, position in runs:
            if gate != "ungated" and gate in closed:
                repeats.append(f"chain {index} {gate} at {closed[gate]} and {position}")
            closed.setdefault(gate, position)
        print(f"     chain {index}: {len(order)} registers in {len(runs)} runs, {max(len(runs) - 1, 0)} gate changes")
        totals[0] += len(order)
        totals[1] += len(runs)
        totals[2] += max(len(runs) - 1, 0)
    print(f"     total: {totals[0]} registers in {totals[1]} runs, {totals[2]} gate changes")
    check.rule(totals[0] and not unknown, f"every chained register traced to a clock port ({len(unknown)} not"
               + (f": {offenders(unknown)})" if unknown else ")"))
    check.rule(totals[0] and not repeats,
               f"the registers of each clock gate in one run of their chain ({len(repeats)} repeated"
               + (f": {offenders(repeats, 3)})" if repeats else ")"))

    lengths = [len(order) for order, ended in chains[:CORE_CHAINS]]
    check.rule(len(lengths) == CORE_CHAINS and max(lengths) - min(lengths) <= 1,
               f"core chains within one register of each other ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser(usage="check_floorplan.py FLOORPLAN_DEF LAYOUT_DEF --settings LAYOUT_SETTINGS "
                                           "[--pins PIN_GROUPS_RESULT] [--spares RECORD "
                                           "[--used-spares FILE --start START_DEF]]")
    parser.add_argument("floorplan")
    parser.add_argument("layout")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--spares")
    parser.add_argument("--used-spares")
    parser.add_argument("--start")
    args = parser.parse_args()
    if bool(args.used_spares) != bool(args.start) or (args.used_spares and not args.spares):
        parser.error("--used-spares and --start go together, and with --spares")
    try:
        settings = read_layout_settings(args.settings)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the layout settings: {error}")
        return 1
    if (settings["pin_placement"] == "groups") != bool(args.pins):
        print(f"FAIL {args.settings} places the pins by {settings['pin_placement']}, so --pins is "
              + ("needed" if settings["pin_placement"] == "groups" else "not taken"))
        return 1
    try:
        masters = read_masters(lef_files())
        floorplan = read_def(args.floorplan)
        layout = read_def(args.layout)
        start = read_def(args.start) if args.start else None
        placed_pins = read_pin_table(args.pins) if args.pins else None
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 1
    if args.spares:
        try:
            mix = read_mix(SPARE_MIX)
            clusters, record = read_record(args.spares)
            used = read_used(args.used_spares) if args.used_spares else {}
        except (OSError, ValueError) as error:
            print(f"FAIL cannot read the spare record or the used spares: {error}")
            return 1

    check = Checker()
    try:
        check_start(check, floorplan, masters, settings)
        check_pins(check, floorplan, settings, placed_pins)
        check_macros(check, floorplan, masters, settings)
        check_macro_places(check, floorplan, masters, settings)
        check_keep_outs(check, floorplan, masters, layout)
        check_loop_region(check, layout, masters, settings)
        chains = check_chains(check, layout, masters)
        if args.spares:
            check_clusters(check, layout, masters, clusters, mix)
            check_ties(check, layout, masters, clusters)
            check_logic_spares(check, layout, masters, clusters, used)
            check_spare_flops(check, layout, masters, clusters, chains, used)
            if start:
                check_used_spares(check, layout, start, masters, clusters, used)
            check_kept(check, layout, clusters, record)
            check_reach(check, layout, masters, clusters)
            check_chain_order(check, layout, masters, chains)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL the checks stopped: {error!r}")
        return 1
    print(f"{check.failures} rules failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
