#!/usr/bin/env python3
"""Static drop at the top's own cells"""
# Sign-off's drop analysis puts each hardened lane's whole current on one
# node of one of its M5 pins, so its worst figure is that of a point load
# inside a lane. This reads sign-off's own node voltages and reports the worst
# drop over the top's own cells, leaving out the lanes' nodes, against the
# top's share of the limit.
import csv
import os
import re
import sys

LIMIT_PCT = 1.5
SUPPLY_V = 0.7


class Unreadable(Exception):
    pass


def block_instances(netlist):
    """Names of the hardened lane instances in the top's final netlist."""
    text = open(netlist).read()
    names = re.findall(r"^\s*frx_lane\s+(\S+)\s*\(", text, flags=re.M)
    if len(names) != 8:
        raise Unreadable(f"{netlist}: {len(names)} frx_lane instances, the top has 8")
    return {name.lstrip("\\") for name in names}


def worst_drop(path, net, blocks):
    """Worst drop in volts over the nodes of cells other than the blocks, and where."""
    rail = SUPPLY_V if net == "VDD" else 0.0
    worst = None
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path}: header not understood: {header}")
        for row in reader:
            if len(row) != 6:
                raise Unreadable(f"{path}: line not understood: {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unreadable(f"{path}: line not understood: {row}")
            rows += 1
            if row[0] in blocks:
                continue
            drop = abs(rail - volts)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], x, y)
    if worst is None:
        raise Unreadable(f"{path}: no node of the top's own cells among {rows} lines")
    return worst


def check(ir_dir, netlist):
    blocks = block_instances(netlist)
    status = 0
    for net in ("VDD", "VSS"):
        path = os.path.join(ir_dir, f"{net}.voltage.csv")
        drop, name, x, y = worst_drop(path, net, blocks)
        pct = 100.0 * drop / SUPPLY_V
        verdict = "pass" if pct <= LIMIT_PCT else "MISS"
        print(f"ir top cells: {net} {pct:.2f}% ({drop * 1e3:.2f} mV at {name}, {x:.1f} {y:.1f} um) "
              f"against {LIMIT_PCT}%: {verdict}")
        if pct > LIMIT_PCT:
            status = 1
    return status


def main():
    ir_dir = os.environ.get("IR_DIR", "build/signoff/chasm_frx/ir")
    netlist = os.environ.get("TOP_NETLIST", "build/signoff/chasm_frx/layout/final.v")
    if "--self-test" in sys.argv:
        print("ir top cells: a drop over the limit must fail")
        if check("tests/cases/ir_top_cells_bad", "tests/cases/ir_top_cells_bad/final.v") == 0:
            print("ir top cells passed a drop over the limit")
            return 1
        print("ir top cells: the drop over the limit failed as expected")
        return 0
    try:
        return check(ir_dir, netlist)
    except (Unreadable, OSError) as error:
        print(f"ir top cells: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
