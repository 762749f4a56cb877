#!/usr/bin/env python3
"""Global-route congestion per gcell from route guides: congestion_map.py GUIDES DEF PNG"""
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
# A via landing with its spacing takes about a quarter of one track's length in a gcell
VIA_WEIGHT = 0.25
WINDOW = 4
SCALE = 2
COLOURS = ((0.0, (0, 0, 255)), (0.5, (0, 190, 0)), (0.8, (255, 230, 0)), (1.0, (230, 0, 0)))


def fail(message):
    raise SystemExit(f"congestion_map: {message}")


def read_lefs(paths):
    text = "".join(open(path).read() for path in paths)
    directions, macros = {}, {}
    for name, body in re.findall(r"^\s*LAYER (\w+)\s*$(.*?)^\s*END \1\b", text, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
        if direction:
            directions[name] = direction.group(1)
    for name, body in re.findall(r"^\s*MACRO (\w+)(.*?)^\s*END \1\b", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
        shapes, layer = [], None
        for found_layer, *rect in re.findall(r"LAYER (\w+)|RECT (?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)",
                                             obs.group(1) if obs else ""):
            layer = found_layer or layer
            if not found_layer:
                shapes.append((layer, *map(float, rect)))
        macros[name] = {"size": tuple(map(float, size.groups())), "obs": shapes}
    missing = [name for name in LAYERS if name not in directions]
    if missing:
        fail(f"no DIRECTION for {', '.join(missing)} in {', '.join(paths)}")
    return directions, macros


def place(rect, size, origin, orient):
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"macro orientation {orient} is not handled")
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = size[0] - x1, size[0] - x0
    if orient in ("S", "FS"):
        y0, y1 = size[1] - y1, size[1] - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


def read_def(path, macros_lef):
    units, die, tracks, vias, macros = 1000, None, {}, {}, []
    blocked = {layer: [] for layer in LAYERS}
    section, statement = None, ""
    for line in open(path):
        words = line.split() or [""]
        if words[0] == "END" and words[1:] == [section]:
            if section == "SPECIALNETS":
                break
            section = None
        elif section is None and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif section is None and words[0] == "UNITS":
            units = int(words[3])
        elif section is None and words[0] == "DIEAREA":
            points = np.array(re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line), dtype=np.int64)
            die = (*points.min(axis=0), *points.max(axis=0))
        elif section is None and words[0] == "TRACKS":
            match = re.match(r"\s*TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+).*?LAYER ([^;]+);", line)
            if not match:
                fail(f"cannot read '{line.strip()}' in {path}")
            for layer in match.group(5).split():
                tracks.setdefault((layer, match.group(1)), set()).add(tuple(map(int, match.group(2, 3, 4))))

        # Vias and components run to their semicolon
        elif section in ("VIAS", "COMPONENTS"):
            statement += line
            if ";" not in line:
                continue
            text, statement = statement, ""
            if section == "VIAS":
                vias[text.split()[1]] = via_rects(text)
                continue
            master = text.split()[2]
            if not master.startswith("fakeram"):
                continue
            if master not in macros_lef:
                fail(f"no LEF for macro {master}")
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            origin, orient = (int(match.group(1)), int(match.group(2))), match.group(3)
            size = [value * units for value in macros_lef[master]["size"]]
            macros.append(place((0, 0, *size), size, origin, orient))
            for layer, *rect in macros_lef[master]["obs"]:
                if layer in blocked:
                    blocked[layer].append(place([value * units for value in rect], size, origin, orient))

        # Supply wires and vias, one path per ROUTED or NEW
        elif section == "SPECIALNETS":
            match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+)(.*)", line)
            if match:
                path_rects(match.group(1), int(match.group(2)), match.group(3), vias, blocked)

    if die is None or not tracks:
        fail(f"no {'DIEAREA' if die is None else 'TRACKS'} in {path}")
    return units, die, tracks, blocked, macros


