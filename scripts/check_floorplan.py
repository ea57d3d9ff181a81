#!/usr/bin/env python3
import os
import re
import sys

# The outline is frozen: rows and sites of the core and the die as release 1.0 fixed them at 53% starting
# utilization. A smaller netlist leaves the core less full, and only more than 53% fails.
START_UTILIZATION_MAX = 53.0
FROZEN_ROWS = 320
FROZEN_SITES = 7312
FROZEN_DIE = (397.008, 88.560)
DIE_ASPECT = (4.05, 4.95)
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
PIN_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "pins.tcl")
KEEP_OUT_X = 1.0
KEEP_OUT_Y = 0.54
WINDOW_CHANNEL = (6.0, 10.0)
ROUTING_LAYERS = {f"M{index}" for index in range(1, 8)}
SCAN_CHAINS = 9
# A macro stands on the M4 track grid (0.048 um), so "flush" allows less than one track of gap
FLUSH_UM = 0.048
PORT_SIDES = [("cmd_", "west"), ("ref_", "north"), ("pred_", "south")]
SRAM_MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")


def lef_files():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    names += [f"{master}.lef" for master in SRAM_MASTERS]
    return [os.path.join(platform, name) for name in names]


def read_masters(paths):
    """Size and class of every LEF macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "",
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
        pins[name] = {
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


def core_box(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def macro_box(entry, masters):
    master = masters[entry["master"]]
    width, height = master["width"], master["height"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def check_start(check, layout, masters):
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
    check.rule(utilization <= START_UTILIZATION_MAX,
               f"starting utilization {utilization:.2f}% of the frozen core, at most {START_UTILIZATION_MAX:.0f}% "
               f"(cells {cells:.0f} um2, macros {macros:.0f} um2)")

    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.rule(DIE_ASPECT[0] <= aspect <= DIE_ASPECT[1],
               f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
    width, height = die[2] - die[0], die[3] - die[1]
    check.rule(abs(width - FROZEN_DIE[0]) < 0.001 and abs(height - FROZEN_DIE[1]) < 0.001,
               f"die {width:.3f} x {height:.3f} um, frozen {FROZEN_DIE[0]:.3f} x {FROZEN_DIE[1]:.3f} um")
    core_rows = round((core[3] - core[1]) / ROW_HEIGHT)
    core_sites = round((core[2] - core[0]) / SITE_WIDTH)
    check.rule(core_rows == FROZEN_ROWS and core_sites == FROZEN_SITES,
               f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_rows} rows of {core_sites} sites, "
               f"frozen {FROZEN_ROWS} of {FROZEN_SITES}")


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def read_pin_table(path):
    """Layer, centre and size of each pin in the frozen table of place_pin commands."""
    pins = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}$")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = pattern.match(line.strip())
            if not match:
                raise ValueError(f"unread line in the pin table: {line.strip()}")
            name, layer = match.group(1), match.group(2)
            values = [float(value) for value in match.groups()[2:]]
            pins[name] = (layer, (values[0], values[1]), (values[2], values[3]))
    return pins


def check_pins(check, layout):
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
    moved = []
    for name, (layer, centre, size) in frozen.items():
        pin = layout["pins"].get(name)
        if (pin is None or pin["layers"] != [layer] or "centre" not in pin
                or max(abs(pin["centre"][0] - centre[0]), abs(pin["centre"][1] - centre[1]),
                       abs(pin["size"][0] - size[0]), abs(pin["size"][1] - size[1])) > 0.0005):
            moved.append(name)
    extra = [name for name in layout["pins"] if name not in frozen and name not in ("VDD", "VSS")]
    check.rule(frozen and not moved and not extra,
               f"{len(frozen)} signal pins at their frozen places" + (f", moved: {' '.join(moved[:8])}" if moved else "")
               + (f", not in the table: {' '.join(extra[:8])}" if extra else ""))
    check.rule(layout["tracks"] == ROUTING_LAYERS, f"routing tracks on {' '.join(sorted(layout['tracks']))}")


def check_macros(check, layout, masters):
    macros = {name: entry for name, entry in layout["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    core = core_box(layout["rows"])
    by_master = {master: sorted((entry for entry in macros.values() if entry["master"] == master),
                                key=lambda entry: entry["x"]) for master in SRAM_MASTERS}
    counts = [len(by_master[master]) for master in SRAM_MASTERS]
    check.rule(counts == [4, 2, 1], f"macro counts {counts}, planned [4, 2, 1]")
    if counts != [4, 2, 1]:
        return

    window = by_master["fakeram_256x128"]
    orients = [entry["orient"] for entry in window]
    check.rule(orients == ["N", "FN", "N", "FN"], f"window SRAM orientations {orients}, planned R0 MY R0 MY")
    boxes = [macro_box(entry, masters) for entry in window]
    pairs = abs(boxes[0][2] - boxes[1][0]) < 0.01 and abs(boxes[2][2] - boxes[3][0]) < 0.01
    check.rule(pairs, "window SRAMs stand as two back-to-back pairs")
    channel = boxes[2][0] - boxes[1][2]
    check.rule(WINDOW_CHANNEL[0] <= channel <= WINDOW_CHANNEL[1], f"window pin channel {channel:.2f} um")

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


def check_chains(check, placed, masters):
    components = placed["components"]
    pin_nets = {}
    for net, ends in placed["nets"].items():
        for owner, pin in ends:
            pin_nets[(owner, pin)] = net

    def from_port(net, port):
        """Whether a net is the port's own or reaches back to it through buffers, as at a port buffer."""
        for _ in range(8):
            if net == pin_nets.get(("PIN", port)):
                return True
            drivers = [owner for owner, pin in placed["nets"].get(net, []) if pin == "Y"]
            if len(drivers) != 1 or not components[drivers[0]]["master"].startswith(("BUF", "HB")):
                return False
            net = pin_nets.get((drivers[0], "A"))
        return False

    def passes_scan(owner):
        """Buffers and inverters pass a chain on, and so does the AND that gates a scan output with scan_mode."""
        master = components.get(owner, {}).get("master", "")
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            return True
        return master.startswith("AND2") and from_port(pin_nets.get((owner, "B")), "scan_mode")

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
    complete = 0
    for index in range(SCAN_CHAINS):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        length = 0
        ended = False
        while net and length <= len(scan_flops):
            targets = next_inputs(net, set())
            flops = [owner for owner, pin in targets if pin == "SI"]
            if f"scan_out[{index}]" in [pin for owner, pin in targets if owner == "PIN"] and not flops:
                ended = True
                break
            if len(flops) != 1:
                break
            stitched.add(flops[0])
            length += 1
            net = pin_nets.get((flops[0], "QN"))
        print(f"     chain {index}: {length} registers, {'ends at' if ended else 'does not reach'} scan_out[{index}]")
        if ended and length > 0:
            complete += 1
    check.rule(complete == SCAN_CHAINS, f"{complete} complete scan chains, planned {SCAN_CHAINS}")
    loose = scan_flops - stitched
    check.rule(not loose, f"every scan register on a chain ({len(loose)} left out)")


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF")
        return 2
    try:
        masters = read_masters(lef_files())
        floorplan = read_def(sys.argv[1])
        placed = read_def(sys.argv[2])
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the layout: {error}")
        return 1

    check = Checker()
    check_start(check, floorplan, masters)
    check_pins(check, floorplan)
    check_macros(check, floorplan, masters)
    check_keep_outs(check, floorplan, masters, placed)
    check_chains(check, placed, masters)
    print(f"{check.failures} rules failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
