#!/usr/bin/env python3
"""Standard-cell area, cells and flip-flops by unit, from a cell usage report by module."""

import re
import sys


def read_modules(path):
    """Each module's own cells, area and flip-flops (macros apart) and its submodules."""
    modules = {}
    name = None
    with open(path) as report:
        for line in report:
            found = re.match(r"=== (.+) ===", line)
            if found:
                name = found.group(1)
                if " " in name:
                    name = None
                    continue
                modules[name] = {"cells": 0, "area": 0.0, "flops": 0, "children": {}}
                continue
            if name is None:
                continue
            found = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if found:
                count, area, cell = int(found.group(1)), float(found.group(2)), found.group(3)
                if cell.startswith("sg13g2_"):
                    modules[name]["cells"] += count
                    modules[name]["area"] += area
                    if cell.startswith("sg13g2_df") or cell.startswith("sg13g2_sdf"):
                        modules[name]["flops"] += count
                continue
            found = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
            if found and found.group(2) not in ("ports", "port", "submodules"):
                modules[name]["children"][found.group(2)] = int(found.group(1))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    module = modules.get(name)
    if module is None:
        raise SystemExit(f"unit_area: no report for module {name}")
    cells, area, flops = module["cells"], module["area"], module["flops"]
    for child, count in module["children"].items():
        if child.startswith("RM_"):
            continue
        child_cells, child_area, child_flops = totals(modules, child, memo)
        cells += count * child_cells
        area += count * child_area
        flops += count * child_flops
    memo[name] = (cells, area, flops)
    return memo[name]


def unit_name(module):
    return re.sub(r"(__[0-9a-f]+|\$\d+)$", "", module)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_area.py SYNTH_UNITS_LOG")
    modules = read_modules(sys.argv[1])
    if "psr_engine" not in modules:
        raise SystemExit("unit_area: no report for the top psr_engine")
    memo = {}
    units = {}
    for child, count in modules["psr_engine"]["children"].items():
        if child.startswith("RM_"):
            continue
        cells, area, flops = totals(modules, child, memo)
        unit = units.setdefault(unit_name(child), [0, 0, 0.0, 0])
        unit[0] += count
        unit[1] += count * cells
        unit[2] += count * area
        unit[3] += count * flops
    top = modules["psr_engine"]
    units["psr_engine (top level)"] = [1, top["cells"], top["area"], top["flops"]]
    all_cells, all_area, all_flops = totals(modules, "psr_engine", memo)
    print(f"{'unit':26s} {'copies':>6s} {'cells':>7s} {'flops':>6s} {'area um2':>10s}")
    for name, (copies, cells, area, flops) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{name:26s} {copies:6d} {cells:7d} {flops:6d} {area:10.0f}")
    print(f"{'all':26s} {'':6s} {all_cells:7d} {all_flops:6d} {all_area:10.0f}")


if __name__ == "__main__":
    main()
