#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : a placed level against its floorplan and scan plan
# ============================================================================
"""Usage: check_floorplan.py --settings SETTINGS.tcl --lef LEF... --floorplan DEF --placed DEF
                          [--outline-scale SCALE]

The level is the top when its settings name a partition master, else the
partition. tests/cases/floorplan_bad.def must fail the partition's check
(make check-floorplan-fails) and tests/cases/floorplan_top_bad.def the top's
(make check-floorplan-top-fails).
Exit 0 when all holds, 1 on a violation, 2 when an input can't be read.
"""

import argparse
import fnmatch
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

# Top outline: twice as wide as high, channels between partitions, and the
# process monitor's keep-out at the northeast corner as shares of the die.
# The keep-out is snapped up to whole sites and rows, so it may be larger by
# up to a row.
TOP_ASPECT = 2.0
MAX_CHANNEL = 50.0
KEEPOUT_WIDTH = 1.0 / 5.0
KEEPOUT_HEIGHT = 1.0 / 3.0
KEEPOUT_SNAP = 3.78
KEEPOUT_LAYERS = LAYERS[:6]


# ============================================================================
# Readers
# ============================================================================

def tcl_words(text):
    """Words of a Tcl list, a braced word kept whole without its braces."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """Each set command's value: a list for a braced value, a number for a
    plain expr of numbers, else the word."""
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if not depth:
                    break
            value = tcl_words(rest[1:end])
        else:
            value = rest.split("\n", 1)[0].strip()
            arithmetic = re.fullmatch(r"\[expr\s*\{([\d.\s+\-*/()]+)\}\]", value)
            if arithmetic:
                value = str(eval(arithmetic.group(1), {"__builtins__": {}}))
            else:
                value = value.split()[0]
        settings[match.group(1)] = value
    return settings


def as_list(value):
    return value if isinstance(value, list) else [value]


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                shapes, layer = [], None
                for token in re.finditer(r"LAYER\s+(\S+)|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    if token.group(1):
                        layer = token.group(1)
                    else:
                        shapes.append((layer, tuple(map(float, token.groups()[1:]))))
                pins[pin] = {"direction": direction.group(1) if direction else "INOUT",
                             "use": use.group(1) if use else "SIGNAL",
                             "rects": [rect for _, rect in shapes], "shapes": shapes}
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": bool(re.search(r"CLASS\s+BLOCK", body)), "pins": pins}
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None}
    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", match.group(3))
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        use = re.search(r"USE\s+(\w+)", match.group(3))
        pins[match.group(1)] = {"net": match.group(2), "layer": layer.group(1) if layer else None,
                                "use": use.group(1) if use else "SIGNAL",
                                "x": float(place.group(2)) / units if place else None,
                                "y": float(place.group(3)) / units if place else None}
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])

    # Blockages by layer, PLACEMENT for the placement blockages
    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        match = re.search(r"-\s+(?:LAYER\s+(\S+)|(PLACEMENT)).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match:
            blockages.append((match.group(1) or "PLACEMENT", tuple(float(v) / units for v in match.groups()[2:])))

    # Special wires as boxes, with the net, layer and shape type
    special = []
    for entry in section(text, "SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", match.group(2))[1:]:
            head = re.match(r"(\S+)\s+(\d+)(?:.*?SHAPE\s+(\w+))?", segment, re.S)
            points, last = [], (0, 0)
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)", segment):
                last = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                points.append(last)
            if not head or not points:
                continue
            # Special wires end flush with their points, so only their width
            # spreads them across their direction
            half = float(head.group(2)) / units / 2
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            across_x = half if max(xs) == min(xs) else 0.0
            across_y = half if max(ys) == min(ys) else 0.0
            special.append({"net": match.group(1), "layer": head.group(1), "shape": head.group(3),
                            "width": 2 * half, "points": points,
                            "box": (min(xs) - across_x, min(ys) - across_y, max(xs) + across_x, max(ys) + across_y)})
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "special": special}


# ============================================================================
# Checks
# ============================================================================

class Findings:
    def __init__(self):
        self.failed = []

    def expect(self, holds, text):
        print(("ok    " if holds else "FAIL  ") + text)
        if not holds:
            self.failed.append(text)


def area(design, masters, blocks):
    return sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
               for c in design["components"].values()
               if c["master"] in masters and masters[c["master"]]["block"] == blocks)


def pins_side(component, master):
    """The side (north or south) to which a macro's signal pins face as placed."""
    low = high = 0
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            if (rect[1] + rect[3]) / 2 < master["height"] / 2:
                low += 1
            else:
                high += 1
    upright = component["orient"] in ("R0", "MY")
    return "south" if (low > high) == upright else "north"


