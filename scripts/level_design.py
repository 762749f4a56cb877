#!/usr/bin/env python3
"""Design description of a level whose period of clk differs from the base grade's.

Reads the one design description (design.json) and writes it again with the period and target of one clock
replaced, so that a level such as the fast grade keeps every other entry of the base description.

    python3 scripts/level_design.py design.json clk 833 > build/niltava_me_fast/design.json
"""
import json
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: level_design.py DESCRIPTION CLOCK_PORT PERIOD_PS")
    path, port = argv[1], argv[2]
    if not argv[3].isdigit() or not 0 < int(argv[3]) < 100000:
        sys.exit(f"level_design: period {argv[3]} ps is not a whole number of picoseconds")
    period = int(argv[3]) / 1000
    with open(path) as file:
        design = json.load(file)
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"level_design: {path} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv)
