#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain table of a final netlist
# ============================================================================
"""Usage: scan_chains.py --netlist NETLIST --lef LEF... [--block CELL=TABLE]... [--output TABLE]

Every chain is traced from its scan-in port to a scan-out port through the
scan flops' SCD and Q pins and the buffers between them. A plain flop is
entered at its D pin, as the next stage of a shift segment behind a scan
flop, and counts in the chain's length; the column "plain" counts those
flops, which shift only while scan enable opens the clock gates in front of
them. A block whose own table is given is passed from its scan-in pin to the
scan-out pin of the same chain, with its own length and plain count. Exit 0
with the table written, 1 when a chain can't be traced or a flop lies on no
chain, 2 when an input can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
COLUMNS = ("chain", "clock", "length", "plain", "scan-in", "scan-out", "first flop", "last flop")
NOTE = ("# plain: flops on the chain without a scan input, entered at their D pin behind\n"
        "# the stage before them; they shift only while scan_en opens the clock gates\n"
        "# that feed them, so a chain shifts only with scan_en held high\n")
PORT = "<port>"
MAX_DEPTH = 64


class CannotRun(Exception):
    pass


# ============================================================================
# Views
# ============================================================================

def read_lef(paths):
    """Pin directions of every macro, by macro and pin name."""
    macros = {}
    for path in paths:
        macro = pin = None
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CannotRun(f"can't read {path}: {error}")
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro[pin] = "INOUT"
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    if not macros:
        raise CannotRun("no macro in the LEF files")
    return macros


def read_table(path):
    """A block's own table, by scan-in pin."""
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"can't read {path}: {error}")
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    if not body or body[0].split()[:3] != list(COLUMNS[:3]):
        raise CannotRun(f"{path} is no chain table")
    for line in body[1:]:
        fields = line.split()
        if len(fields) != len(COLUMNS) or not fields[2].isdigit() or not fields[3].isdigit():
            raise CannotRun(f"{path}: unparsed line {line!r}")
        chain, clock, length, plain, scan_in, scan_out, first, last = fields
        rows[scan_in] = {"clock": clock, "length": int(length), "plain": int(plain),
                         "scan_out": scan_out, "first": first, "last": last}
    if not rows:
        raise CannotRun(f"{path} holds no chain")
    return rows


# ============================================================================
# Netlist
# ============================================================================

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("mark", other)


