# Read-back of the hand-off GDS against the abstract and the netlist
import os
import re
import sys
from collections import Counter

import pya


def fail(message):
    print(f"handoff_gds FAIL {message}")
    sys.exit(1)


for path in (gds, lef, netlist):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# Die from the abstract
with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.MULTILINE)
if size is None:
    fail(f"no SIZE in {lef}")
die = (float(size.group(1)), float(size.group(2)))

# Cells by master in the netlist
instance_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
wanted = Counter()
with open(netlist) as file:
    for line in file:
        match = instance_line.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
            wanted[match.group(1)] += 1
if not wanted:
    fail(f"no instances in {netlist}")

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"GDS unreadable: {error}")

# Top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops[:5]}, expected only {design}")
top = layout.top_cell()

# Bounding box against the die, to the database unit
box = top.dbbox()
if box.left != 0 or box.bottom != 0 or abs(box.width() - die[0]) > layout.dbu or abs(box.height() - die[1]) > layout.dbu:
    fail(f"bounding box {box} is not the die of {die[0]:.3f} x {die[1]:.3f} um")

# Every netlist cell placed as often as the netlist has it. Standard cells must have their layout. The SRAMs
# have none in the kit, so they stay references to cells that the file does not define.
macros = {master for master in wanted if "_ASAP7_" not in master}
placed = Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
faults = []
for master, count in sorted(wanted.items()):
    cell = layout.cell(master)
    if cell is None:
        faults.append(f"{master} missing")
    elif cell.is_empty() and master not in macros:
        faults.append(f"{master} empty")
    elif placed[master] != count:
        faults.append(f"{master} placed {placed[master]} times, netlist {count}")
if faults:
    fail(f"{len(faults)} cells wrong, first {', '.join(faults[:5])}")

empty = [master for master in sorted(macros) if layout.cell(master).is_empty()]
print(f"handoff_gds PASS top {design}, die {box.width():.3f} x {box.height():.3f} um, "
      f"{len(wanted)} cell masters, {sum(wanted.values())} instances, macros "
      + ", ".join(f"{master} x{wanted[master]}" for master in sorted(macros))
      + (f", without layout: {', '.join(empty)}" if empty else ""))
