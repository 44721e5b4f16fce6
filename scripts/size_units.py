#!/usr/bin/env python3
# ============================================================================
# size_units.py : standard cells of each unit from a hierarchical count
# ============================================================================

import argparse
import re
import sys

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


def totals(module, modules, macros, memo):
    if module in memo:
        return memo[module]
    cells = registers = 0
    for name, count in modules[module].items():
        if name in modules:
            child_cells, child_registers = totals(name, modules, macros, memo)
            cells += count * child_cells
            registers += count * child_registers
        elif not is_macro(name, macros):
            cells += count
            registers += count if is_register(name) else 0
    memo[module] = (cells, registers)
    return memo[module]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=["RM_IHPSG13_", "sap_sector"])
    parser.add_argument("--expand", action="append", default=[], help="unit whose own units are listed below it")
    args = parser.parse_args()

    modules = read_report(args.report)
    if args.top not in modules:
        sys.exit(f"{args.report}: top module {args.top} not found")
    macros = [prefix for prefix in args.macro if prefix != args.top]

    memo = {}
    units = {}
    own_cells = own_registers = 0
    for name, count in modules[args.top].items():
        if name in modules:
            cells, registers = totals(name, modules, macros, memo)
            unit = units.setdefault(base_name(name), [0, 0, 0])
            unit[0] += count
            unit[1] += count * cells
            unit[2] += count * registers
        elif not is_macro(name, macros):
            own_cells += count
            own_registers += count if is_register(name) else 0

    rows = sorted(units.items(), key=lambda item: -item[1][1])
    if own_cells:
        rows.append((f"{args.top} (glue)", [1, own_cells, own_registers]))
    total_cells, total_registers = totals(args.top, modules, macros, {})

    print(f"{'unit':28} {'instances':>9} {'cells':>8} {'registers':>9} {'share':>6}")
    for name, (count, cells, registers) in rows:
        print(f"{name:28} {count:9d} {cells:8d} {registers:9d} {100.0 * cells / total_cells:5.1f}%")
        if name not in args.expand:
            continue
        if name not in modules:
            sys.exit(f"{args.report}: unit {name} to expand not found")
        for child, child_count in sorted(modules[name].items()):
            if child in modules:
                child_cells, child_registers = totals(child, modules, macros, memo)
                label = "  " + base_name(child)
                print(f"{label:28} {child_count:9d} {child_count * child_cells:8d} {child_registers * child_count:9d}")
    print(f"{'total':28} {'':9} {total_cells:8d} {total_registers:9d}")


if __name__ == "__main__":
    main()