def via_rects(text):
    rects = [(layer, *map(int, numbers)) for layer, *numbers in
             re.findall(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\w+)\s+\w+\s+(\w+).*CUTSPACING\s+(\d+)\s+(\d+).*"
                     r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*ROWCOL\s+(\d+)\s+(\d+)", text, re.DOTALL)
    if rule:
        cut_x, cut_y, bottom, top, space_x, space_y, *enclosure, rows, columns = rule.groups()
        half_x = (int(columns) * (int(cut_x) + int(space_x)) - int(space_x)) / 2
        half_y = (int(rows) * (int(cut_y) + int(space_y)) - int(space_y)) / 2
        for layer, extra_x, extra_y in ((bottom, *enclosure[:2]), (top, *enclosure[2:])):
            x, y = half_x + int(extra_x), half_y + int(extra_y)
            rects.append((layer, -x, -y, x, y))
    return rects


def path_rects(layer, width, text, vias, blocked):
    last = None
    for x, y, name in re.findall(r"\( (\S+) (\S+)[^)]*\)|(\w+)", re.sub(r"\+ \w+ \w+", "", text)):
        if name:
            for via_layer, x0, y0, x1, y1 in vias.get(name, []):
                if via_layer in blocked:
                    blocked[via_layer].append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            continue
        point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        if last and width and layer in blocked:
            grow_x, grow_y = width / 2 * (last[0] == point[0]), width / 2 * (last[1] == point[1])
            blocked[layer].append((min(last[0], point[0]) - grow_x, min(last[1], point[1]) - grow_y,
                                   max(last[0], point[0]) + grow_x, max(last[1], point[1]) + grow_y))
        last = point


def read_guides(path):
    nets, rects, names, expect = 0, [], [], "net"
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if expect == "net" and len(words) == 1 and words[0] not in "()":
                nets, expect = nets + 1, "("
            elif expect == "(" and words == ["("]:
                expect = "rectangle"
            elif expect == "rectangle" and words == [")"]:
                expect = "net"
            elif expect == "rectangle" and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
                rects.append((nets, *map(int, words[:4])))
                names.append(words[4])
            elif words:
                fail(f"{path} line {number}: expected {expect}, found '{line.strip()}'")
    if expect != "net" or not rects:
        fail(f"{path} ends inside a net or holds no guides")
    return nets, np.array(rects, dtype=np.int64), np.array(names)


def demand(rects, names, directions, die, gcell, shape):
    """Nets crossing each gcell edge along the layer's preferred direction, as [layer, lane, edge], and nets with a
    one-gcell guide (a via landing or pin access) in each gcell, as [layer, row, column]."""
    nx, ny = shape
    net, x0, y0, x1, y1 = rects.T
    cols = [np.minimum((x0 - die[0]) // gcell, nx - 1), np.minimum((x1 - 1 - die[0]) // gcell, nx - 1)]
    rows = [np.minimum((y0 - die[1]) // gcell, ny - 1), np.minimum((y1 - 1 - die[1]) // gcell, ny - 1)]
    layer = np.where(np.isin(names, LAYERS), np.searchsorted(LAYERS, names), -1)
    horizontal = np.isin(layer, [index for index, name in enumerate(LAYERS) if directions[name] == "HORIZONTAL"])
    along = [np.where(horizontal, cols[end], rows[end]) for end in (0, 1)]
    across = [np.where(horizontal, rows[end], cols[end]) for end in (0, 1)]
    runs = (layer >= 0) & (along[1] > along[0])

    # One entry per crossed edge, a net counting once on each
    crossed = (along[1] - along[0])[runs]
    count = crossed * (across[1] - across[0] + 1)[runs]
    owner = np.repeat(np.arange(count.size), count)
    offset = np.arange(owner.size) - np.repeat(np.cumsum(count) - count, count)
    edge = along[0][runs][owner] + offset % crossed[owner]
    lane = across[0][runs][owner] + offset // crossed[owner]
    size = max(nx, ny)
    key = ((net[runs][owner] * len(LAYERS) + layer[runs][owner]) * size + lane) * size + edge
    crossings = np.bincount(np.unique(key) % (len(LAYERS) * size * size), minlength=len(LAYERS) * size * size)

    # Via landings
    via = (layer >= 0) & (cols[0] == cols[1]) & (rows[0] == rows[1])
    key = ((net[via] * len(LAYERS) + layer[via]) * ny + rows[0][via]) * nx + cols[0][via]
    landings = np.bincount(np.unique(key) % (len(LAYERS) * nx * ny), minlength=len(LAYERS) * nx * ny)
    return crossings.reshape(len(LAYERS), size, size), landings.reshape(len(LAYERS), ny, nx)


def capacity(layer, horizontal, tracks, blocked, die, gcell, shape):
    """Tracks across each gcell edge as [lane, edge], each less the share of its length between the two gcell
    centres that a macro or supply shape covers. A shape blocks every track within half a pitch of it."""
    specs = tracks.get((layer, "Y" if horizontal else "X"))
    if not specs:
        fail(f"no {'Y' if horizontal else 'X'} TRACKS for {layer} in the DEF")
    centres = np.unique(np.concatenate([start + step * np.arange(count) for start, count, step in specs]))
    pitch = np.median(np.diff(centres))
    low, high, start, end = (die[1], die[3], die[0], die[2]) if horizontal else (die[0], die[2], die[1], die[3])
    centres = centres[(centres >= low) & (centres < high)]
    lanes, cells = shape[::-1] if horizontal else shape

    # Free share of each track in half-gcell bins
    bounds = np.append(start + gcell * np.arange(cells), end)
    bins = np.sort(np.concatenate([bounds, (bounds[:-1] + bounds[1:]) / 2]))
    free = np.ones((centres.size, bins.size - 1))
    for x0, y0, x1, y1 in blocked[layer]:
        (a0, a1), (c0, c1) = ((x0, x1), (y0, y1)) if horizontal else ((y0, y1), (x0, x1))
        first, last = np.searchsorted(centres, [c0 - pitch / 2, c1 + pitch / 2])
        span = slice(max(np.searchsorted(bins, a0, "right") - 1, 0), np.searchsorted(bins, a1))
        cover = (np.minimum(bins[1:][span], a1) - np.maximum(bins[:-1][span], a0)) / np.diff(bins)[span]
        free[first:last, span] = np.minimum(free[first:last, span], 1 - cover)

    widths = np.diff(bins)
    edges = (free[:, 1:-1:2] * widths[1:-1:2] + free[:, 2::2] * widths[2::2]) / (widths[1:-1:2] + widths[2::2])
    band = np.minimum((centres - low) // gcell, lanes - 1)
    return (band == np.arange(lanes)[:, None]).astype(float) @ edges


def on_gcells(edges, horizontal, shape):
    """Mean over the edges of each gcell, as [row, column]."""
    lanes, cells = shape[::-1] if horizontal else shape
    edges = edges[:lanes, :cells - 1]
    sides = np.full(cells, 2.0)
    sides[[0, -1]] = 1
    grid = (np.pad(edges, ((0, 0), (1, 0))) + np.pad(edges, ((0, 0), (0, 1)))) / sides
    return grid if horizontal else grid.T


def draw(worst, die, gcell, macros, path):
    knots, palette = zip(*COLOURS)
    colours = np.stack([np.interp(worst, knots, [rgb[channel] for rgb in palette]) for channel in range(3)], axis=-1)
    image = np.full((worst.shape[0] * SCALE + 2, worst.shape[1] * SCALE + 2, 3), 255, dtype=np.uint8)
    image[1:-1, 1:-1] = np.repeat(np.repeat(colours[::-1], SCALE, axis=0), SCALE, axis=1)
    for x0, y0, x1, y1 in macros:
        left, right = [min(1 + int((value - die[0]) / gcell * SCALE), image.shape[1] - 1) for value in (x0, x1)]
        top, bottom = [min(1 + int((die[3] - value) / gcell * SCALE), image.shape[0] - 1) for value in (y1, y0)]
        image[[top, bottom], left:right + 1] = 255
        image[top:bottom + 1, [left, right]] = 255
    ppm = Path(path).with_suffix(".ppm")
    ppm.write_bytes(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode() + image.tobytes())
    subprocess.run(["convert", str(ppm), str(path)], check=True)
    ppm.unlink()


def main():
    if len(sys.argv) != 4:
        raise SystemExit(f"usage: {__doc__.split(': ')[1]}")
    guides, def_file, png = sys.argv[1:]
    # The kit's views, as make exports them
    if not os.environ.get("TECH_LEF") or not os.environ.get("MACRO_LEFS"):
        fail("TECH_LEF and MACRO_LEFS must name the technology and macro LEFs; run it through make")
    lefs = [os.environ["TECH_LEF"], *os.environ["MACRO_LEFS"].split()]
    try:
        directions, macros_lef = read_lefs(lefs)
        units, die, tracks, blocked, macros = read_def(def_file, macros_lef)
        nets, rects, names = read_guides(guides)
    except OSError as error:
        fail(error)

    # Gcell size is the commonest guide width
    sizes, counts = np.unique(rects[:, 3] - rects[:, 1], return_counts=True)
    gcell = int(sizes[counts.argmax()])
    shape = ((die[2] - die[0]) // gcell, (die[3] - die[1]) // gcell)
    off_grid = ((rects[:, 1:] - np.tile(die[:2], 2)) % gcell != 0) & (rects[:, 1:] != np.tile(die[2:], 2))
    if off_grid.any():
        fail(f"{off_grid.any(axis=1).sum()} guides are off the {gcell / units:.3f} um grid")

    crossings, landings = demand(rects, names, directions, die, gcell, shape)
    used, free = [], []
    for index, layer in enumerate(LAYERS):
        horizontal = directions[layer] == "HORIZONTAL"
        used.append(on_gcells(crossings[index], horizontal, shape) + VIA_WEIGHT * landings[index])
        free.append(on_gcells(capacity(layer, horizontal, tracks, blocked, die, gcell, shape), horizontal, shape))
    used, free = np.stack(used), np.stack(free)
    # Clamp capacity at one track so that a gcell which a strap or macro nearly fills does not read as infinite
    ratio = used / np.maximum(free, 1.0)
    worst = ratio.max(axis=0)
    draw(np.minimum(worst, 1.0), die, gcell, macros, png)

    print(f"{nets} nets, {rects.shape[0]} guides, gcell {gcell / units:.3f} um, grid {shape[0]} x {shape[1]}")
    print(f"demand: nets crossing the gcell edges, plus {VIA_WEIGHT} for each via landing")
    print("colour of the worst layer: blue 0%, green 50%, yellow 80%, red 100% and above")
    print("\nworst gcells (um)                           layer  load")
    for row, col in zip(*np.unravel_index(np.argsort(worst, axis=None)[::-1][:10], worst.shape)):
        x, y = die[0] + col * gcell, die[1] + row * gcell
        print(f"  ({x / units:7.2f}, {y / units:7.2f}) ({(x + gcell) / units:7.2f}, {(y + gcell) / units:7.2f})"
              f"   {LAYERS[ratio[:, row, col].argmax()]}  {100 * worst[row, col]:5.0f}%")

    # Densest window, comparable with the router's tightest area
    sums = [np.pad(array.cumsum(axis=1).cumsum(axis=2), ((0, 0), (1, 0), (1, 0))) for array in (used, free)]
    used_window, free_window = [total[:, WINDOW:, WINDOW:] - total[:, :-WINDOW, WINDOW:] - total[:, WINDOW:, :-WINDOW]
                                + total[:, :-WINDOW, :-WINDOW] for total in sums]
    dense = used_window / np.maximum(free_window, WINDOW * WINDOW)
    layer, row, col = np.unravel_index(dense.argmax(), dense.shape)
    x, y, span = (die[0] + col * gcell) / units, (die[1] + row * gcell) / units, WINDOW * gcell / units
    print(f"\ndensest {WINDOW} x {WINDOW} gcells: ({x:.1f}, {y:.1f}) ({x + span:.1f}, {y + span:.1f}) um, "
          f"{LAYERS[layer]} {100 * dense[layer, row, col]:.0f}%")

    print("\nshare of gcells above   80%     90%    100%")
    for name, values in [*zip(LAYERS, ratio), ("all", worst)]:
        print(f"  {name:<20}" + "".join(f"{100 * np.mean(values > limit):7.2f}%" for limit in (0.8, 0.9, 1.0)))


if __name__ == "__main__":
    main()
