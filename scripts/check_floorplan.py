#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : a placed partition against its floorplan and scan plan
# ============================================================================
"""Usage: check_floorplan.py --settings SETTINGS.tcl --lef LEF... --floorplan DEF --placed DEF

tests/cases/floorplan_bad.def must fail it: make check-floorplan-fails.
Exit 0 when all holds, 1 on a violation, 2 when an input can't be read.
"""

import argparse
import fnmatch
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# ============================================================================
# Readers
# ============================================================================

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value.split() if match.group(2).startswith("{") else value
    return settings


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
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin] = {"direction": direction.group(1) if direction else "INOUT",
                             "use": use.group(1) if use else "SIGNAL", "rects": rects}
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
    return {"die": die, "components": components, "pins": pins, "nets": nets}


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


def check_floorplan(check, floorplan, placed, masters, settings):
    die = placed["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    target = float(settings["utilization"])
    used = area(floorplan, masters, False) + area(floorplan, masters, True)
    fp_die = floorplan["die"]
    utilization = 100.0 * used / ((fp_die[2] - fp_die[0]) * (fp_die[3] - fp_die[1]))
    check.expect(abs(utilization - target) <= 1.5,
                 f"utilization at floorplan {utilization:.1f}%, planned {target:.0f}%")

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
    south = settings["south_ports"] if isinstance(settings["south_ports"], list) else [settings["south_ports"]]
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

    # Keep-outs around the macros
    halo = float(settings["macro_halo"])
    intruders = []
    for name, c in placed["components"].items():
        master = masters.get(c["master"])
        if master is None or master["block"] or c["x"] is None:
            continue
        x0, y0, x1, y1 = c["x"], c["y"], c["x"] + master["width"], c["y"] + master["height"]
        for bx0, by0, bx1, by1 in boxes.values():
            if x0 < bx1 + halo and bx0 - halo < x1 and y0 < by1 + halo and by0 - halo < y1:
                intruders.append(name)
    check.expect(not intruders, f"no cell in a macro's keep-out of {halo} um ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")
    unplaced = [name for name, c in placed["components"].items() if c["x"] is None]
    check.expect(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")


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
        """Scan inputs and ports that a net reaches through buffers and inverters, with their polarity."""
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
                elif pin == "SCD" or inst == "PIN":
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

    flops = {name for name, c in components.items() if "SCD" in masters.get(c["master"], {}).get("pins", {})}
    chains = int(settings["scan_chains"])
    limit = int(settings["scan_chain_limit"])
    seen = set()
    for index in range(chains):
        members = []
        net = pins.get(f"{settings['scan_in_port']}[{index}]", {}).get("net")
        end = None
        while net is not None:
            ahead = reached(net)
            scan = [inst for inst, pin, inverted in ahead if pin == "SCD" and inst in flops and inst not in seen and not inverted]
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
    check.expect(len(seen) == len(flops), f"every scan flop in a chain ({len(seen)} of {len(flops)})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan plan.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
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
    check_floorplan(check, floorplan, placed, masters, settings)
    check_scan(check, placed, masters, settings)
    print(f"{len(check.failed)} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