def box(component, master):
    wide = component["orient"] in ("R90", "R270", "MXR90", "MYR90")
    width, height = (master["height"], master["width"]) if wide else (master["width"], master["height"])
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_partition(check, floorplan, placed, masters, settings, outline_scale):
    die = placed["die"]
    target = float(settings["utilization"])
    used = outline_scale * area(floorplan, masters, False) + area(floorplan, masters, True)
    fp_die = floorplan["die"]
    utilization = 100.0 * used / ((fp_die[2] - fp_die[0]) * (fp_die[3] - fp_die[1]))
    scaled = f" with the cells at {outline_scale:g} of their area" if outline_scale != 1 else ""
    check.expect(abs(utilization - target) <= 1.5,
                 f"utilization at floorplan {utilization:.1f}%{scaled}, planned {target:.0f}%")

    macros = {name: c for name, c in placed["components"].items()
              if c["master"] in masters and masters[c["master"]]["block"]}
    boxes = {name: box(c, masters[c["master"]]) for name, c in macros.items()}

    def macro(master, pattern="*"):
        found = [name for name, c in macros.items()
                 if c["master"] == master and fnmatch.fnmatch(name.replace("\\", ""), pattern)]
        check.expect(len(found) == 1, f"one {master} matching {pattern} ({len(found)} found)")
        return found[0] if len(found) == 1 else None

    snapshot = macro(settings["snapshot_master"])
    table = macro(settings["table_master"])
    bank0 = macro(settings["bank_master"], settings["bank0_pattern"])
    bank1 = macro(settings["bank_master"], settings["bank1_pattern"])

    for name, (x0, y0, x1, y1) in boxes.items():
        check.expect(macros[name]["status"] in ("FIXED", "FIRM", "COVER"), f"{name} fixed")
        check.expect(abs(x1 - die[2]) < 0.005, f"{name} flush with the east edge (gap {die[2] - x1:.3f} um)")

    planned = [(snapshot, "north"), (table, "south"), (bank0, "north"), (bank1, "south")]
    for name, side in planned:
        if name:
            faces = pins_side(macros[name], masters[macros[name]["master"]])
            check.expect(faces == side, f"{name} ({macros[name]['orient']}) has its pins facing {faces}, planned {side}")

    if snapshot:
        check.expect(abs(boxes[snapshot][1] - die[1]) < 0.005, f"{snapshot} flush with the south edge")
    if bank1:
        check.expect(abs(boxes[bank1][3] - die[3]) < 0.005, f"{bank1} flush with the north edge")
    if bank0 and bank1:
        channel = boxes[bank1][1] - boxes[bank0][3]
        check.expect(channel >= 60.0, f"channel between the banks {channel:.2f} um, at least 60 um")
    if table and bank0 and snapshot:
        check.expect(boxes[snapshot][3] < boxes[table][1] < boxes[bank0][1],
                     f"{table} between the snapshot RAM and the banks")

    # Pins
    column = die[2] - max(masters[c["master"]]["width"] for c in macros.values()) if macros else die[2]
    south = as_list(settings["south_ports"])
    misplaced, high = [], []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        want = "south" if any(fnmatch.fnmatch(plain, pattern) for pattern in south) else "north"
        edge_y = die[1] if want == "south" else die[3]
        if pin["x"] is None or abs(pin["y"] - edge_y) > 2.0 or not die[0] <= pin["x"] <= column:
            misplaced.append(f"{plain} (not on the {want} edge within x <= {column:.1f})")
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index("Metal5"):
            high.append(f"{plain} ({pin['layer']})")
    check.expect(not misplaced, f"sector pins south, all others north, in the west column ({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")
    check.expect(not high, f"signal pins on Metal5 or below ({len(high)} above{': ' + high[0] if high else ''})")

    # Signal layers
    low, high = settings["signal_layers"].split("-")
    check.expect(LAYERS.index(low) >= LAYERS.index("Metal1") and LAYERS.index(high) <= LAYERS.index("Metal5"),
                 f"signal layers {low} to {high} within Metal1 to Metal5")
    check.expect(settings["top_signal_layer"] == high, f"top signal layer {settings['top_signal_layer']} is {high}")

    check_cells(check, placed, masters, settings)


