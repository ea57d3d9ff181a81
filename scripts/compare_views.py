#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
INTERFACES = [
    ("cmd_", "commands"),
    ("ref_", "reference stream"),
    ("pred_", "predictions"),
    ("ring_in", "register ring"),
    ("ring_out", "register ring"),
    ("scan_", "scan"),
    ("core_rst_n", "resets"),
    ("ring_rst_n", "resets"),
]


def interface(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def netlist_ports(netlist):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    ports = []
    with open(netlist) as source:
        for line in source:
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((direction, name, None))
                else:
                    ports.append((direction, name, (int(high), int(low))))
            elif ports and line.strip():
                break
    if not ports:
        sys.exit(f"no port declarations in {netlist}")
    return ports


def bits(ports):
    names = []
    for direction, name, width in ports:
        if width is None:
            names.append(name)
        else:
            high, low = width
            step = -1 if high >= low else 1
            names.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return names


def model_pins(library):
    text = Path(library).read_text()
    start = text.find('cell ("cortes_mc")')
    if start < 0:
        start = text.find("cell (cortes_mc)")
    if start < 0:
        sys.exit(f"no cell cortes_mc in {library}")
    pins = {}
    current = None
    for line in text[start:].splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            current = match.group(1)
            pins[current] = set()
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match and current:
            pins[current].add(match.group(1))
    return pins


def read_table(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected 'port setup hold', read '{line.strip()}'")
            port, setup, hold = fields
            table[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    return table


def write_wrapper(netlist, output):
    ports = netlist_ports(netlist)
    lines = [f"module cortes_mc_wrapper ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {range_text}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
    lines.append(f"  cortes_mc u_cortes_mc (\n    {connections}\n  );")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


def compare(arguments):
    views = Path(arguments.views)
    check = views / "check"
    mode = arguments.case.split("_")[0]
    expected = bits(netlist_ports(views / "cortes_mc.v"))
    faults = []
    rows = []
    worst = {}
    cases = [f"{arguments.case}_{corner}" for corner in arguments.corners]

    for corner, case in zip(arguments.corners, cases):
        library = views / f"cortes_mc_{mode}_{corner}.lib"
        flat_path = check / f"flat_{case}.txt"
        model_path = check / f"model_{case}.txt"
        for path in (library, flat_path, model_path):
            if not path.exists():
                faults.append(f"{case}: {path} is missing")
        if any(not path.exists() for path in (library, flat_path, model_path)):
            continue

        pins = model_pins(library)
        flat = read_table(flat_path)
        model = read_table(model_path)
        groups = {}
        for port in expected:
            if port not in pins:
                faults.append(f"{case} {port}: no pin in the model")
                continue
            if port in ("core_clk", "ring_clk"):
                continue
            if port not in flat or port not in model:
                faults.append(f"{case} {port}: not timed on the {'flat' if port not in flat else 'model'} side")
                continue
            for index, check_name in enumerate(("setup", "hold")):
                flat_slack = flat[port][index]
                model_slack = model[port][index]
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    side = "model" if model_slack is None else "flat block"
                    faults.append(f"{case} {port} {check_name}: no timed path in the {side}")
                    continue
                difference = model_slack - flat_slack
                if difference > arguments.optimistic or difference < -arguments.pessimistic:
                    faults.append(
                        f"{case} {port} {check_name}: model {model_slack:.1f} ps against flat {flat_slack:.1f} ps "
                        f"({difference:+.1f} ps)")
                for direction, better in (("optimistic", max), ("pessimistic", min)):
                    if direction not in worst or better(difference, worst[direction][0]) == difference:
                        worst[direction] = (difference, f"{port} {check_name}, {case}")
                key = (interface(port), check_name)
                group = groups.setdefault(key, {"ports": 0, "flat": [], "model": [], "difference": []})
                group["ports"] += 1
                group["flat"].append(flat_slack)
                group["model"].append(model_slack)
                group["difference"].append(difference)
        for (name, check_name), group in sorted(groups.items()):
            rows.append((case, name, check_name, group["ports"], min(group["flat"]), min(group["model"]),
                         min(group["difference"]), max(group["difference"])))

    header = f"{'case':14} {'interface':18} {'check':6} {'ports':>5} {'flat':>9} {'model':>9} {'diff min':>9} {'diff max':>9}"
    lines = [header]
    for case, name, check_name, count, flat_worst, model_worst, low, high in rows:
        lines.append(f"{case:14} {name:18} {check_name:6} {count:5d} {flat_worst:9.1f} {model_worst:9.1f} "
                     f"{low:+9.1f} {high:+9.1f}")
    lines.append("")
    lines.append(f"tolerance: model at most {arguments.optimistic:.1f} ps more and {arguments.pessimistic:.1f} ps "
                 "less slack than the flat block at any port")
    for direction in ("optimistic", "pessimistic"):
        if direction in worst:
            difference, where = worst[direction]
            lines.append(f"widest {direction} difference: {difference:+.1f} ps ({where})")
    lines.extend(faults)
    verdict = "VIEWS CHECK FAIL" if faults else "VIEWS CHECK PASS"
    lines.append(f"{verdict} {arguments.case}: {len(cases)} models, {len(faults)} faults")
    report = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(report)
    sys.stdout.write(report if len(faults) < 50 else "\n".join(lines[:len(rows) + 5] + faults[:50] + [lines[-1]]) + "\n")
    return 1 if faults else 0


def recorded_digest(record):
    if not Path(record).exists():
        sys.exit(f"ABSTRACT RELEASE FAIL: no digest record at {record}")
    for line in Path(record).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            if not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                sys.exit(f"ABSTRACT RELEASE FAIL: {record} holds no SHA-256 digest: '{line}'")
            return fields[0]
    sys.exit(f"ABSTRACT RELEASE FAIL: {record} holds no digest line")


def lef_sections(lines):
    sections = {}
    key = "header"
    closing = None
    for line in lines:
        words = line.split()
        if closing is None:
            if words[:1] == ["MACRO"]:
                key = "MACRO"
            elif words[:1] == ["PIN"] and len(words) > 1:
                key = f"PIN {words[1]}"
                closing = ["END", words[1]]
            elif words == ["OBS"]:
                key = "OBS"
                closing = ["END"]
            elif words[:1] == ["END"] and len(words) > 1 and key != "header":
                key = "end"
        sections.setdefault(key, []).append(line)
        if closing is not None and words == closing:
            key = "MACRO"
            closing = None
    return sections


def abstract(arguments):
    lef = Path(arguments.lef)
    if not lef.exists():
        print(f"ABSTRACT RELEASE FAIL: no abstract at {lef}")
        return 1
    recorded = recorded_digest(arguments.record)
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    if digest == recorded:
        if arguments.diff:
            Path(arguments.diff).unlink(missing_ok=True)
        print(f"ABSTRACT RELEASE PASS: {lef} has the digest in {arguments.record} ({digest[:16]})")
        return 0

    print(f"{lef}: sha256 {digest}")
    print(f"{arguments.record}: sha256 {recorded}")
    release = Path(arguments.release)
    if not release.exists():
        print(f"the released abstract is not at {release}, so the sections that differ are not known")
    elif hashlib.sha256(release.read_bytes()).hexdigest() != recorded:
        print(f"{release} is not the recorded abstract either, so it is not compared")
    else:
        old_lines = release.read_text().splitlines()
        new_lines = lef.read_text().splitlines()
        old_sections = lef_sections(old_lines)
        new_sections = lef_sections(new_lines)
        changed = [name for name in old_sections if name in new_sections and old_sections[name] != new_sections[name]]
        removed = [name for name in old_sections if name not in new_sections]
        added = [name for name in new_sections if name not in old_sections]
        for title, names in (("sections that differ", changed), ("sections only in the release", removed),
                             ("sections only in the new abstract", added)):
            if names:
                shown = ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
                print(f"{title}: {shown}")
        diff = list(difflib.unified_diff(old_lines, new_lines, str(release), str(lef), n=1, lineterm=""))
        if arguments.diff:
            Path(arguments.diff).write_text("\n".join(diff) + "\n")
            print(f"unified diff, {len(diff)} lines, in {arguments.diff}; the first lines:")
        print("\n".join(diff[:30]))
    print("ABSTRACT RELEASE FAIL: the abstract is not the released one")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    checker = commands.add_parser("compare")
    checker.add_argument("--views", required=True)
    checker.add_argument("--case", required=True, help="mode, with its grade in func mode: func_1g2, shift")
    checker.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    checker.add_argument("--report")
    checker.add_argument("--optimistic", type=float, default=15.0)
    checker.add_argument("--pessimistic", type=float, default=15.0)
    released = commands.add_parser("abstract")
    released.add_argument("--record", required=True)
    released.add_argument("--release", required=True)
    released.add_argument("--diff")
    released.add_argument("lef")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.output)
        return 0
    if arguments.command == "abstract":
        return abstract(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
