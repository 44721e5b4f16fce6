#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : sign-off worst paths, IR drop and feed points
# ============================================================================

import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
NETS = ("VDD", "VSS")

# Worst setup at the slow corner and worst hold at the fast one
CHECKS = (("setup", "slow"), ("hold", "fast"))

WIDTH = 30


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def corner_folder(run, mode, corner):
    folders = sorted((run / "timing" / mode).glob(corner + "_*"))
    if len(folders) != 1:
        raise Missing(f"{run}/timing/{mode} holds {len(folders)} folders of the {corner} corner")
    return folders[0]


# ============================================================================
# Timing paths
# ============================================================================

POINT = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
ADJUSTMENT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z][a-z_ ]+[a-z])\s*$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)\s*$")
NETWORK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \((propagated|ideal)\)\s*$")
RULE = re.compile(r"^-+$")


def split_paths(text, name):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        header = {}
        for key in ("Startpoint", "Endpoint"):
            match = re.search(rf"^{key}: (\S+)(?: (\(.*\)))?\n(?:\s+(\(.*\))\n)?", block, re.M)
            if not match:
                raise Missing(f"a path in {name} has no {key.lower()}")
            header[key] = match.group(1)
            header[key + " kind"] = match.group(2) or match.group(3) or ""
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = [SLACK.match(line) for line in block.splitlines()]
        slack = [match for match in slack if match]
        if not group or len(slack) != 1:
            raise Missing(f"the path to {header['Endpoint']} in {name} has no path group or slack")
        header["group"] = group.group(1)
        header["slack"] = float(slack[0].group(1))
        header["lines"] = block.splitlines()
        paths.append(header)
    if not paths:
        raise Missing(f"{name} holds no path")
    return paths


def owner(pin, name):
    return pin == name or pin.startswith(name + "/")


def summary(path):
    """The path as launch, data cells, capture and margins"""
    table = next((index for index, line in enumerate(path["lines"]) if RULE.match(line)), None)
    if table is None:
        raise Missing(f"the path to {path['Endpoint']} has no table")
    for line in path["lines"][table:]:
        if line.strip() and not any(form.match(line) for form in (POINT, ADJUSTMENT, TOTAL, SLACK, EDGE, NETWORK, RULE)):
            raise Missing(f"unparsed line in the path to {path['Endpoint']}: {line.strip()}")

    arrival_lines, required_lines, totals = [], [], {}
    section = arrival_lines
    for line in path["lines"][table:]:
        total = TOTAL.match(line)
        if total:
            totals.setdefault(total.group(2), float(total.group(1)))
            section = required_lines
            continue
        section.append(line)
    if len(totals) != 2:
        raise Missing(f"the path to {path['Endpoint']} has no data arrival or required time")

    points = [POINT.match(line) for line in arrival_lines]
    points = [(float(m.group(1)), float(m.group(2)), m.group(4), m.group(5) or "") for m in points if m]
    starts = [index for index, point in enumerate(points) if owner(point[2], path["Startpoint"])]
    ends = [index for index, point in enumerate(points) if owner(point[2], path["Endpoint"])]
    if not starts or not ends:
        raise Missing(f"the path to {path['Endpoint']} does not list its startpoint and endpoint pins")
    launch = points[starts[0]]
    cells = points[starts[-1] + 1:ends[-1]]
    largest = sorted(cells, key=lambda point: -point[0])[:3]

    inputs = [ADJUSTMENT.match(line) for line in arrival_lines]
    inputs = [match for match in inputs if match and float(match.group(1)) != 0]

    stages = "no cell"
    if cells:
        stages = f"{len(cells)} {'cell' if len(cells) == 1 else 'cells'}, largest " + ", ".join(f"{pin} ({cell}) {delay:.3f}" for delay, _, pin, cell in largest)
    lines = [
        f"  {'startpoint':<{WIDTH}} {path['Startpoint']} {path['Startpoint kind']}".rstrip(),
        f"  {'endpoint':<{WIDTH}} {path['Endpoint']} {path['Endpoint kind']}".rstrip(),
        f"  {'path group':<{WIDTH}} {path['group']}",
        *(f"  {match.group(3):<{WIDTH}} {float(match.group(1)):+8.3f}" for match in inputs),
        f"  {'launch':<{WIDTH}} {launch[1]:8.3f}  {launch[2]}",
        f"  {'data path':<{WIDTH}} {sum(point[0] for point in points[starts[0] + 1:]):8.3f}  {stages}",
        f"  {'data arrival':<{WIDTH}} {totals['data arrival time']:8.3f}",
    ]

    # The capture register's clock pin, or the pin that an output delay
    # refers to
    clock = [POINT.match(line) for line in required_lines]
    clock = [match for match in clock if match]
    if clock:
        label = "capture" if owner(clock[-1].group(4), path["Endpoint"]) else "reference"
        lines.append(f"  {label:<{WIDTH}} {float(clock[-1].group(2)):8.3f}  {clock[-1].group(4)}")
    for line in required_lines:
        adjustment = ADJUSTMENT.match(line)
        if adjustment and not (adjustment.group(3) == "clock source latency" and float(adjustment.group(1)) == 0):
            lines.append(f"  {adjustment.group(3):<{WIDTH}} {float(adjustment.group(1)):+8.3f}")
    lines.append(f"  {'required':<{WIDTH}} {totals['data required time']:8.3f}")
    return lines


