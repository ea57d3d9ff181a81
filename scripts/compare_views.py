#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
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
    expected = bits(netlist_ports(views / "cortes_mc.v"))
    faults = []
    rows = []
    cases = arguments.cases or [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]

    for case in cases:
        library = views / f"cortes_mc_{case}.lib"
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
                key = (interface(port), check_name)
                group = groups.setdefault(key, {"ports": 0, "flat": [], "model": [], "difference": []})
                group["ports"] += 1
                group["flat"].append(flat_slack)
                group["model"].append(model_slack)
                group["difference"].append(difference)
        for (name, check_name), group in sorted(groups.items()):
            rows.append((case, name, check_name, group["ports"], min(group["flat"]), min(group["model"]),
                         min(group["difference"]), max(group["difference"])))

    header = f"{'case':10} {'interface':18} {'check':6} {'ports':>5} {'flat':>9} {'model':>9} {'diff min':>9} {'diff max':>9}"
    lines = [header]
    for case, name, check_name, count, flat_worst, model_worst, low, high in rows:
        lines.append(f"{case:10} {name:18} {check_name:6} {count:5d} {flat_worst:9.1f} {model_worst:9.1f} "
                     f"{low:+9.1f} {high:+9.1f}")
    lines.append("")
    lines.append(f"tolerance: model at most {arguments.optimistic:.1f} ps more and {arguments.pessimistic:.1f} ps "
                 "less slack than the flat block at any port")
    lines.extend(faults)
    verdict = "VIEWS CHECK FAIL" if faults else "VIEWS CHECK PASS"
    lines.append(f"{verdict}: {len(cases)} models, {len(faults)} faults")
    report = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(report)
    sys.stdout.write(report if len(faults) < 50 else "\n".join(lines[:len(rows) + 3] + faults[:50] + [lines[-1]]) + "\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    checker = commands.add_parser("compare")
    checker.add_argument("--views", required=True)
    checker.add_argument("--report")
    checker.add_argument("--cases", nargs="*")
    checker.add_argument("--optimistic", type=float, default=15.0)
    checker.add_argument("--pessimistic", type=float, default=15.0)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.output)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
