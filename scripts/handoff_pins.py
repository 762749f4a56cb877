#!/usr/bin/env python3
"""Pin map of a block's abstract: signal pins by die edge and layer, with the count of each bus."""
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"handoff_pins FAIL {message}")


if len(sys.argv) != 2:
    fail("usage: handoff_pins.py BLOCK.lef")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(str(error))

macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL)
if macro is None:
    fail(f"no complete MACRO in {sys.argv[1]}")
name, body = macro.groups()
size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.MULTILINE)
if size is None:
    fail(f"macro {name} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# The edge that a pin shape touches
def edge_of(left, bottom, right, top):
    edges = []
    if left <= 1e-3:
        edges.append("west")
    if right >= width - 1e-3:
        edges.append("east")
    if bottom <= 1e-3:
        edges.append("south")
    if top >= height - 1e-3:
        edges.append("north")
    return edges

groups = defaultdict(lambda: defaultdict(int))
faults = []
pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL)
for pin, pin_body in pins:
    if re.search(r"USE (POWER|GROUND)", pin_body):
        continue
    direction = re.search(r"DIRECTION (\w+)", pin_body)
    shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-0-9. ]+);", pin_body)
    if direction is None or not shapes:
        faults.append(f"{pin} has no direction or shape")
        continue
    layer, numbers = shapes[0]
    edges = edge_of(*map(float, numbers.split()))
    if len(edges) != 1:
        faults.append(f"{pin} is on {'no edge' if not edges else ' and '.join(edges)}")
        continue
    bus = re.sub(r"\[\d+\]$", "", pin)
    groups[(edges[0], layer, direction.group(1).lower())][bus] += 1

if not groups:
    fail(f"macro {name} has no signal pins")
if faults:
    fail(f"{len(faults)} pins off the edge, first {', '.join(faults[:5])}")

print(f"Pins of {name} ({width:.3f} x {height:.3f} um)\n")
rows = []
for (edge, layer, direction), buses in sorted(groups.items(), key=lambda item: ("west south north east".split().index(item[0][0]), item[0][1:])):
    listed = ", ".join(f"{bus} ({count})" if count > 1 else bus for bus, count in sorted(buses.items()))
    rows.append((edge, layer, direction, str(sum(buses.values())), listed))
headings = ("Edge", "Layer", "Direction", "Pins", "Signals (bits)")
widths = [max(len(row[column]) for row in rows + [headings]) for column in range(5)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
signals = sum(sum(buses.values()) for buses in groups.values())
print(f"\nhandoff_pins PASS {len(pins)} pins, {signals} signal pins on the die edge")
