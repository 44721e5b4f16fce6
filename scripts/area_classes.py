#!/usr/bin/env python3
# ============================================================================
# area_classes.py : routed standard-cell area by origin of the cells
# ============================================================================

import argparse
import json
import re
import sys

from cell_views import read_def, read_lef, read_netlist

BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
DELAY = re.compile(r"sg13g2_dlygate")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_s?df")
SCAN_FLOP = re.compile(r"sg13g2_sdf")

# Instances added by the layout, by the names that the repair steps give them
ADDED = {
    "hold": re.compile(r"hold\d+$"),
    "clock_tree": re.compile(r"clk(buf|inv)_\S+$|\S+_clock_root\d*$"),
    "electrical": re.compile(r"(fanout|load_slew|max_cap|max_length|wire|input|output)\d+$|scan_(in|out)_buffer_\d+$"),
    "timing": re.compile(r"(rebuffer|split)\d+$"),
    "rebuilt": re.compile(r"(remap|clone)\d+$"),
}
BUFFER_CLASSES = {"hold", "clock_tree", "electrical", "timing"}

LABELS = [
    ("combinational", "combinational logic, synthesized"),
    ("flops", "flip-flops, synthesized (non-scan)"),
    ("scan", "scan flops, extra over non-scan"),
    ("clock_gates", "clock gates"),
    ("clock_tree", "clock tree buffers and inverters"),
    ("electrical", "electrical repair buffers"),
    ("timing", "timing repair buffers"),
    ("rebuilt", "logic rebuilt by timing repair"),
    ("resized", "upsizing by repair, net"),
    ("hold", "hold buffers and delay cells"),
    ("tie", "tie cells"),
    ("antenna", "antenna diodes"),
]
# Rows of area added to instances that another row counts
DERIVED = {"scan", "resized"}
# The sign-off's cell area leaves these out
UNCOUNTED = [("physical", "fill, decap and tap cells"), ("macros", "macros")]


def lef_kind(lef_class):
    if lef_class == "BLOCK" or lef_class.startswith("BLOCK "):
        return "macros"
    if any(word in lef_class.split() for word in ("SPACER", "WELLTAP", "ENDCAP")):
        return "physical"
    if "ANTENNACELL" in lef_class.split():
        return "antenna"
    return None


