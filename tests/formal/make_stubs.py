#!/usr/bin/env python3
# Writes empty modules with the port lists of the named RTL modules, so that a formal harness sees their
# outputs as free inputs.
import re
import sys
from pathlib import Path

rtl, output = Path(sys.argv[1]), Path(sys.argv[2])
parts = []
for name in sys.argv[3:]:
    text = (rtl / f"{name}.sv").read_text()
    header = re.search(r"^module\s+" + name + r"\b.*?\n\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"no port list found for {name}")
    parts.append(header.group(0) + "\nendmodule\n")
output.write_text("\n".join(parts))
