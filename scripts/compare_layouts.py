#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import Counter, defaultdict

SHOWN_FAILURES = 20
TIE_NAME = re.compile(r"^eco_tie_\d+$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)? ;$")


def plain(name):
    """Names without the DEF escapes, as the change file gives them."""
    return name.replace("\\", "")


def read_masters():
    """Size and class of every LEF macro of the platform, SRAMs included."""
    masters = {}
    paths = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef"))
    if not paths:
        raise FileNotFoundError("no LEF files under $FLOW_HOME/platforms/asap7/lef")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS ([A-Z ]+?) ;", match.group(2))
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).strip() if kind else "")
    return masters


def statements(lines):
    """The statements of a DEF section, each as one string."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ValueError(f"unterminated statement: {' '.join(text)[:80]}")


def wire_length(tokens):
    """Length of the wire segments of a net's routing, in database units."""
    length = 0
    index = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            previous = None
            index += 2
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            index = end + 1
            continue
        index += 1
    return length


def read_def(path):
    sections = {}
    header = []
    current = None
    body = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
                if match:
                    current = match.group(1)
                    body = []
                elif line.strip() != "END DESIGN":
                    header.append(line.rstrip())
            elif line.startswith(f"END {current}"):
                sections[current] = body
                current = None
            else:
                body.append(line)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")

    components = {}
    for text in statements(sections["COMPONENTS"]):
        match = COMPONENT.match(text)
        if not match:
            raise ValueError(f"{path}: unreadable component: {text[:100]}")
        name, master, status, x, y, orient = match.groups()
        components[plain(name)] = (master, status, int(x or 0), int(y or 0), orient)

    pins = {}
    for text in statements(sections["PINS"]):
        pins[text.split()[1]] = text

    special = {}
    for text in statements(sections["SPECIALNETS"]):
        tokens = text.split()
        special[tokens[1]] = " ".join(tokens[tokens.index("+"):]) if "+" in tokens else ""

    nets = {}
    for text in statements(sections["NETS"]):
        tokens = text.rstrip(" ;").split()
        if tokens[0] != "-":
            raise ValueError(f"{path}: unreadable net: {text[:100]}")
        name = plain(tokens[1])
        start = tokens.index("+") if "+" in tokens else len(tokens)
        connections = set()
        index = 2
        while index < start:
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise ValueError(f"{path}: unreadable pins of net {name}")
            connections.add((plain(tokens[index + 1]), tokens[index + 2]))
            index += 4
        routing = tokens[start:]
        nets[name] = (connections, " ".join(routing), wire_length(routing))
    return header, components, pins, special, nets