def timing(run, report, out, failures):
    figures = report.get("figures", {})
    for mode in MODES:
        for check, corner in CHECKS:
            try:
                folder = corner_folder(run, mode, corner)
                name = folder / f"{check}.rpt"
                paths = split_paths(read(name), name)
                worst = min(paths, key=lambda path: path["slack"])
                key = f"{check}_slack_{mode}_{folder.name}_ns"
                if key not in figures:
                    raise Missing(f"report.json has no figure {key}")
                if abs(figures[key] - worst["slack"]) > 0.0005:
                    raise Missing(f"{name} gives {worst['slack']:.4f} ns as the worst slack, report.json {figures[key]:.4f} ns")
                out.append(f"{mode} {check} at {folder.name}: slack {worst['slack']:+.3f} ns")
                out.extend(summary(worst))
            except Missing as error:
                failures.append(f"{mode} {check} at {corner}: {error}")
            out.append("")


# ============================================================================
# IR drop and feed points
# ============================================================================

def ir_drop(run, report, out, failures):
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    out.append(f"{'net':<5} {'supply V':>8} {'power W':>8} {'drop mV':>8} {'drop %':>8}  worst instance (um)")
    for net in NETS:
        try:
            log = read(run / "ir" / f"{net}.log")
            supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
            power = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
            if not supply or not power:
                raise Missing(f"{run}/ir/{net}.log has no supply voltage or total power")
            drop = re.match(r"(\S+) % .*, (\S+) mV at (.*)$", items.get(f"drop/{net}", ""))
            if not drop:
                raise Missing(f"report.json gives no worst drop on {net}")
            out.append(f"{net:<5} {float(supply.group(1)):8.2f} {float(power.group(1)):8.3f} {float(drop.group(2)):8.3f} "
                       f"{float(drop.group(1)):8.3f}  {drop.group(3)}")
        except Missing as error:
            failures.append(f"IR drop on {net}: {error}")
    out.append("")


SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def feed_points(run, report, out, failures):
    """The supply shapes that the drop analysis held at the ideal voltage"""
    figures = report.get("figures", {})
    out.append(f"{'net':<5} {'shapes':>6}  {'layer':<10} {'south':>6} {'north':>6} {'both':>6} {'inside':>6}  size (um)")
    for net in NETS:
        try:
            script = read(run / "ir" / f"{net}.tcl")
            line = next((line for line in script.splitlines() if line.startswith("set ::so::sources ")), None)
            shapes = SOURCE.findall(line or "")
            if not shapes:
                raise Missing(f"{run}/ir/{net}.tcl names no supply source")
            if "die_height_um" not in figures:
                raise Missing("report.json has no die height")
            top = round(figures["die_height_um"] * 1000)
            layers = sorted({shape[0] for shape in shapes})
            boxes = [tuple(int(value) for value in shape[1:]) for shape in shapes]
            touches = [(box[1] <= 0, box[3] >= top) for box in boxes]
            south = touches.count((True, False))
            north = touches.count((False, True))
            both = touches.count((True, True))
            inside = touches.count((False, False))
            widths = sorted({(box[2] - box[0]) / 1000 for box in boxes})
            lengths = sorted((box[3] - box[1]) / 1000 for box in boxes)
            size = f"{'/'.join(f'{width:g}' for width in widths)} wide, {lengths[0]:g} to {lengths[-1]:g} long"
            out.append(f"{net:<5} {len(shapes):6d}  {','.join(layers):<10} {south:6d} {north:6d} {both:6d} {inside:6d}  {size}")
        except Missing as error:
            failures.append(f"feed points of {net}: {error}")
    for note in report.get("checks", {}).get("ir", {}).get("notes", []):
        out.append(f"Note of the run: {note}")
    out.append("")


# ============================================================================
# Excerpt
# ============================================================================

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_excerpt.py SIGNOFF_FOLDER OUTPUT")
    run, output = Path(sys.argv[1]), Path(sys.argv[2])
    out, failures = [], []
    report = {}
    try:
        report = json.loads(read(run / "report.json"))
    except (Missing, json.JSONDecodeError) as error:
        failures.append(f"report.json: {error}")

    out.append(f"Sign-off excerpt of {report.get('name', '?')} from {run}, verdict {report.get('verdict', '?')}")
    out.append("")
    out.append("Worst paths, in ns")
    out.append("")
    timing(run, report, out, failures)
    out.append("Static IR drop")
    out.append("")
    ir_drop(run, report, out, failures)
    out.append("Feed points of the drop analysis, by the die edge that they touch")
    out.append("")
    feed_points(run, report, out, failures)

    out.extend(f"FAIL {failure}" for failure in failures)
    output.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
