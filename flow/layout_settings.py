"""Reads a layout's settings file (flow/layouts/NAME.tcl) for the Python steps of the flow and the checks.

The file is Tcl, since the stage scripts source it, so tclsh evaluates it and each variable comes back as a Tcl
list, which tcl_list() splits (braces and white space; the settings use no quotes or escapes).
"""
import os
import subprocess

SETTINGS_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layouts")

DUMP = """
source [lindex $argv 0]
foreach name [lsort [info vars]] {
  if {$name in {argc argv argv0 auto_path env tcl_interactive tcl_library tcl_patchLevel tcl_pkgPath
                tcl_platform tcl_version tcl_rcFileName errorCode errorInfo}} continue
  if {[array exists $name]} continue
  puts "$name\\t[string map {\\n { }} [set $name]]"
}
"""


def settings_path(name_or_path):
    if os.path.sep in name_or_path or name_or_path.endswith(".tcl"):
        return name_or_path
    return os.path.join(SETTINGS_DIR, f"{name_or_path}.tcl")


def tcl_list(text):
    """Splits a Tcl list into words, nested braces kept as one word without its outer braces."""
    words, depth, word, inside = [], 0, [], False
    for char in text:
        if depth == 0 and char.isspace():
            if inside:
                words.append("".join(word))
                word, inside = [], False
            continue
        if char == "{":
            if depth > 0:
                word.append(char)
            depth += 1
            inside = True
            continue
        if char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced braces in {text!r}")
            if depth > 0:
                word.append(char)
            continue
        word.append(char)
        inside = True
    if depth != 0:
        raise ValueError(f"unbalanced braces in {text!r}")
    if inside:
        words.append("".join(word))
    return words


def read_settings(name_or_path):
    """The settings file's variables as strings, keyed by name."""
    path = settings_path(name_or_path)
    if not os.path.isfile(path):
        raise ValueError(f"no layout settings file {path}")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"the settings file {path} does not evaluate: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    if "layout_name" not in values:
        raise ValueError(f"the settings file {path} names no layout")
    return values