def main():
    parser = argparse.ArgumentParser(description="Compares the final DEF of an ECO with its base and fails on "
                                     "every change that neither the change file nor the closing repair lists.")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--changes", required=True, help="change file (JSON)")
    parser.add_argument("--closing", required=True, help="cells that the closing repair changed")
    parser.add_argument("--report", help="file for the report, besides standard output")
    arguments = parser.parse_args()

    with open(arguments.changes) as handle:
        changes = json.load(handle)
    listed_cells = {entry["name"]: entry["master"] for entry in changes["cells"]}
    listed_removed = {entry["name"] for entry in changes["removed"]}
    constants = sum(1 for entry in changes["connections"] if entry["net"] in ("<const0>", "<const1>"))
    closing = {}
    with open(arguments.closing) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, master, action = line.split()
                closing[plain(name)] = (master, action)

    masters = read_masters()
    base_header, base_cells, base_pins, base_special, base_nets = read_def(arguments.base)
    new_header, new_cells, new_pins, new_special, new_nets = read_def(arguments.new)

    failures = []
    lines = []

    def fail(message):
        failures.append(message)

    # OUTLINE, PINS AND SUPPLIES
    die_same = [line for line in base_header if line.startswith("DIEAREA")] == \
        [line for line in new_header if line.startswith("DIEAREA")]
    header_same = base_header == new_header
    if not die_same:
        fail("die area changed")
    if not header_same:
        fail("header changed (rows, tracks, vias or rules)")
    moved_pins = sorted(name for name in set(base_pins) | set(new_pins) if base_pins.get(name) != new_pins.get(name))
    for name in moved_pins:
        fail(f"pin {name} changed")
    for name in sorted(set(base_special) | set(new_special)):
        if base_special.get(name) != new_special.get(name):
            fail(f"supply net {name} changed")

    # CELLS
    def is_filler(master):
        return masters[master][2] == "CORE SPACER"

    def box(entry):
        master, status, x, y, orient = entry
        width, height, kind = masters[master]
        return (x, y, x + round(width * 1000), y + round(height * 1000))

    for cells in (base_cells, new_cells):
        for name, entry in cells.items():
            if entry[0] not in masters:
                raise ValueError(f"no LEF macro for {entry[0]} ({name})")

    added = {}
    removed = {}
    resized = {}
    moved = {}
    windows = []
    for name, entry in base_cells.items():
        if is_filler(entry[0]):
            continue
        if name not in new_cells:
            removed[name] = entry
            windows.append(box(entry))
            if name not in listed_removed and closing.get(name, (None, None))[1] != "removed":
                fail(f"cell {name} removed, but not listed")
            continue
        other = new_cells[name]
        if other[0] != entry[0]:
            resized[name] = (entry, other)
            if closing.get(name, (None, None))[1] != "resized":
                fail(f"cell {name} resized from {entry[0]} to {other[0]}, but not listed")
        if other[1:] != entry[1:]:
            moved[name] = (entry, other)
            if closing.get(name, (None, None))[1] != "moved":
                fail(f"cell {name} moved from {entry[1:]} to {other[1:]}, but not listed")
        if other != entry:
            windows += [box(entry), box(other)]
    ties = 0
    for name, entry in new_cells.items():
        if is_filler(entry[0]) or name in base_cells:
            continue
        added[name] = entry
        windows.append(box(entry))
        if name in listed_cells:
            if entry[0] != listed_cells[name] and closing.get(name, (None, None))[1] != "resized":
                fail(f"cell {name} is {entry[0]}, but the change file gives {listed_cells[name]}")
        elif TIE_NAME.match(name):
            ties += 1
        elif closing.get(name, (None, None))[1] != "added":
            fail(f"cell {name} ({entry[0]}) added, but not listed")
    if ties > constants:
        fail(f"{ties} tie cells added for {constants} constant inputs")
    for name in sorted(set(listed_cells) - set(new_cells)):
        fail(f"cell {name} of the change file is missing")
    for name in sorted(listed_removed & set(new_cells)):
        fail(f"cell {name}, listed as removed, is still there")

    # FILL
    # A filler may change only in the rows where a cell went in, came out or changed, and at most one
    # filler's width beside it
    reach = max(round(width * 1000) for width, height, kind in masters.values() if kind == "CORE SPACER")
    rows = defaultdict(list)
    for x0, y0, x1, y1 in windows:
        rows[y0].append((x0 - reach, x1 + reach, y1))
    base_fill = {name: entry for name, entry in base_cells.items() if is_filler(entry[0])}
    new_fill = {name: entry for name, entry in new_cells.items() if is_filler(entry[0])}
    changed_fill = set()
    for side in ((base_fill, new_fill), (new_fill, base_fill)):
        for name, entry in side[0].items():
            if side[1].get(name) == entry:
                continue
            x0, y0, x1, y1 = box(entry)
            if name not in changed_fill and \
                    not any(x0 < right and left < x1 for left, right, top in rows.get(y0, [])):
                fail(f"filler {name} at ({x0} {y0}) changed outside the windows of changed cells")
            changed_fill.add(name)
    fill_changes = len(changed_fill)

    # NETS
    def pins_of(nets):
        owner = {}
        for name, (connections, routing, length) in nets.items():
            for pin in connections:
                owner[pin] = name
        return owner

    base_owner = pins_of(base_nets)
    new_owner = pins_of(new_nets)
    reconnected = {pin for pin in set(base_owner) | set(new_owner) if base_owner.get(pin) != new_owner.get(pin)}
    changed_cells = set(added) | set(removed) | set(resized) | set(moved)
    reconnected_existing = {pin for pin in reconnected if pin[0] not in changed_cells}

    def explained(name):
        for nets in (base_nets, new_nets):
            if name in nets:
                for pin in nets[name][0]:
                    if pin[0] in changed_cells or pin in reconnected:
                        return True
        return False

    rerouted = []
    unexplained = []
    for name in sorted(set(base_nets) | set(new_nets)):
        if base_nets.get(name, (None, None))[1] == new_nets.get(name, (None, None))[1]:
            continue
        rerouted.append(name)
        if not explained(name):
            unexplained.append(name)
            fail(f"net {name} rerouted, but it connects to no added, removed, changed or reconnected pin")
    base_length = sum(length for connections, routing, length in base_nets.values())
    new_length = sum(length for connections, routing, length in new_nets.values())

    # REPORT
    lines.append(f"base   {arguments.base}")
    lines.append(f"new    {arguments.new}")
    lines.append(f"die, rows and tracks      {'unchanged' if die_same and header_same else 'CHANGED'}")
    lines.append(f"pins changed              {len(moved_pins)}")
    lines.append(f"supply nets changed       {sum(base_special.get(n) != new_special.get(n) for n in set(base_special) | set(new_special))}")
    lines.append(f"cells added               {len(added)}")
    for master, count in sorted(Counter(entry[0] for entry in added.values()).items()):
        lines.append(f"  {master:28s} {count}")
    lines.append(f"cells removed             {len(removed)}")
    lines.append(f"cells resized             {len(resized)}")
    lines.append(f"cells moved               {len(moved)}")
    lines.append(f"fillers changed           {fill_changes}")
    lines.append(f"pins reconnected          {len(reconnected_existing)} on cells of the base")
    lines.append(f"nets rerouted             {len(rerouted)} ({len(unexplained)} unexplained)")
    lines.append(f"nets added, removed       {len(set(new_nets) - set(base_nets))}, {len(set(base_nets) - set(new_nets))}")
    lines.append(f"wire length               {base_length / 1000:.1f} um -> {new_length / 1000:.1f} um "
                 f"({(new_length - base_length) / 1000:+.1f} um)")
    for message in failures[:SHOWN_FAILURES]:
        lines.append(f"FAIL {message}")
    if len(failures) > SHOWN_FAILURES:
        lines.append(f"FAIL ... and {len(failures) - SHOWN_FAILURES} more")
    lines.append("COMPARE FAIL" if failures else "COMPARE PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("# generated by scripts/compare_layouts.py\n" + text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