def non_scan(master):
    return "sg13g2_" + master[len("sg13g2_s"):] if SCAN_FLOP.match(master) else master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--synth", required=True, help="synthesized flat netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--signoff", help="sign-off report.json whose cell area must match")
    args = parser.parse_args()

    cells = read_lef(args.lef)
    synthesized = read_netlist(args.synth)
    placed = read_def(args.layout)

    unknown = sorted({master for master in list(placed.values()) + list(synthesized.values()) if master not in cells})
    if unknown:
        sys.exit(f"no area in the LEF for {', '.join(unknown)}")

    def area(master):
        return cells[master]["area"]

    count = {key: 0 for key, _ in LABELS + UNCOUNTED}
    total = {key: 0.0 for key, _ in LABELS + UNCOUNTED}
    errors = []
    resized_up = resized_down = 0
    added_up = added_down = 0.0

    def resize(before, after):
        nonlocal resized_up, resized_down, added_up, added_down
        if before == after:
            return
        count["resized"] += 1
        total["resized"] += area(after) - area(before)
        if area(after) >= area(before):
            resized_up += 1
            added_up += area(after) - area(before)
        else:
            resized_down += 1
            added_down += area(after) - area(before)

    for name, master in sorted(placed.items()):
        kind = lef_kind(cells[master]["class"])
        original = synthesized.get(name)

        # By master
        if kind:
            count[kind] += 1
            total[kind] += area(master)
        elif TIE.match(master):
            count["tie"] += 1
            total["tie"] += area(master)
        elif DELAY.match(master):
            count["hold"] += 1
            total["hold"] += area(master)
        elif CLOCK_GATE.match(master) or FLOP.match(master):
            key = "flops" if FLOP.match(master) else "clock_gates"
            same_kind = FLOP if key == "flops" else CLOCK_GATE
            if original is None or not same_kind.match(original):
                errors.append(f"{name} ({master}): {key.replace('_', ' ')} not in the synthesized netlist as such")
                continue
            count[key] += 1
            total[key] += area(original)
            equivalent = non_scan(master)
            if equivalent not in cells:
                errors.append(f"{name} ({master}): no non-scan equivalent {equivalent} in the LEF")
                continue
            resize(original, equivalent)
            if equivalent != master:
                count["scan"] += 1
                total["scan"] += area(master) - area(equivalent)

        # By origin and name
        else:
            matches = [key for key, pattern in ADDED.items() if pattern.match(name)]
            if original is not None:
                matches.append("combinational")
            if len(matches) != 1:
                errors.append(f"{name} ({master}): " + (f"in {' and '.join(matches)}" if matches else "in no class"))
                continue
            key = matches[0]
            if key in BUFFER_CLASSES and not BUFFER.match(master):
                errors.append(f"{name} ({master}): in {key} but not a buffer or inverter")
                continue
            count[key] += 1
            if key == "combinational":
                total[key] += area(original)
                resize(original, master)
            else:
                total[key] += area(master)

    if errors:
        for error in errors[:20]:
            print(f"FAIL {error}", file=sys.stderr)
        sys.exit(f"{args.layout}: {len(errors)} instances not in exactly one class")

    # Totals
    counted_cells = sum(count[key] for key, _ in LABELS if key not in DERIVED)
    counted_area = sum(total[key] for key, _ in LABELS)
    direct = sum(area(master) for master in placed.values() if lef_kind(cells[master]["class"]) in (None, "antenna"))
    if abs(counted_area - direct) > 0.01:
        sys.exit(f"{args.layout}: classes add up to {counted_area:.2f} um2, the cells to {direct:.2f} um2")

    print(f"{'class':42} {'instances':>9} {'area um2':>10} {'share':>6}")
    for key, label in LABELS:
        instances = f"({count[key]})" if key in DERIVED else f"{count[key]}"
        print(f"{label:42} {instances:>9} {total[key]:10.0f} {100.0 * total[key] / counted_area:5.1f}%")
    print(f"{'total':42} {counted_cells:9d} {counted_area:10.0f}")
    for key, label in UNCOUNTED:
        print(f"{label + ', not counted':42} {count[key]:9d} {total[key]:10.0f}")

    # Synthesis against layout
    synthesized_cells = [name for name, master in synthesized.items() if lef_kind(cells[master]["class"]) != "macros"]
    removed = [name for name in synthesized_cells if name not in placed]
    print()
    print(f"synthesized: {len(synthesized_cells)} cells, {sum(area(synthesized[name]) for name in synthesized_cells):.0f} um2,"
          f" of which the layout removed {len(removed)} ({sum(area(synthesized[name]) for name in removed):.0f} um2)")
    print(f"resized: {resized_up} up ({added_up:+.0f} um2), {resized_down} down ({added_down:+.0f} um2)")

    # Sign-off's figures
    if not args.signoff:
        print("sign-off: no report given, cell area not compared")
        return
    with open(args.signoff) as report:
        figures = json.load(report).get("figures", {})
    if "cell_area_um2" not in figures or "placed_cells" not in figures:
        sys.exit(f"{args.signoff}: no cell_area_um2 or placed_cells")
    if abs(figures["cell_area_um2"] - counted_area) > 0.01 or figures["placed_cells"] != counted_cells:
        sys.exit(f"{args.signoff}: sign-off counts {figures['placed_cells']} cells of {figures['cell_area_um2']:.2f} um2,"
                 f" the classes {counted_cells} of {counted_area:.2f} um2")
    print(f"sign-off: {figures['placed_cells']} cells of {figures['cell_area_um2']:.2f} um2, equal to the total")


if __name__ == "__main__":
    main()
