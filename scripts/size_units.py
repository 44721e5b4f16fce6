#!/usr/bin/env python3
# ============================================================================
# size_units.py : standard cells of each unit from a hierarchical count
# ============================================================================

import argparse
import re
import sys

from cell_views import read_lef, read_netlist

HEADER = re.compile(r"^=== (.+) ===$")
ROW = re.compile(r"^\s*(\d+)\s+([0-9.]+|-)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s*\d+\s+-\s+submodules$")
PORTS = re.compile(r"^\s*\d+\s+- port")
TOTAL = re.compile(r"^\s*\d+\s+[0-9.]+\s+cells$")
AREA = re.compile(r"^\s*(Chip area|of which)")


def base_name(module):
    return re.sub(r"(__[0-9a-f]+|\$v?\d+)$", "", module)


def read_report(path):
    modules = {}
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                name = header.group(1)
                current = None if name in ("design hierarchy",) else modules.setdefault(name, {})
                continue
            if not line.strip() or current is None:
                continue
            if PORTS.match(line) or TOTAL.match(line) or AREA.match(line) or SUBMODULES.match(line):
                continue
            row = ROW.match(line)
            if not row:
                sys.exit(f"{path}:{number}: line not understood: {line}")
            current[row.group(3)] = current.get(row.group(3), 0) + int(row.group(1))
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def is_macro(cell, macros):
    return any(cell.startswith(prefix) for prefix in macros)


def is_register(cell):
    return re.match(r"sg13g2_(s?dfrbp|sdfbb|dfrbpq|sdfrbpq)", cell) is not None


def unknown_cells(names, sizes, macros, where):
    unknown = sorted({name for name in names if not is_macro(name, macros) and name not in sizes})
    if unknown:
        sys.exit(f"{where}: no area in the cell library for {', '.join(unknown)}")


def totals(module, modules, macros, sizes, memo):
    if module in memo:
        return memo[module]
    cells = registers = 0
    area = 0.0
    for name, count in modules[module].items():
        if name in modules:
            child_cells, child_registers, child_area = totals(name, modules, macros, sizes, memo)
            cells += count * child_cells
            registers += count * child_registers
            area += count * child_area
        elif not is_macro(name, macros):
            cells += count
            registers += count if is_register(name) else 0
            area += count * sizes[name]
    memo[module] = (cells, registers, area)
    return memo[module]


def flat_totals(path, macros, sizes):
    masters = list(read_netlist(path).values())
    unknown_cells(masters, sizes, macros, path)
    cells = [master for master in masters if not is_macro(master, macros)]
    return len(cells), sum(map(is_register, cells)), sum(sizes[master] for master in cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_", "sap_sector"])
    parser.add_argument("--expand", action="append", default=[], help="unit whose own units are listed below it")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, whose sizes give the areas")
    parser.add_argument("--flat", help="flat netlist of the same RTL, counted alongside")
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"{args.report}: top module {args.top} not found")
    macros = [prefix for prefix in args.macro if prefix != args.top]
    sizes = {name: cell["area"] for name, cell in read_lef(args.lef).items() if cell["class"] != "BLOCK"}
    unknown_cells([name for cells in modules.values() for name in cells if name not in modules],
                  sizes, macros, args.report)

    memo = {}
    units = {}
    own_cells = own_registers = 0
    own_area = 0.0
    for name, count in modules[args.top].items():
        if name in modules:
            cells, registers, area = totals(name, modules, macros, sizes, memo)
            unit = units.setdefault(base_name(name), [0, 0, 0, 0.0])
            unit[0] += count
            unit[1] += count * cells
            unit[2] += count * registers
            unit[3] += count * area
        elif not is_macro(name, macros):
            own_cells += count
            own_registers += count if is_register(name) else 0
            own_area += count * sizes[name]

    rows = sorted(units.items(), key=lambda item: -item[1][1])
    if own_cells:
        rows.append((f"{args.top} (glue)", [1, own_cells, own_registers, own_area]))
    total_cells, total_registers, total_area = totals(args.top, modules, macros, sizes, {})
    flat = flat_totals(args.flat, macros, sizes) if args.flat else None

    # Areas are the LEF sizes of standard cells, macros left out
    print(f"{'unit':28} {'instances':>9} {'cells':>8} {'registers':>9} {'area um2':>10} {'share':>6}")
    for name, (count, cells, registers, area) in rows:
        print(f"{name:28} {count:9d} {cells:8d} {registers:9d} {area:10.0f} {100.0 * area / total_area:5.1f}%")
        if name not in args.expand:
            continue
        if name not in modules:
            sys.exit(f"{args.report}: unit {name} to expand not found")
        for child, child_count in sorted(modules[name].items()):
            if child in modules:
                child_cells, child_registers, child_area = totals(child, modules, macros, sizes, memo)
                label = "  " + base_name(child)
                print(f"{label:28} {child_count:9d} {child_count * child_cells:8d} {child_registers * child_count:9d}"
                      f" {child_count * child_area:10.0f}")
    print(f"{'total':28} {'':9} {total_cells:8d} {total_registers:9d} {total_area:10.0f}")
    if flat:
        print(f"{'flat netlist':28} {'':9} {flat[0]:8d} {flat[1]:9d} {flat[2]:10.0f}")


if __name__ == "__main__":
    main()
