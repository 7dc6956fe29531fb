#!/usr/bin/env python3
"""SLVT share of each level's cells"""
import os
import re
import sys

LIMIT_PCT = 28.0
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"frx_lane", "fakeram_256x128"}


class Unreadable(Exception):
    pass


def count_cells(path):
    """Count standard cells by Vt flavour in a flat netlist; physical-only cells are left out."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "escaped", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    counts = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        cell = words[0]
        if cell in MACROS:
            continue
        match = CELL.match(cell)
        if not match or len(words) < 2:
            raise Unreadable(f"{path}: statement not understood: {' '.join(words)[:80]}")
        if PHYSICAL.match(cell):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise Unreadable(f"{path}: no standard cells")
    return modules[0], counts


def judge(level, path):
    """Print the level's share and return True when it is within the limit."""
    print(f"slvt_share: {level} from {path}")
    module, counts = count_cells(path)
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
    print(f"  {module}: {total} cells ({flavours})")
    verdict = "ok" if share <= LIMIT_PCT else "MISS"
    print(f"slvt_share_{level}_pct {share:.1f}  limit <= {LIMIT_PCT:g}  {verdict}")
    return share <= LIMIT_PCT


def run(levels):
    passed = True
    for level, path in levels:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} not found")
        passed = judge(level, path) and passed
    return passed


def main():
    arguments = sys.argv[1:]
    if arguments not in ([], ["--self-test"]):
        print("usage: scripts/slvt_share.py [--self-test]")
        return 2
    lane = os.environ.get("LANE_NETLIST", "build/signoff/frx_lane/layout/final.v")
    top = os.environ.get("TOP_NETLIST", "build/signoff/chasm_frx/layout/final.v")
    try:
        if arguments:
            print("slvt_share: self-test, the bad netlist must fail")
            if run([("bad", "tests/cases/slvt_share_bad.v")]):
                print("slvt_share: FAIL (the bad netlist passed)")
                return 1
            print("slvt_share: PASS (the bad netlist failed as expected)")
            return 0
        if not run([("lane", lane), ("top", top)]):
            print("slvt_share: FAIL")
            return 1
    except (Unreadable, OSError) as error:
        print(f"slvt_share: FAIL ({error})")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
