#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : a netlist copy with some output ports made wires
# ============================================================================
"""Usage: drop_ports.py NETLIST COPY PORT...

Fails if a port is not an output of the netlist.
"""

import re
import sys


def drop(text, port):
    header = re.compile(r"(\bmodule\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
    found = False

    def strip_header(match):
        nonlocal found
        names = [name.strip() for name in match.group(2).split(",")]
        kept = [name for name in names if name != port]
        found |= len(kept) != len(names)
        return match.group(1) + ",\n    ".join(kept) + match.group(3)

    text = header.sub(strip_header, text)
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, flags=re.M)
    if not found or not count:
        raise ValueError(f"output port {port} not found")
    return text


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, copy, ports = argv[0], argv[1], argv[2:]
    with open(source) as handle:
        text = handle.read()
    try:
        for port in ports:
            text = drop(text, port)
    except ValueError as error:
        print(f"{source}: {error}", file=sys.stderr)
        return 1
    with open(copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