class Netlist:
    def __init__(self, path, macros):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CannotRun(f"can't read {path}: {error}")
        self.path = path
        self.macros = macros
        self.items = list(tokens(text))
        self.position = 0
        self.module = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.parse()

    # Token stream

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            wanted = value or kind or "a token"
            raise CannotRun(f"{self.path}: {wanted} expected, found {item[1]!r} (token {self.position})")
        self.position += 1
        return item[1]

    def take_mark(self, value):
        return self.take("mark", value)

    def at(self, value):
        return self.peek()[1] == value and self.peek()[0] in ("mark", "name")

    # Module

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take_mark("(")
        while not self.at(")"):
            self.take()
        self.take_mark(")")
        self.take_mark(";")
        while not self.at("endmodule"):
            word = self.take("name")
            if word in DECLARATIONS:
                self.declaration(word)
            elif word == "assign":
                raise CannotRun(f"{self.path}: assign statements are not traced")
            else:
                self.instance(word)
        self.take("name", "endmodule")
        if self.peek()[0] != "end":
            raise CannotRun(f"{self.path}: more than one module; the netlist must be flat")

    def bit_range(self):
        self.take_mark("[")
        high = int(self.take("number"))
        self.take_mark(":")
        low = int(self.take("number"))
        self.take_mark("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def declaration(self, kind):
        bits = self.bit_range() if self.at("[") else None
        while True:
            name = self.take("name")
            if kind in ("input", "output", "inout"):
                for bit in ([f"{name}[{index}]" for index in bits] if bits else [name]):
                    self.ports[bit] = kind.upper()
            if self.at(","):
                self.take_mark(",")
                continue
            self.take_mark(";")
            return

    def expression(self):
        """The nets of a connection, most significant first; None for a constant or an open bit."""
        if self.at(")"):
            return []
        if self.at("{"):
            self.take_mark("{")
            nets = self.expression()
            while self.at(","):
                self.take_mark(",")
                nets += self.expression()
            self.take_mark("}")
            return nets
        if self.peek()[0] == "number":
            self.take("number")
            return [None]
        name = self.take("name")
        if not self.at("["):
            return [name]
        self.take_mark("[")
        high = int(self.take("number"))
        if self.at(":"):
            self.take_mark(":")
            low = int(self.take("number"))
            self.take_mark("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take_mark("]")
        return [f"{name}[{high}]"]

    def instance(self, cell):
        if cell not in self.macros:
            raise CannotRun(f"{self.path}: cell {cell} is in no LEF")
        if self.at("#"):
            raise CannotRun(f"{self.path}: parameters on {cell} are not traced")
        name = self.take("name")
        pins = {}
        self.take_mark("(")
        while not self.at(")"):
            self.take_mark(".")
            pin = self.take("name")
            self.take_mark("(")
            nets = self.expression()
            self.take_mark(")")
            pins.update(self.bits(cell, name, pin, nets))
            if self.at(","):
                self.take_mark(",")
        self.take_mark(")")
        self.take_mark(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def bits(self, cell, name, pin, nets):
        """A connection split into the macro's pin bits."""
        macro = self.macros[cell]
        if pin in macro:
            if len(nets) > 1:
                raise CannotRun(f"{self.path}: {name}.{pin} is one bit and gets {len(nets)} nets")
            return {pin: nets[0]} if nets and nets[0] else {}
        indices = sorted((int(key[len(pin) + 1:-1]) for key in macro if re.fullmatch(re.escape(pin) + r"\[\d+\]", key)), reverse=True)
        if not indices:
            raise CannotRun(f"{self.path}: {cell} has no pin {pin} ({name})")
        if len(nets) == 1 and nets[0] and len(indices) > 1:
            nets = [f"{nets[0]}[{index}]" for index in indices]
        if len(nets) not in (0, len(indices)):
            raise CannotRun(f"{self.path}: {name}.{pin} has {len(indices)} bits and gets {len(nets)} nets")
        return {f"{pin}[{index}]": net for index, net in zip(indices, nets) if net}


# ============================================================================
# Tracing
# ============================================================================

class Tracer:
    def __init__(self, netlist, blocks, scan_in, scan_out):
        self.netlist = netlist
        self.blocks = blocks
        self.scan_in = re.compile(re.escape(scan_in) + r"\[(\d+)\]")
        self.scan_out = re.compile(re.escape(scan_out) + r"\[\d+\]")
        self.drivers = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "INPUT":
                self.drivers[port] = (PORT, port)
            else:
                self.loads.setdefault(port, []).append((PORT, port))
        for name, pins in netlist.pins.items():
            macro = netlist.macros[netlist.cells[name]]
            for pin, net in pins.items():
                if macro.get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                elif macro.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    def directions(self, name):
        macro = self.netlist.macros[self.netlist.cells[name]]
        inputs = {pin for pin, direction in macro.items() if direction == "INPUT"}
        outputs = {pin for pin, direction in macro.items() if direction == "OUTPUT"}
        return inputs, outputs

    def is_scan_flop(self, name):
        return "SCD" in self.netlist.macros[self.netlist.cells[name]]

    def is_plain_flop(self, name):
        macro = self.netlist.macros[self.netlist.cells[name]]
        return {"CLK", "D", "Q"} <= set(macro) and "SCD" not in macro

    def repeater_output(self, name):
        """The output of a buffer (A to X) or an inverter (A to Y), and whether it inverts."""
        inputs, outputs = self.directions(name)
        if inputs != {"A"} or len(outputs) != 1 or not outputs <= {"X", "Y"}:
            return None, False
        pin = next(iter(outputs))
        return self.netlist.pins[name].get(pin), pin == "Y"

    def next_stops(self, net):
        """Scan flops' SCD pins, plain flops' D pins, block scan-in pins and scan-out ports behind a net and its repeaters."""
        stops, pending, seen = [], [(net, False)], set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if name == PORT:
                    if self.scan_out.fullmatch(pin):
                        stops.append(("port", pin, None, inverted))
                elif self.is_scan_flop(name):
                    if pin == "SCD":
                        stops.append(("flop", name, None, inverted))
                elif self.is_plain_flop(name):
                    if pin == "D":
                        stops.append(("flop", name, None, inverted))
                elif self.netlist.cells[name] in self.blocks:
                    if pin in self.blocks[self.netlist.cells[name]]:
                        stops.append(("block", name, pin, inverted))
                else:
                    output, inverts = self.repeater_output(name)
                    if output:
                        pending.append((output, inverted != inverts))
        return stops

    def clock_root(self, net):
        """The input port that feeds a clock net through buffers, inverters and clock gates."""
        for _ in range(MAX_DEPTH):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            if name == PORT:
                return pin
            inputs, outputs = self.directions(name)
            if "CLK" in inputs and "GCLK" in outputs:
                net = self.netlist.pins[name].get("CLK")
            elif len(inputs) == 1 and len(outputs) == 1 and pin in outputs:
                net = self.netlist.pins[name].get(next(iter(inputs)))
            else:
                return None
        return None

    def chain(self, port, visited, faults):
        index = int(self.scan_in.fullmatch(port)[1])
        net, length, plain, first, last, clocks = port, 0, 0, None, port, set()
        for _ in range(len(self.netlist.cells) + 1):
            stops = self.next_stops(net)
            if not stops:
                faults.append(f"FAIL chain {index}: breaks after {last}, which reaches no flop, block or scan-out port")
                return None
            if len(stops) > 1:
                names = ", ".join(sorted(stop[1] for stop in stops))
                faults.append(f"FAIL chain {index}: branches after {last} into {names}")
                return None
            kind, name, pin, inverted = stops[0]
            if inverted:
                faults.append(f"FAIL chain {index}: inverts from {last} to {name}, and the table holds no polarity")
                return None
            if kind == "port":
                if not length:
                    faults.append(f"FAIL chain {index}: {port} reaches {name} through no flop")
                    return None
                if len(clocks) != 1:
                    faults.append(f"FAIL chain {index}: clocked by {', '.join(sorted(map(str, clocks)))}")
                    return None
                return [str(index), clocks.pop(), str(length), str(plain), port, name, first, last]
            stop = name if kind == "flop" else f"{name}/{pin}"
            if stop in visited:
                faults.append(f"FAIL chain {index}: comes back to {stop}, already on chain {visited[stop]}")
                return None
            visited[stop] = index
            if kind == "flop":
                clocks.add(self.clock_root(self.netlist.pins[name].get("CLK")))
                first = first or name
                last = name
                length += 1
                plain += 0 if self.is_scan_flop(name) else 1
                net = self.netlist.pins[name].get("Q")
            else:
                row = self.blocks[self.netlist.cells[name]][pin]
                clocks.add(self.clock_root(self.netlist.pins[name].get(row["clock"])))
                first = first or f"{name}/{row['first']}"
                last = f"{name}/{row['last']}"
                length += row["length"]
                plain += row["plain"]
                net = self.netlist.pins[name].get(row["scan_out"])
            if net is None:
                faults.append(f"FAIL chain {index}: {last} drives no net")
                return None
        faults.append(f"FAIL chain {index}: no end found")
        return None

    def table(self):
        ports = sorted((port for port, direction in self.netlist.ports.items()
                        if direction == "INPUT" and self.scan_in.fullmatch(port)),
                       key=lambda port: int(self.scan_in.fullmatch(port)[1]))
        faults = []
        if not ports:
            faults.append("FAIL no scan-in port")
        visited, rows = {}, []
        for port in ports:
            row = self.chain(port, visited, faults)
            if row:
                rows.append(row)
        flops = [name for name in self.netlist.cells if self.is_scan_flop(name) or self.is_plain_flop(name)]
        loose = [name for name in flops if name not in visited]
        if loose:
            faults.append(f"FAIL {len(loose)} of {len(flops)} flops on no chain, {loose[0]} the first")
        return rows, faults, len(flops)


def layout(rows):
    widths = [max(len(row[column]) for row in [COLUMNS] + rows) for column in range(len(COLUMNS))]
    lines = ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in [COLUMNS] + rows]
    return NOTE + "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain table of a final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=TABLE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--output")
    options = parser.parse_args()

    try:
        macros = read_lef(options.lef)
        blocks = {}
        for entry in options.block:
            cell, _, path = entry.partition("=")
            if not path:
                raise CannotRun(f"--block {entry}: CELL=TABLE expected")
            blocks[cell] = read_table(path)
        netlist = Netlist(options.netlist, macros)
        rows, faults, flops = Tracer(netlist, blocks, options.scan_in, options.scan_out).table()
    except CannotRun as error:
        print(f"FAIL {error}")
        return 2

    for fault in faults:
        print(fault)
    if faults:
        return 1

    text = layout(rows)
    if options.output:
        Path(options.output).write_text(text)
    else:
        sys.stdout.write(text)
    lengths = sorted(int(row[2]) for row in rows)
    plain = sum(int(row[3]) for row in rows)
    print(f"PASS {netlist.module}: {len(rows)} chains over {sum(lengths)} flops ({flops} of its own, {plain} plain), "
          f"lengths {lengths[0]} to {lengths[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