def check_cells(check, placed, masters, settings):
    boxes = [box(c, masters[c["master"]]) for c in placed["components"].values()
             if c["master"] in masters and masters[c["master"]]["block"] and c["x"] is not None]

    # Keep-outs around the macros
    halo = float(settings["macro_halo"])
    intruders = []
    for name, c in placed["components"].items():
        master = masters.get(c["master"])
        if master is None or master["block"] or c["x"] is None:
            continue
        x0, y0, x1, y1 = c["x"], c["y"], c["x"] + master["width"], c["y"] + master["height"]
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 + halo and bx0 - halo < x1 and y0 < by1 + halo and by0 - halo < y1:
                intruders.append(name)
    check.expect(not intruders, f"no cell in a macro's keep-out of {halo} um ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    unplaced = [name for name, c in placed["components"].items() if c["x"] is None]
    check.expect(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def strap_lines(design, net, width, span):
    """x of each upright TopMetal1 strap of the net that covers the span (y0, y1)."""
    pieces = {}
    for wire in design["special"]:
        x0, y0, x1, y1 = wire["box"]
        if wire["net"] != net or wire["layer"] != "TopMetal1" or abs((x1 - x0) - width) > 0.001 or y1 - y0 <= width:
            continue
        pieces.setdefault(round((x0 + x1) / 2, 3), []).append((y0, y1))
    lines = []
    for x, spans in pieces.items():
        reach = span[0]
        for y0, y1 in sorted(spans):
            if y0 <= reach + 0.001:
                reach = max(reach, y1)
        if reach >= span[1] - 0.001:
            lines.append(x)
    return sorted(lines)


def supply_lines(master, net):
    """x of each TopMetal1 shape of a master's supply pin, on the master."""
    shapes = master["pins"].get(net, {}).get("shapes", [])
    return sorted({round((rect[0] + rect[2]) / 2, 3) for layer, rect in shapes if layer == "TopMetal1"})


def check_straps(check, placed, masters, settings):
    """VDD and VSS straps in equal counts on TopMetal1: over the partition's
    height, or over each partition at the top, where they must also lie on
    every one of the partition's supply pins."""
    width = float(settings["strap_tm1_width"])
    die = placed["die"]
    if "partition_master" not in settings:
        counts = {net: len(strap_lines(placed, net, width, (die[1], die[3]))) for net in ("VDD", "VSS")}
        check.expect(counts["VDD"] == counts["VSS"] > 0,
                     f"TopMetal1 straps over the height: {counts['VDD']} VDD, {counts['VSS']} VSS")
        return

    master = masters.get(settings["partition_master"])
    if master is None:
        check.expect(False, f"no LEF for {settings['partition_master']}")
        return
    pins = {net: supply_lines(master, net) for net in ("VDD", "VSS")}
    check.expect(len(pins["VDD"]) == len(pins["VSS"]) > 0,
                 f"{settings['partition_master']} supply pins on TopMetal1: {len(pins['VDD'])} VDD, {len(pins['VSS'])} VSS")
    for name in as_list(settings["partitions"]):
        component = placed["components"].get(name)
        if component is None or component["x"] is None:
            continue
        x0, y0, x1, y1 = box(component, master)
        counts, missed = {}, []
        for net in ("VDD", "VSS"):
            lines = [x for x in strap_lines(placed, net, width, (y0, y1)) if x0 < x < x1]
            counts[net] = len(lines)
            missed += [f"{net} at {x0 + x:.2f}" for x in pins[net] if not any(abs(x0 + x - line) < 0.001 for line in lines)]
        check.expect(counts["VDD"] == counts["VSS"] > 0 and not missed,
                     f"{name}: {counts['VDD']} VDD and {counts['VSS']} VSS straps over it, "
                     f"{len(missed)} of its supply pins without one{': ' + missed[0] if missed else ''}")


def matches(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns)


def check_top(check, placed, masters, settings):
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - TOP_ASPECT * height) < 0.01,
                 f"die {width:.2f} x {height:.2f} um, {TOP_ASPECT:g}:1 (off by {width - TOP_ASPECT * height:.2f} um)")
    components = placed["components"]

    # Partitions in a row along the south edge, sector 0 at the west
    master_name = settings["partition_master"]
    partitions = as_list(settings["partitions"])
    boxes = {}
    for name in partitions:
        component = components.get(name)
        placed_ok = (component is not None and component["master"] == master_name and component["x"] is not None
                     and master_name in masters)
        check.expect(placed_ok, f"{name} is a placed copy of {master_name}")
        if placed_ok:
            boxes[name] = box(component, masters[master_name])
            check.expect(component["status"] in ("FIXED", "FIRM", "COVER") and component["orient"] == "R0",
                         f"{name} fixed in R0 ({component['status']}, {component['orient']})")
    copies = sorted(name for name, c in components.items() if c["master"] == master_name)
    check.expect(copies == sorted(partitions), f"{len(copies)} copies of {master_name}, {len(partitions)} planned")
    if len(boxes) == len(partitions):
        row = [boxes[name] for name in partitions]
        check.expect(max(b[1] for b in row) - min(b[1] for b in row) < 0.005, "partitions in one row")
        for (west, east), (west_box, east_box) in zip(zip(partitions, partitions[1:]), zip(row, row[1:])):
            channel = east_box[0] - west_box[2]
            check.expect(0 < channel <= MAX_CHANNEL,
                         f"channel {west} to {east} {channel:.2f} um, more than 0 and at most {MAX_CHANNEL:g} um")
        check.expect(all(die[0] <= b[0] and b[2] <= die[2] and die[1] <= b[1] for b in row),
                     "partitions inside the die")

    # Keep-out at the northeast corner
    corner = [rect for layer, rect in placed["blockages"]
              if layer == "PLACEMENT" and abs(rect[2] - die[2]) < 0.005 and abs(rect[3] - die[3]) < 0.005]
    check.expect(len(corner) == 1, f"one placement blockage at the northeast corner ({len(corner)} found)")
    if not corner:
        return
    keepout = corner[0]
    keep_width, keep_height = keepout[2] - keepout[0], keepout[3] - keepout[1]
    check.expect(KEEPOUT_WIDTH * width - 0.005 <= keep_width <= KEEPOUT_WIDTH * width + KEEPOUT_SNAP,
                 f"keep-out {keep_width:.2f} um wide, a fifth of the die is {KEEPOUT_WIDTH * width:.2f} um")
    check.expect(KEEPOUT_HEIGHT * height - 0.005 <= keep_height <= KEEPOUT_HEIGHT * height + KEEPOUT_SNAP,
                 f"keep-out {keep_height:.2f} um high, a third of the die is {KEEPOUT_HEIGHT * height:.2f} um")
    closed = {layer for layer, rect in placed["blockages"]
              if layer in KEEPOUT_LAYERS and rect[0] <= keepout[0] and rect[1] <= keepout[1]
              and rect[2] >= keepout[2] and rect[3] >= keepout[3]}
    open_layers = [layer for layer in KEEPOUT_LAYERS if layer not in closed]
    check.expect(not open_layers, f"keep-out closed on Metal1 to TopMetal1 ({', '.join(open_layers) or 'all closed'})")

    inside = [name for name, c in components.items()
              if c["x"] is not None and c["master"] in masters and overlaps(box(c, masters[c["master"]]), keepout)]
    inside += [f"pin {name}" for name, pin in placed["pins"].items()
               if pin["x"] is not None and keepout[0] < pin["x"] <= keepout[2] and keepout[1] < pin["y"] <= keepout[3]]
    inside += [f"{wire['net']} on {wire['layer']}" for wire in placed["special"] if overlaps(wire["box"], keepout)]
    check.expect(not inside, f"nothing placed in the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")

    corridor = float(settings["corridor"])
    band = max((b[3] for b in boxes.values()), default=die[1]) + corridor
    check.expect(band <= keepout[1] + 0.005,
                 f"partitions and the {corridor:g} um corridor below the keep-out (to {band:.2f} um, keep-out from {keepout[1]:.2f} um)")

    # Sounding stores flush with the north edge, pins facing the logic
    stores = sorted(name for name, c in components.items() if c["master"] == settings["memory_master"])
    check.expect(len(stores) == 2, f"two copies of {settings['memory_master']} ({len(stores)} found)")
    for name in stores:
        component = components[name]
        store = box(component, masters[component["master"]])
        faces = pins_side(component, masters[component["master"]])
        check.expect(abs(store[3] - die[3]) < 0.005 and store[0] >= float(settings["memory_west"]) - 0.005
                     and store[2] <= keepout[0] and faces == "south",
                     f"{name} at the north edge from x {store[0]:.2f} um, west of the keep-out, pins facing {faces}")

    check_top_pins(check, placed, masters, settings, boxes, keepout, band)


