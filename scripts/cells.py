#!/usr/bin/env python3
"""Count synthesized cells and area per unit."""
import csv
import json
import os
import re
import sys
from collections import defaultdict, deque


def read_stat(path):
    text = open(path).read()
    return json.loads(text[text.index("{"):])


# Count a level synthesized in units from its per-module statistics
def units_by_module(stat):
    modules = stat["modules"]
    top = next(name for name, module in modules.items() if "$" not in name).lstrip("\\")
    counts = {}
    top_area = 0.0
    for name, module in modules.items():
        name = name.lstrip("\\")
        cells = sum(count for cell, count in module["num_cells_by_type"].items() if "ASAP7" in cell)
        if "$" in name:
            path_in_top = name.split("$", 1)[1].split(".")[1:]
            unit = path_in_top[0]
        else:
            unit = "(top level)"
            top_area = module["area"]
        cells_area = counts.setdefault(unit, [0, 0.0])
        cells_area[0] += cells
        # Module areas include their submodules, so take each unit's own module
        if "$" in name and len(path_in_top) == 1:
            cells_area[1] = module["area"]
    counts["(top level)"][1] = top_area - sum(area for unit, (cells, area) in counts.items() if unit != "(top level)")
    return top, counts


# Read each cell type's area from the text statistics
def type_areas(path):
    areas = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.eE+-]+)\s+(\S+_ASAP7_75t_\S+)\s*$", line)
        if match:
            areas[match.group(3)] = float(match.group(2)) / int(match.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\").strip()
    return name.split(".", 1)[0] if "." in name else "(top level)"


def public(name):
    return name.startswith("\\") or not re.fullmatch(r"_\d+_", name)


# Count a level mapped flat from its netlist. A register or macro counts in
# the unit that its name gives. A logic cell counts in the unit of the first
# named cell or unit net that its output reaches, so that a cone goes with
# the register or unit output that it drives.
def units_by_netlist(netlist, areas):
    text = open(netlist).read()
    top = re.search(r"^module\s+([\w$]+)", text, re.M).group(1)
    instance = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    cells = []
    sinks = defaultdict(list)
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        outputs = [net for pin, net in pins.items() if pin in ("Y", "QN", "Q", "H", "L", "GCLK")]
        index = len(cells)
        cells.append((master, name, outputs))
        for pin, net in pins.items():
            if net and pin not in ("Y", "QN", "Q", "H", "L", "GCLK"):
                sinks[net].append(index)
    if not cells:
        sys.exit(f"cells: no cell read from {netlist}")
    counts = {}
    for master, name, outputs in cells:
        if public(name):
            unit = unit_of(name)
        else:
            unit = None
            seen = set(outputs)
            queue = deque(outputs)
            while queue and unit is None:
                net = queue.popleft()
                # A named net of the top level joins units: look past it
                if public(net) and unit_of(net) != "(top level)":
                    unit = unit_of(net)
                    break
                for index in sinks.get(net, []):
                    sink_master, sink_name, sink_outputs = cells[index]
                    if public(sink_name):
                        unit = unit_of(sink_name)
                        break
                    for output in sink_outputs:
                        if output not in seen:
                            seen.add(output)
                            queue.append(output)
            if unit is None:
                unit = "(top level)"
        cells_area = counts.setdefault(unit, [0, 0.0])
        if "ASAP7" in master:
            cells_area[0] += 1
            cells_area[1] += areas.get(master, 0.0)
    return top, counts


def units(folder):
    stat = read_stat(os.path.join(folder, "cells.json"))
    hierarchical = sum(1 for module in stat["modules"].values()
                       if any("ASAP7" in cell for cell in module["num_cells_by_type"])) > 1
    if hierarchical:
        return units_by_module(stat)
    areas = type_areas(os.path.join(folder, "synth_stat.txt"))
    top, counts = units_by_netlist(os.path.join(folder, "synth.v"), areas)
    # Scale to the module's exact area, since the text statistics round
    # large per-type areas to three figures
    total = sum(area for cells, area in counts.values())
    exact = float(next(iter(stat["modules"].values()))["area"])
    for cells_area in counts.values():
        cells_area[1] *= exact / total
    return top, counts


writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["level", "unit", "cells", "area_um2"])
for folder in sys.argv[1:]:
    top, counts = units(folder)
    total_cells = 0
    total_area = 0.0
    for unit in sorted(counts):
        cells, area = counts[unit]
        if cells == 0:
            continue
        total_cells += cells
        total_area += area
        writer.writerow([top, unit, cells, f"{area:.1f}"])
    writer.writerow([top, "total", total_cells, f"{total_area:.1f}"])
