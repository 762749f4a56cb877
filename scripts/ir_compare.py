#!/usr/bin/env python3
"""Static IR drop of sign-off runs side by side, as reStructuredText tables."""
import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")


def read_power(folder):
    power = {}
    with open(folder / "power" / "instances.tsv") as file:
        rows = csv.reader(file, delimiter="\t")
        next(rows)
        for row in rows:
            power[row[0].replace("\\", "")] = (row[1], float(row[5]))
    return power


def read_nodes(folder, net, supply):
    names, xs, ys, drops = [], [], [], []
    with open(folder / "ir" / f"{net}.voltage.csv") as file:
        rows = csv.reader(file)
        next(rows)
        for instance, _, _, x, y, volts in rows:
            names.append(instance.replace("\\", ""))
            xs.append(float(x))
            ys.append(float(y))
            drops.append(1e3 * (supply - float(volts) if net == "VDD" else float(volts)))
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_log(folder, net):
    text = (folder / "ir" / f"{net}.log").read_text()
    figures = {}
    for name in ("Percentage drop", "Total power", "Supply voltage"):
        figures[name] = float(re.search(name + r"\s*:\s*([\d.e+-]+)", text).group(1))
    return figures


def read_layout(folder):
    """SRAM clock drivers by macro, and the points where each net's M2 rails have vias up."""
    drivers = {}
    rail_vias = defaultdict(list)
    section = None
    net = None
    statement = ""
    with open(folder / "layout" / "final.def") as file:
        for line in file:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "SPECIALNETS":
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                via = re.search(r"(?:ROUTED|NEW) M2 \d+ \+ SHAPE \S+ \( (\d+) (\d+) \) VIA23", line)
                if via:
                    rail_vias[net, int(via.group(2))].append(int(via.group(1)))
            elif section == "NETS":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                pins = re.findall(r"\( (\S+) (\S+) \)", statement)
                statement = ""
                macros = [instance for instance, pin in pins if pin == "clk" and "u_macro" in instance]
                sources = [instance for instance, pin in pins if pin == "Y"]
                for macro in macros[:len(sources)]:
                    drivers[macro.replace("\\", "")] = sources[0].replace("\\", "")
    return drivers, {key: np.array(sorted(value)) for key, value in rail_vias.items()}


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def drop_map(xs, ys, drops, size, shape):
    grid = np.zeros(shape)
    columns = np.clip((xs // size).astype(int), 0, shape[1] - 1)
    rows = np.clip((ys // size).astype(int), 0, shape[0] - 1)
    np.maximum.at(grid, (rows, columns), drops)
    return grid


def short(cell):
    return cell.replace("_ASAP7_75t_", "_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER, a sign-off output folder with ir/, power/ and layout/")
    parser.add_argument("--bin", type=float, default=10.0, help="map bin in um")
    parser.add_argument("--radius", type=float, default=5.0,
                        help="half width in um of the box left out around each SRAM clock driver")
    parser.add_argument("--count", type=int, default=6, help="rows of the worst-instance and bin tables")
    parser.add_argument("--net", default="VSS", help="net of the SRAM clock driver table")
    parser.add_argument("--draw", type=float, default=1.0, help="least power in uW of a listed instance")
    arguments = parser.parse_args()
    runs = [(label, Path(folder)) for label, folder in (item.split("=", 1) for item in arguments.runs)]

    summary = defaultdict(list)
    worst = {net: defaultdict(list) for net in NETS}
    maps = {}
    clocking = defaultdict(dict)
    for label, folder in runs:
        power = read_power(folder)
        drivers, rail_vias = read_layout(folder)
        report = read_log(folder, "VDD")
        summary["Power at the workload (mW)"].append(f"{1e3 * report['Total power']:.1f}")
        for net in NETS:
            names, xs, ys, drops = read_nodes(folder, net, report["Supply voltage"])
            index = {name: i for i, name in enumerate(names)}
            shape = (int(ys.max() // arguments.bin) + 1, int(xs.max() // arguments.bin) + 1)
            maps[label, net] = drop_map(xs, ys, drops, arguments.bin, shape)

            # Worst node, worst macro, and worst node away from the SRAM clock drivers
            top = int(np.argmax(drops))
            macro = max(drivers, key=lambda name: drops[index[name]])
            away = np.ones(len(names), bool)
            for driver in drivers.values():
                i = index[driver]
                away &= (abs(xs - xs[i]) > arguments.radius) | (abs(ys - ys[i]) > arguments.radius)
            rest = np.flatnonzero(away)[np.argmax(drops[away])]
            summary[f"{net} drop (%)"].append(f"{read_log(folder, net)['Percentage drop']:.2f}")
            summary[f"Worst {net} node (mV)"].append(f"{drops[top]:.2f} at ({xs[top]:.1f}, {ys[top]:.1f})")
            summary[f"Worst {net} macro pin (mV)"].append(f"{drops[index[macro]]:.2f}")
            summary[f"Worst {net} node over {arguments.radius:g} um from every SRAM clock driver (mV)"].append(
                f"{drops[rest]:.2f}")

            # Worst instances that draw current
            listed = []
            for i in np.argsort(-drops):
                cell, instance_watts = power.get(names[i], ("", 0.0))
                if 1e6 * instance_watts >= arguments.draw and names[i] not in listed:
                    listed.append(names[i])
                    worst[net][label].append(
                        f"{drops[i]:.2f} ``{names[i]}`` ({short(cell)}, {1e6 * instance_watts:.1f} uW)")
                if len(listed) == arguments.count:
                    break

            # SRAM clock drivers, with the distance along their rail to its nearest via up
            if net == arguments.net:
                for macro_name, driver in drivers.items():
                    i = index[driver]
                    vias = rail_vias.get((net, round(1000 * ys[i])), np.array([]))
                    reach = np.min(abs(vias / 1000 - xs[i])) if len(vias) else float("nan")
                    cell, driver_watts = power[driver]
                    clocking[macro_name][label] = (f"{short(cell)} at ({xs[i]:.1f}, {ys[i]:.1f}), "
                                                   f"{1e6 * driver_watts:.1f} uW, {drops[i]:.2f} mV, {reach:.1f} um")

    labels = [label for label, _ in runs]
    print(table("Static IR drop by run", ["Figure"] + labels, [[name] + values for name, values in summary.items()]))

    print(table(
        f"Driver of each SRAM clock pin: place, power, {arguments.net} drop, and distance along its {arguments.net} "
        "rail to the nearest via up",
        ["Macro"] + labels,
        [[f"``{macro}``"] + [clocking[macro][label] for label in labels] for macro in sorted(clocking)],
    ))

    for net in NETS:
        print(table(
            f"Worst {net} instances that draw at least {arguments.draw:g} uW (mV)",
            ["Rank"] + labels,
            [[str(rank + 1)] + [worst[net][label][rank] for label in labels] for rank in range(arguments.count)],
        ))

    # Bins that rose most from the first run to the last
    first, last = labels[0], labels[-1]
    for net in NETS:
        rows = min(maps[label, net].shape[0] for label in labels)
        columns = min(maps[label, net].shape[1] for label in labels)
        change = maps[last, net][:rows, :columns] - maps[first, net][:rows, :columns]
        risen = int(np.sum(change > 0.5))
        fallen = int(np.sum(change < -0.5))
        cells = []
        for flat in np.argsort(-change, axis=None)[:arguments.count]:
            row, column = divmod(int(flat), columns)
            cells.append([f"{column * arguments.bin:g} to {(column + 1) * arguments.bin:g}",
                          f"{row * arguments.bin:g} to {(row + 1) * arguments.bin:g}"]
                         + [f"{maps[label, net][row, column]:.2f}" for label in labels])
        print(table(
            f"Worst {net} drop in the {arguments.bin:g} um bins that rose most from {first} to {last} (mV); "
            f"of {rows * columns} bins, {risen} rose and {fallen} fell by more than 0.5 mV",
            ["x (um)", "y (um)"] + labels,
            cells,
        ))


if __name__ == "__main__":
    main()
