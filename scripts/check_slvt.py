#!/usr/bin/env python3
import argparse
import re
import sys

CELL_MASTER = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")


# DEF COMPONENTS
def placed_masters(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    masters = []
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        if "PLACED" in fields or "FIXED" in fields:
            masters.append(fields[2])
    return masters


# SHARE
def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed standard cells of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest allowed share in percent")
    arguments = parser.parse_args()

    try:
        masters = placed_masters(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    cells = [master for master in masters if CELL_MASTER.search(master) and not master.startswith(PHYSICAL_ONLY)]
    if not cells:
        print(f"FAIL: no placed standard cells in {arguments.def_file}")
        return 1
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells)

    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"SLVT cells {slvt} of {len(cells)} placed standard cells: {share:.1f}% (limit {arguments.limit:g}%) {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
