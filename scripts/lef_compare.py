#!/usr/bin/env python3
"""Compares two abstracts of a block for a drop-in: the macro's name, FOREIGN, CLASS, SIZE and every PIN section
(direction, use, layer, shape and place), supply pins included. OBS sections and anything outside the macro may differ.

    python3 scripts/lef_compare.py REFERENCE.lef OTHER.lef

Prints a unified diff of the compared sections, then one line: lef_compare PASS or lef_compare FAIL.
"""
import difflib
import re
import sys


def fail(message):
    print(f"lef_compare FAIL {message}")
    sys.exit(1)


def sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
    if macro is None:
        fail(f"no complete MACRO in {path}")
    name, body = macro.groups()
    lines = [f"MACRO {name}"]
    header = re.findall(r"^\s*(FOREIGN .*|CLASS .*|SIZE .*|ORIGIN .*|SYMMETRY .*|SITE .*)$", body.split("\n  PIN ", 1)[0], re.MULTILINE)
    if not any(line.startswith("SIZE ") for line in header):
        fail(f"macro {name} in {path} has no SIZE")
    lines += [line.strip() for line in header]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.MULTILINE | re.DOTALL)
    if not pins:
        fail(f"macro {name} in {path} has no PIN")
    for pin, pin_body in sorted(pins):
        lines.append(f"PIN {pin}")
        lines += ["  " + " ".join(line.split()) for line in pin_body.strip().split("\n") if line.strip()]
    return lines, len(pins)


if len(sys.argv) != 3:
    fail("usage: lef_compare.py REFERENCE.lef OTHER.lef")
reference, reference_pins = sections(sys.argv[1])
other, other_pins = sections(sys.argv[2])
diff = list(difflib.unified_diff(reference, other, sys.argv[1], sys.argv[2], lineterm="", n=1))
for line in diff:
    print(line)
size = next(line for line in other if line.startswith("SIZE "))
if diff:
    changed = sum(1 for line in diff if line.startswith(("+", "-")) and not line.startswith(("+++", "---")))
    fail(f"{sys.argv[2]} differs from {sys.argv[1]} in {changed} lines of the macro's header and pins")
print(f"lef_compare PASS {sys.argv[2]} equals {sys.argv[1]} in the macro's header ({size}) and all {other_pins} pins, "
      f"{len(other)} lines compared; OBS not compared")
