#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed registers and their fan-in cones
# ============================================================================
"""Compare two flat cell netlists of one top, find the registers that are new
or whose next-state cone changed, and write their cones as a Tcl file that the
ECO stage reads. Usage:

    eco_cones.py --base OLD.v --patched NEW.v --liberty LIB ... --tcl OUT.tcl --report OUT.txt
"""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Liberty: pin directions and sequential cells
# ----------------------------------------------------------------------------


def group_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = text[match.end():group_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():group_end(body, pin.end())]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                pins.setdefault(pin.group(2), direction.group(1) if direction else "input")
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b', body))
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def direction(library, cell, pin):
    pins = library[cell]["pins"]
    return pins.get(pin, pins.get(pin.split("[")[0]))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENT = r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    inputs = set()
    outputs = set()
    for kind, rng, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(","):
            name = clean(name)
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    instances = {}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+' + IDENT + r'\s*\((.*?)\);', re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        connections = {}
        for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', pins):
            expression = expression.strip()
            if expression.startswith("{"):
                nets = [clean(net) for net in re.findall(IDENT, expression[1:-1] + " ")]
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
            elif expression:
                connections[pin] = clean(expression + " ")
        instances[clean(name)] = (cell, connections)
    return inputs, outputs, instances


class Design:
    def __init__(self, path, library):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name in self.inputs:
            self.driver[name] = ("port", name, None)
        for inst, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, net in pins.items():
                if info is None:
                    sys.exit(f"eco_cones: no Liberty for cell {cell} of {inst}")
                way = direction(library, cell, pin)
                if way is None:
                    sys.exit(f"eco_cones: cell {cell} has no pin {pin}")
                if way == "output":
                    self.driver[net] = ("cell", inst, pin)

    def kind(self, inst):
        cell = self.instances[inst][0]
        info = self.library[cell]
        if cell.startswith("sg13g2_tie"):
            return "tie"
        if info["sequential"] or not cell.startswith("sg13g2_"):
            return "boundary"
        return "gate"

    def registers(self):
        return {inst for inst, (cell, _) in self.instances.items()
                if self.library[cell]["sequential"] and "gcp" not in cell}

    def boundary(self, net):
        """The name by which a cone's boundary net is found in both designs."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        _, inst, pin = source
        kind = self.kind(inst)
        if kind == "tie":
            return ("tie", "high" if "hi" in self.instances[inst][0] else "low")
        if kind == "boundary":
            return ("pin", inst, pin)
        return None

    def register_hash(self, inst):
        """The register's cell and the boundary nets that each input reads.
        Synthesis restructures logic that the patch did not touch, so the
        gates inside a cone are not compared."""
        cell, pins = self.instances[inst]
        parts = [cell]
        for name in sorted(pins):
            if direction(self.library, cell, name) == "input":
                gates = set()
                self.cone(pins[name], gates)
                edges = {self.boundary(pins[name])} - {None}
                for gate in gates:
                    for pin, net in self.instances[gate][1].items():
                        if direction(self.library, self.instances[gate][0], pin) == "input":
                            edges.add(self.boundary(net))
                parts.append(name + "=" + repr(sorted(edge for edge in edges if edge)))
        return "|".join(parts)

    def cone(self, net, gates):
        if self.boundary(net) is not None:
            return
        _, inst, _ = self.driver[net]
        if inst in gates:
            return
        gates.add(inst)
        cell, pins = self.instances[inst]
        for name, inner in pins.items():
            if direction(self.library, cell, name) == "input":
                self.cone(inner, gates)


# ----------------------------------------------------------------------------
# Tcl output
# ----------------------------------------------------------------------------


def odb_name(name):
    """Names that the netlist escapes keep their brackets escaped in the database."""
    if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def reference(design, net, gates):
    edge = design.boundary(net)
    if edge is None:
        return ["net", "eco_" + re.sub(r'\W', '_', net)]
    if edge[0] == "port":
        return ["port", odb_name(edge[1])]
    if edge[0] == "tie":
        return ["tie", edge[1]]
    if edge[0] == "pin":
        return ["pin", odb_name(edge[1]), edge[2]]
    sys.exit(f"eco_cones: net {net} has no driver")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Design(args.base, library)
    patched = Design(args.patched, library)

    # Changed registers
    # A register is copied when it is new or when its inputs read a new
    # register. One whose cone reads other nets than before is only listed:
    # synthesis restructures logic that the patch leaves alone, and the
    # equivalence proof of the final netlist decides on those.
    old_registers = base.registers()
    new_registers = sorted(patched.registers() - old_registers)
    new_outputs = {repr(("pin", inst, pin)) for inst in new_registers
                   for pin in patched.instances[inst][1]
                   if direction(library, patched.instances[inst][0], pin) == "output"}
    changed = [(inst, "new") for inst in new_registers]
    restructured = []
    for inst in sorted(patched.registers() & old_registers):
        signature = patched.register_hash(inst)
        if any(edge in signature for edge in new_outputs):
            changed.append((inst, "changed"))
        elif signature != base.register_hash(inst):
            restructured.append(inst)
    removed = sorted(old_registers - patched.registers())
    if removed:
        sys.exit("eco_cones: registers removed by the patch: " + " ".join(removed))
    if not changed:
        sys.exit("eco_cones: the patched netlist changes no register")

    # Cones of their data inputs, in both designs
    new_gates = set()
    old_gates = set()
    for inst, status in changed:
        cell, pins = patched.instances[inst]
        patched.cone(pins["D"], new_gates)
        if status == "changed":
            base.cone(base.instances[inst][1]["D"], old_gates)

    # Tcl file
    lines = ["# Written by scripts/eco_cones.py from " + args.base + " and " + args.patched, ""]
    lines.append("set eco_registers {")
    for inst, status in changed:
        cell, pins = patched.instances[inst]
        fields = [odb_name(inst), cell, status]
        for pin in sorted(pins):
            if direction(library, cell, pin) == "input":
                fields.append(pin)
                fields.append(" ".join(tcl_word(word) for word in reference(patched, pins[pin], new_gates)))
        lines.append("  {" + " ".join(tcl_word(field) for field in fields) + "}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_gates {")
    for inst in sorted(new_gates):
        cell, pins = patched.instances[inst]
        fields = ["eco" + re.sub(r'\W', '_', inst), cell]
        for pin in sorted(pins):
            fields.append(pin)
            if direction(library, cell, pin) == "output":
                fields.append(" ".join(tcl_word(word) for word in ["net", "eco_" + re.sub(r'\W', '_', pins[pin])]))
            else:
                fields.append(" ".join(tcl_word(word) for word in reference(patched, pins[pin], new_gates)))
        lines.append("  {" + " ".join(tcl_word(field) for field in fields) + "}")
    lines.append("}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Report
    report = ["register                                              status"]
    for inst, status in changed:
        report.append(f"{inst:54s}{status}")
    for inst in restructured:
        report.append(f"{inst:54s}restructured, not copied")
    report.append("")
    report.append(f"registers changed or new: {len(changed)}")
    report.append(f"registers whose cone synthesis restructured: {len(restructured)}")
    report.append(f"cone cells in the patched netlist: {len(new_gates)}")
    report.append(f"cone cells of the changed registers in the base netlist: {len(old_gates)}")
    cells = {}
    for inst in new_gates:
        cells[patched.instances[inst][0]] = cells.get(patched.instances[inst][0], 0) + 1
    for cell in sorted(cells):
        report.append(f"  {cell:24s}{cells[cell]:5d}")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[-(len(cells) + 3):]))


if __name__ == "__main__":
    main()
