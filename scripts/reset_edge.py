#!/usr/bin/env python3
# ============================================================================
# reset_edge.py : memory pins that move only at clock edges
# ============================================================================

import argparse
import itertools
import json
import re
import sys
from collections import deque

# ============================================================================
# Generic one-bit cells
# ============================================================================

GATES = {
    "$_BUF_":    (("A",), lambda a: a),
    "$_NOT_":    (("A",), lambda a: 1 - a),
    "$_AND_":    (("A", "B"), lambda a, b: a & b),
    "$_NAND_":   (("A", "B"), lambda a, b: 1 - (a & b)),
    "$_OR_":     (("A", "B"), lambda a, b: a | b),
    "$_NOR_":    (("A", "B"), lambda a, b: 1 - (a | b)),
    "$_XOR_":    (("A", "B"), lambda a, b: a ^ b),
    "$_XNOR_":   (("A", "B"), lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (("A", "B"), lambda a, b: a & (1 - b)),
    "$_ORNOT_":  (("A", "B"), lambda a, b: a | (1 - b)),
    "$_MUX_":    (("A", "B", "S"), lambda a, b, s: b if s else a),
    "$_NMUX_":   (("A", "B", "S"), lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_":   (("A", "B", "C"), lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_":   (("A", "B", "C"), lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_":   (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_":   (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}

REGISTER = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_([NP01]+)_$")
LATCH    = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_")
SUFFIX   = re.compile(r"\$_[A-Z0-9_]+_$")

# Pins that act without the clock. An asynchronous load counts with its data.
ASYNC_PINS = {
    "DFF":    ("R",),
    "DFFE":   ("R",),
    "DFFSR":  ("S", "R"),
    "DFFSRE": ("S", "R"),
    "ALDFF":  ("L", "AD"),
    "ALDFFE": ("L", "AD"),
}

# Pins of the kit's integrated clock gate
GATE_CLOCK, GATE_ENABLE, GATE_SCAN, GATE_OUTPUT = "CLK", "GATE", "SCE", "GCLK"

CONSTANTS = {"0": 0, "1": 1}
UNKNOWN   = ("x", "z")


def async_pins(kind):
    match = REGISTER.match(kind)
    name, letters = match.group(1), match.group(2)
    if name in ("DFF", "DFFE") and len(letters) < 3:
        return ()
    return ASYNC_PINS.get(name, ())


def bare_name(cell):
    return SUFFIX.sub("", cell["name"])


def bit_list(bits):
    bits = sorted(set(bits))
    runs, start = [], None
    for position, bit in enumerate(bits):
        if start is None:
            start = bit
        if position + 1 == len(bits) or bits[position + 1] != bit + 1:
            runs.append(f"{bit}:{start}" if bit != start else f"{bit}")
            start = None
    return ",".join(reversed(runs))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ============================================================================
# Flat netlist
# ============================================================================

class Netlist:
    def __init__(self, modules, top):
        if top not in modules:
            raise ValueError(f"no module {top}")
        self.modules = modules
        self.design = {name for name, module in modules.items() if not is_black_box(module)}
        self.parent = {}
        self.cells = []
        self.names = {}
        self.ports = {}
        self.count = 0
        local = {}
        for name, port in modules[top]["ports"].items():
            for index, bit in enumerate(port["bits"]):
                net = self.net_of(local, bit)
                self.ports[net] = (name, index, len(port["bits"]), port["direction"])
        self.expand(top, "", local)
        self.resolve()

    def net_of(self, local, bit):
        if isinstance(bit, str):
            return bit
        if bit not in local:
            local[bit] = self.new_net()
        return local[bit]

    def new_net(self):
        self.count += 1
        self.parent[self.count] = self.count
        return self.count

    # Nets joined through module ports, constants being roots of their own
    def find(self, net):
        root = net
        while not isinstance(root, str) and self.parent[root] != root:
            root = self.parent[root]
        while not isinstance(net, str) and self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if isinstance(first, str) and isinstance(second, str):
            raise ValueError(f"constants {first} and {second} joined")
        if isinstance(first, str):
            first, second = second, first
        self.parent[first] = second

    def expand(self, module_name, prefix, local):
        module = self.modules[module_name]
        for name, netname in module.get("netnames", {}).items():
            if netname.get("hide_name", 0):
                continue
            for index, bit in enumerate(netname["bits"]):
                if not isinstance(bit, str):
                    label = prefix + name + (f"[{index}]" if len(netname["bits"]) > 1 else "")
                    self.names.setdefault(self.net_of(local, bit), label)

        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            sub = self.modules.get(kind)
            pins = {pin: [self.net_of(local, bit) for bit in bits] for pin, bits in cell["connections"].items()}

            # Module of the design
            if kind in self.design:
                inner = {}
                for pin, port in sub["ports"].items():
                    outer = pins.get(pin, [])
                    for index, bit in enumerate(port["bits"][:len(outer)]):
                        if isinstance(bit, str):
                            self.join(outer[index], bit)
                        elif bit in inner:
                            self.join(inner[bit], outer[index])
                        elif isinstance(outer[index], str):
                            inner[bit] = self.new_net()
                            self.join(inner[bit], outer[index])
                        else:
                            inner[bit] = outer[index]
                self.expand(kind, prefix + name + ".", inner)
                continue

            # Cell
            directions = dict(cell.get("port_directions", {}))
            for pin, port in (sub or {}).get("ports", {}).items():
                directions.setdefault(pin, port["direction"])
            self.cells.append({"name": prefix + name, "type": kind, "pins": pins, "directions": directions})

    def resolve(self):
        self.ports = {self.find(net): port for net, port in self.ports.items()}
        self.driver = {net: ("port", port) for net, port in self.ports.items() if port[3] == "input"}
        self.readers = {}
        for index, cell in enumerate(self.cells):
            for pin, bits in cell["pins"].items():
                bits = [self.find(bit) for bit in bits]
                cell["pins"][pin] = bits
                output = cell["directions"].get(pin) == "output"
                for offset, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.driver[bit] = ("cell", index, pin, offset)
                    else:
                        self.readers.setdefault(bit, []).append(index)
        names = {}
        for net, name in self.names.items():
            names.setdefault(self.find(net), name)
        self.names = names

    def port_name(self, port):
        name, index, width, _ = port
        return f"{name}[{index}]" if width > 1 else name


def is_black_box(module):
    return str(module.get("attributes", {}).get("blackbox", "0")).strip("0") != ""


# ============================================================================
# Constants under the held ports
# ============================================================================

class Values:
    def __init__(self, netlist, held):
        self.netlist = netlist
        self.value = {}
        queue = deque()
        for net, port in netlist.ports.items():
            if port[0] in held and port[3] == "input":
                self.value[net] = held[port[0]]
                queue.append(net)
        for index, cell in enumerate(netlist.cells):
            if cell["type"] in GATES:
                self.settle(index, queue)
        while queue:
            net = queue.popleft()
            for index in netlist.readers.get(net, ()):
                if netlist.cells[index]["type"] in GATES:
                    self.settle(index, queue)

    def of(self, net):
        if net in CONSTANTS:
            return CONSTANTS[net]
        return self.value.get(net)

    def fixed(self, net):
        return net in UNKNOWN or self.of(net) is not None

    def inputs(self, cell):
        pins, _ = GATES[cell["type"]]
        return [cell["pins"][pin][0] for pin in pins]

    @staticmethod
    def trials(values, free):
        for choice in itertools.product((0, 1), repeat=len(free)):
            trial = list(values)
            for position, bit in zip(free, choice):
                trial[position] = bit
            yield trial

    def settle(self, index, queue):
        cell = self.netlist.cells[index]
        output = cell["pins"]["Y"][0]
        if isinstance(output, str) or output in self.value:
            return
        _, function = GATES[cell["type"]]
        values = [self.of(net) for net in self.inputs(cell)]
        free = [position for position, value in enumerate(values) if value is None]
        results = {function(*trial) for trial in self.trials(values, free)}
        if len(results) == 1:
            self.value[output] = results.pop()
            queue.append(output)

    # Inputs of a gate that can change its output while the held nets stay
    def moving_inputs(self, cell):
        if "moving" not in cell:
            cell["moving"] = self.find_moving(cell)
        return cell["moving"]

    def find_moving(self, cell):
        _, function = GATES[cell["type"]]
        nets = self.inputs(cell)
        values = [self.of(net) for net in nets]
        free = [position for position, value in enumerate(values) if value is None]
        moving = []
        for position in free:
            for trial in self.trials(values, [other for other in free if other != position]):
                trial[position] = 0
                low = function(*trial)
                trial[position] = 1
                if function(*trial) != low:
                    moving.append(nets[position])
                    break
        return moving


# ============================================================================
# Rule
# ============================================================================

# Elements are ("data", source), ("enable", source, gate) and ("clock", owner).
# A source is ("port", net), ("undriven", net) or ("cell", index, pin); an
# owner is (kind, index) of a register, memory or clock gate. Each element is
# judged alone, and gives its failures and the elements it depends on.
class Check:
    def __init__(self, netlist, values, clocks, clock_gate, memory, memory_clock):
        self.netlist = netlist
        self.values = values
        self.clocks = clocks
        self.clock_gate = clock_gate
        self.memory = memory
        self.memory_clock = memory_clock
        self.verdicts = {}

    def net_name(self, net):
        driver = self.netlist.driver.get(net)
        if driver and driver[0] == "port":
            return self.netlist.port_name(driver[1])
        return self.netlist.names.get(net, f"net {net}")

    def kind(self, index):
        kind = self.netlist.cells[index]["type"]
        if REGISTER.match(kind):
            return "register"
        if LATCH.match(kind):
            return "latch"
        if kind == self.clock_gate:
            return "clock gate"
        if self.memory.fullmatch(kind):
            return "memory"
        return "unknown cell"

    def label(self, index):
        cell = self.netlist.cells[index]
        if self.kind(index) in ("register", "latch"):
            return bare_name(cell)
        return cell["name"]

    # Sources of a net back through gates. On a clock only one input of a
    # gate may move, else the gate ends the walk as clock logic.
    def walk(self, net, clock):
        sources = []
        seen = {net}
        queue = deque([net])
        while queue:
            net = queue.popleft()
            if self.values.fixed(net):
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                sources.append(("undriven", net))
            elif driver[0] == "port":
                sources.append(("port", net))
            elif self.netlist.cells[driver[1]]["type"] not in GATES:
                sources.append(("cell", driver[1], driver[2]))
            else:
                moving = self.values.moving_inputs(self.netlist.cells[driver[1]])
                if clock and len(moving) > 1:
                    sources.append(("clock logic", driver[1]))
                    continue
                for source in moving:
                    if source not in seen:
                        seen.add(source)
                        queue.append(source)
        return sources

    def async_controls(self, index):
        cell = self.netlist.cells[index]
        return {pin: cell["pins"][pin][0] for pin in async_pins(cell["type"])
                if not self.values.fixed(cell["pins"][pin][0])}

    def judge(self, element):
        if element[0] == "enable":
            element = ("data", element[1])
        if element not in self.verdicts:
            if element[0] == "data":
                self.verdicts[element] = self.judge_source(element[1])
            else:
                self.verdicts[element] = self.judge_clock(element[1])
        return self.verdicts[element]

    def judge_source(self, source):
        failures, edges = [], []
        if source[0] in ("port", "undriven"):
            failures.append(f"{'input port' if source[0] == 'port' else 'undriven net'} {self.net_name(source[1])}")
            return failures, edges
        _, index, _ = source
        kind = self.kind(index)
        if kind == "register":
            edges.append(("clock", ("register", index)))
            for pin, net in sorted(self.async_controls(index).items()):
                for reset in self.walk(net, clock=False):
                    reason = self.reset_failure(reset)
                    if reason:
                        failures.append(f"register {self.label(index)}: asynchronous {pin} from {reason}")
                    else:
                        edges.append(("clock", ("register", reset[1])))
        elif kind == "memory":
            edges.append(("clock", ("memory", index)))
        elif kind == "clock gate":
            failures.append(f"clock gate output {self.label(index)} read as data")
        else:
            failures.append(f"{kind} {self.label(index)} ({self.netlist.cells[index]['type']})")
        return failures, edges

    def reset_failure(self, source):
        if source[0] == "port":
            return f"input port {self.net_name(source[1])}"
        if source[0] == "undriven":
            return f"undriven net {self.net_name(source[1])}"
        _, index, _ = source
        kind = self.kind(index)
        if kind != "register":
            return f"{kind} {self.label(index)}"
        if self.async_controls(index):
            return f"register {self.label(index)}, which is itself reset asynchronously"
        return None

    def judge_clock(self, owner):
        failures, edges = [], []
        what, index = owner
        pin = {"register": "C", "memory": self.memory_clock, "clock gate": GATE_CLOCK}[what]
        subject = f"clock of {what} {self.label(index)}"
        for end in self.walk(self.netlist.cells[index]["pins"][pin][0], clock=True):
            if end[0] == "port":
                if self.netlist.ports[end[1]][0] not in self.clocks:
                    failures.append(f"{subject} from input port {self.net_name(end[1])}")
            elif end[0] == "undriven":
                failures.append(f"{subject} undriven")
            elif end[0] == "clock logic":
                failures.append(f"{subject} through logic driving {self.net_name(self.netlist.cells[end[1]]['pins']['Y'][0])}")
            elif self.kind(end[1]) == "clock gate" and end[2] == GATE_OUTPUT:
                gate = self.netlist.cells[end[1]]
                if self.values.of(gate["pins"][GATE_SCAN][0]) != 0:
                    failures.append(f"clock gate {gate['name']}: {GATE_SCAN} not held at 0")
                edges.append(("clock", ("clock gate", end[1])))
                edges.extend(("enable", source, end[1]) for source in self.walk(gate["pins"][GATE_ENABLE][0], clock=False))
            else:
                failures.append(f"{subject} from {self.kind(end[1])} {self.label(end[1])}")
        return failures, edges

    def element_label(self, element):
        if element[0] == "clock":
            return f"clock of {self.label(element[1][1])}"
        source = element[1]
        label = self.net_name(source[1]) if source[0] in ("port", "undriven") else self.label(source[1])
        if element[0] == "enable":
            label += f" (enable of {self.netlist.cells[element[2]]['name']})"
        return label


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Memory pins that move only at clock edges")
    parser.add_argument("netlist", help="netlist in JSON, of generic one-bit cells, flat or by modules")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="pattern of the checked memories' instance paths")
    parser.add_argument("--memory", required=True, help="pattern of the memory macros' cell names")
    parser.add_argument("--memory-clock", default="A_CLK")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of checked memories")
    parser.add_argument("--clock", action="append", default=[], help="clock input port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, an input held constant")
    parser.add_argument("--clock-gate", required=True, help="integrated clock gate cell")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
        netlist = Netlist(modules, args.top)
        held = {name: int(value) for name, _, value in (word.partition("=") for word in args.hold)}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL netlist {args.netlist}: {error}")
        return 1
    inputs = {port[0] for port in netlist.ports.values() if port[3] == "input"}
    missing = [name for name in list(held) + args.clock if name not in inputs]
    if missing:
        print(f"FAIL {args.top} has no input {' '.join(missing)}")
        return 1

    values = Values(netlist, held)
    check = Check(netlist, values, set(args.clock), args.clock_gate, re.compile(args.memory), args.memory_clock)

    # Checked memories
    instance = re.compile(args.instance)
    macros = [index for index, cell in enumerate(netlist.cells)
              if check.kind(index) == "memory" and instance.search(cell["name"])]
    print(f"{len(macros)} memories match {args.instance}")
    for index in macros:
        print(f"  {netlist.cells[index]['name']} ({netlist.cells[index]['type']})")

    # Every pin bit, its sources and all that they depend on. The first path
    # found to each failure is kept.
    findings = {}
    problems = []
    failing = set()
    reached = set()
    pin_bits = 0
    for index in macros:
        cell = netlist.cells[index]
        for pin in args.pins + [args.memory_clock]:
            if pin not in cell["pins"]:
                problems.append(f"FAIL {cell['name']}: no pin {pin}")
                continue
            for bit, net in enumerate(cell["pins"][pin]):
                if pin == args.memory_clock:
                    starts = [("clock", ("memory", index))]
                else:
                    pin_bits += 1
                    starts = [("data", source) for source in check.walk(net, clock=False)]
                path = dict.fromkeys(starts)
                queue = deque(starts)
                while queue:
                    element = queue.popleft()
                    reached.add(element)
                    failures, edges = check.judge(element)
                    for failure in failures:
                        chain, step = [], element
                        while step is not None:
                            chain.append(check.element_label(step))
                            step = path[step]
                        entry = findings.setdefault((cell["name"], failure), {"pins": {}, "chain": chain[::-1]})
                        entry["pins"].setdefault(pin, set()).add(bit)
                        failing.add((index, pin, bit))
                    for edge in edges:
                        if edge not in path:
                            path[edge] = element
                            queue.append(edge)

    # Report
    for problem in problems:
        print(problem)
    widths = {netlist.cells[index]["name"]: {pin: len(bits) for pin, bits in netlist.cells[index]["pins"].items()}
              for index in macros}
    for (macro, failure), entry in sorted(findings.items(), key=lambda item: natural(" ".join(item[0]))):
        pins = " ".join(f"{pin}[{bit_list(bits)}]" if widths[macro][pin] > 1 else pin
                        for pin, bits in sorted(entry["pins"].items()))
        print(f"FAIL {macro} {pins}: {failure}; via {' <- '.join(entry['chain'])}")
    if len(macros) != args.expect:
        print(f"FAIL {len(macros)} memories match {args.instance}, {args.expect} expected")

    registers = {element[1][1] for element in reached if element[0] in ("data", "enable")
                 and element[1][0] == "cell" and check.kind(element[1][1]) == "register"}
    gates = {element[1][1] for element in reached if element[0] == "clock" and element[1][0] == "clock gate"}
    passed = not findings and not problems and len(macros) == args.expect
    failing_clocks = sum(1 for _, pin, _ in failing if pin == args.memory_clock)
    print(f"{'PASS' if passed else 'FAIL'} reset edge: {len(macros)} memories, "
          f"{len(failing) - failing_clocks} of {pin_bits} pin bits and {failing_clocks} of {len(macros)} clocks failing, "
          f"{len(findings)} offending paths, {len(registers)} registers and {len(gates)} clock gates reached")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
