#!/usr/bin/env python3
"""Turns an output port of a flat netlist's top module into an internal wire, keeping every connection."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()
text, header_hits = re.subn(r"(module\s+\w+\s*\()([^;]*?)\);",
                            lambda match: match[1] + re.sub(rf",?\s*\\?{port}\b\s*(?=,|$)", "", match[2]).strip().lstrip(",") + ");",
                            text, count=1, flags=re.S)
text, declaration_hits = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){port}\s*;", rf"\1wire\2{port};", text, flags=re.M)
if header_hits != 1 or declaration_hits != 1:
    sys.exit(f"port {port} not found once in {source}")
open(target, "w").write(text)