def check_top_pins(check, placed, masters, settings, boxes, keepout, band):
    die = placed["die"]
    pins = {name.replace("\\", ""): pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    planned = set()

    def on_edge(pin, edge):
        if pin["x"] is None:
            return False
        return {"west": abs(pin["x"] - die[0]) <= 2.0, "east": abs(pin["x"] - die[2]) <= 2.0,
                "south": abs(pin["y"] - die[1]) <= 2.0, "north": abs(pin["y"] - die[3]) <= 2.0}[edge]

    # Sector pins on the south edge, each straight below its partition's pin
    on_pin = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            on_pin.setdefault(net, []).append((inst.replace("\\", ""), pin))
    cell_net = {(inst, pin): net for net, connections in on_pin.items() for inst, pin in connections}
    components = {name.replace("\\", ""): c for name, c in placed["components"].items()}

    def partition_pin(net):
        """The partition pin that a net reaches through buffers, as (instance, pin)."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            following = None
            for inst, pin in on_pin.get(net, []):
                master = components.get(inst, {}).get("master", "")
                if master == settings["partition_master"]:
                    return inst, pin
                other = cell_net.get((inst, "X" if pin == "A" else "A"))
                if re.match(r"sg13g2_buf_\d+$", master) and other not in seen:
                    following = other
            net = following
        return None

    master = masters[settings["partition_master"]]
    misplaced, stray = [], []
    for index, name in enumerate(as_list(settings["partitions"])):
        if name not in boxes:
            continue
        for port in sorted(p for p in pins if p.startswith(f"sec{index}_")):
            planned.add(port)
            pin = pins[port]
            target = partition_pin(pin["net"])
            if target is None or target[0] != name:
                stray.append(f"{port} (reaches {target[0] if target else 'no partition'})")
                continue
            rects = master["pins"].get(target[1], {}).get("rects", [])
            below = [boxes[name][0] + (rect[0] + rect[2]) / 2 for rect in rects]
            if not on_edge(pin, "south") or not any(abs(pin["x"] - x) < 0.005 for x in below):
                misplaced.append(f"{port} at {pin['x']}, {pin['y']}")
    check.expect(not stray, f"sector pins sec<s>_* reach partition s in sector order ({len(stray)} astray{': ' + stray[0] if stray else ''})")
    check.expect(not misplaced, f"sector pins on the south edge below their partition pins ({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")

    # Stream, register port, strobes, clocks and resets on the west edge in the
    # band, in groups down from the north end
    groups = as_list(settings["west_pin_groups"])[0::2]
    misplaced, previous = [], None
    for patterns in groups:
        names = [p for p in pins if p not in planned and matches(p, patterns.split())]
        planned.update(names)
        wrong = [p for p in names if not on_edge(pins[p], "west") or pins[p]["y"] < band]
        misplaced += wrong
        heights = [pins[p]["y"] for p in names if p not in wrong]
        if previous is not None and heights and previous[1] <= max(heights):
            misplaced.append(f"{patterns} not below {previous[0]}")
        if heights:
            previous = (patterns, min(heights))
        check.expect(bool(names), f"west-edge group {patterns}: {len(names)} pins")
    check.expect(not misplaced, f"west-edge groups on the west edge above the corridor, north to south ({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")

    # Scan ports on the north edge, west of the keep-out
    scan = [p for p in pins if p not in planned and matches(p, as_list(settings["scan_ports"]))]
    planned.update(scan)
    wrong = [p for p in scan if not on_edge(pins[p], "north") or pins[p]["x"] >= keepout[0]]
    check.expect(bool(scan) and not wrong, f"{len(scan)} scan pins on the north edge west of the keep-out ({len(wrong)} misplaced{': ' + wrong[0] if wrong else ''})")

    unplanned = sorted(set(pins) - planned)
    check.expect(not unplanned, f"every signal pin on a planned edge ({len(unplanned)} not{': ' + unplanned[0] if unplanned else ''})")
    high = [p for p, pin in pins.items() if pin["layer"] == "TopMetal2"]
    check.expect(not high, f"no signal pin on TopMetal2 ({len(high)} found)")


def check_scan(check, placed, masters, settings):
    components, nets, pins = placed["components"], placed["nets"], placed["pins"]
    on_pin = {}
    readers = {}
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = "INPUT" if pin.startswith(settings["scan_in_port"]) else None
            else:
                on_pin[(inst, pin)] = net
                master = masters.get(components.get(inst, {}).get("master"), {})
                direction = master.get("pins", {}).get(pin, {}).get("direction")
            if direction == "OUTPUT" or (inst == "PIN" and pin in pins and pins[pin]["net"] == net and
                                         not pin.startswith(settings["scan_out_port"])):
                drivers[net] = (inst, pin)
            else:
                readers.setdefault(net, []).append((inst, pin))

    def stage(inst):
        """+1 for a buffer, -1 for an inverter, 0 for any other cell."""
        master = components.get(inst, {}).get("master", "")
        return 1 if re.match(r"sg13g2_buf_\d+$", master) else -1 if re.match(r"sg13g2_inv_\d+$", master) else 0

    def reached(net):
        """Scan inputs, plain flops' D pins and ports that a net reaches through buffers and inverters, with their polarity."""
        found, todo, done = [], [(net, 0)], set()
        while todo:
            net, inverted = todo.pop()
            if (net, inverted) in done:
                continue
            done.add((net, inverted))
            for inst, pin in readers.get(net, []):
                kind = stage(inst)
                out = on_pin.get((inst, "X" if kind > 0 else "Y"))
                if kind and out:
                    todo.append((out, inverted ^ (kind < 0)))
                elif pin == "SCD" or inst == "PIN" or (pin == "D" and inst in plain):
                    found.append((inst, pin, inverted))
        return found

    def clock_root(inst):
        for _ in range(64):
            net = on_pin.get((inst, "CLK")) or on_pin.get((inst, "A"))
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
        return None

    # A plain flop shifts through its D pin, in a segment behind a scan flop
    flops = {name for name, c in components.items() if "SCD" in masters.get(c["master"], {}).get("pins", {})}
    plain = {name for name, c in components.items()
             if {"CLK", "D", "Q"} <= set(masters.get(c["master"], {}).get("pins", {})) and name not in flops}
    chains = int(settings["scan_chains"])
    first = int(settings.get("scan_first_chain", 0))
    limit = int(settings["scan_chain_limit"])
    seen = set()
    for index in range(first, first + chains):
        members = []
        net = pins.get(f"{settings['scan_in_port']}[{index}]", {}).get("net")
        end = None
        while net is not None:
            ahead = reached(net)
            scan = [inst for inst, pin, inverted in ahead
                    if (pin == "SCD" and inst in flops or pin == "D" and inst in plain) and inst not in seen and not inverted]
            ports = [pin for inst, pin, inverted in ahead
                     if inst == "PIN" and pin.startswith(settings["scan_out_port"] + "[") and not inverted]
            if len(scan) != 1:
                end = ports[0] if len(ports) == 1 and not scan else None
                break
            members.append(scan[0])
            seen.add(scan[0])
            net = on_pin.get((scan[0], "Q"))
        roots = {clock_root(flop) for flop in members}
        check.expect(0 < len(members) <= limit, f"chain {index}: {len(members)} flops, at most {limit}")
        check.expect(len(roots) == 1 and None not in roots, f"chain {index}: one clock ({', '.join(sorted(map(str, roots)))})")
        check.expect(end == f"{settings['scan_out_port']}[{index}]", f"chain {index}: ends at {end}")
    check.expect(len(seen) == len(flops | plain), f"every flop in a chain ({len(seen)} of {len(flops | plain)})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan plan.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--outline-scale", type=float, default=1.0,
                        help="share of the cell area that a trial outline was sized from")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
    except (OSError, AttributeError, ValueError) as error:
        print(f"cannot read the inputs: {error}", file=sys.stderr)
        return 2
    missing = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if missing:
        print(f"no LEF for {', '.join(missing)}", file=sys.stderr)
        return 2

    check = Findings()
    if "partition_master" in settings:
        check_top(check, placed, masters, settings)
        check_cells(check, placed, masters, settings)
    else:
        check_partition(check, floorplan, placed, masters, settings, args.outline_scale)
    check_straps(check, placed, masters, settings)
    check_scan(check, placed, masters, settings)
    print(f"{len(check.failed)} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
