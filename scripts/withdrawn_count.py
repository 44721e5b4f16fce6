#!/usr/bin/env python3
# ============================================================================
# withdrawn_count.py : instances of the withdrawn memory macro
# ============================================================================
"""Usage: withdrawn_count.py NETLIST_DEF_OR_GDS...

Netlists may be flat or hierarchical Verilog, layouts DEF or GDSII, any of
them gzipped. A GDS file counts every structure and every reference whose
name holds the withdrawn shape's stem, so renamed copies count too.
Exit 0 when the count is 0, 1 when it is not, 2 when an input can't be read.
"""

import gzip
import re
import struct
import sys
from collections import Counter

WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
WITHDRAWN_STEM = re.compile(r"RM_IHPSG13_1P_2048x64", re.I)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
            "assign", "parameter", "localparam", "supply0", "supply1", "tri", "always",
            "initial", "generate", "endgenerate", "genvar", "function", "task", "begin", "end"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S | re.M)


def opener(path):
    return gzip.open if path.endswith(".gz") else open


def read_text(path):
    with opener(path)(path, "rt", errors="replace") as handle:
        return handle.read()


# ============================================================================
# GDSII
# ============================================================================

GDS_HEADER = b"\x00\x06\x00\x02"

HEADER  = 0x00
ENDLIB  = 0x04
BGNSTR  = 0x05
STRNAME = 0x06
SREF    = 0x0A
AREF    = 0x0B
SNAME   = 0x12
ELFLAGS = 0x26
PLEX    = 0x2F
ASCII   = 0x06


def is_gds(path):
    with opener(path)(path, "rb") as handle:
        return handle.read(4) == GDS_HEADER


def gds_name(data, offset, length, kind):
    if kind != ASCII:
        raise ValueError(f"name record at byte {offset} is not ASCII")
    return data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace")


def count_gds(path):
    with opener(path)(path, "rb") as handle:
        data = handle.read()
    structures = Counter()
    references = Counter()
    offset = 0
    previous = None
    reference = None
    while True:
        if offset + 4 > len(data):
            raise ValueError(f"truncated at byte {offset}, no ENDLIB")
        length, record, kind = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or offset + length > len(data):
            raise ValueError(f"bad record of {length} bytes at byte {offset} of {len(data)}")
        if previous is None and record != HEADER:
            raise ValueError("no HEADER record")

        if record == STRNAME:
            if previous != BGNSTR:
                raise ValueError(f"STRNAME without BGNSTR at byte {offset}")
            structures[gds_name(data, offset, length, kind)] += 1
        elif record == SNAME:
            if reference is None:
                raise ValueError(f"SNAME without SREF or AREF at byte {offset}")
            references[gds_name(data, offset, length, kind)] += 1
            reference = None
        elif previous == BGNSTR or (reference is not None and record not in (ELFLAGS, PLEX)):
            raise ValueError(f"record {record:#04x} where a name belongs at byte {offset}")

        if record in (SREF, AREF):
            reference = record
        offset += length
        previous = record
        if record == ENDLIB:
            break

    # Only zero padding to the end of the last block may follow
    if data[offset:].strip(b"\0"):
        raise ValueError(f"data after ENDLIB at byte {offset}")
    if not structures:
        raise ValueError("no structure")

    withdrawn = sorted(name for name in set(structures) | set(references) if WITHDRAWN_STEM.search(name))
    for name in withdrawn:
        print(f"{path}: {name}: {structures[name]} structures, {references[name]} references")
    found_structures = sum(structures[name] for name in withdrawn)
    found_references = sum(references[name] for name in withdrawn)
    print(f"{path}: {found_structures} structures and {found_references} references of "
          f"{WITHDRAWN_STEM.pattern}* in {sum(structures.values())} structures "
          f"and {sum(references.values())} references")
    return found_structures + found_references


def count_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    return len(re.findall(r"^\s*-\s+\S+\s+" + WITHDRAWN + r"\b", section.group(1), re.M))


def count_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    bodies = dict(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S))
    if not bodies:
        raise ValueError("no module")
    children = {}
    for name, body in bodies.items():
        statements = Counter()
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                statements[match.group(1)] += 1
        children[name] = statements

    memo = {}

    def total(name, trail=()):
        if name == WITHDRAWN:
            return 1
        if name not in children or name in trail:
            return 0
        if name not in memo:
            memo[name] = sum(count * total(child, trail + (name,)) for child, count in children[name].items())
        return memo[name]

    used = {child for statements in children.values() for child in statements}
    tops = [name for name in bodies if name not in used] or list(bodies)
    return sum(total(name) for name in tops)


def main(paths):
    if not paths:
        print("usage: withdrawn_count.py NETLIST_DEF_OR_GDS...", file=sys.stderr)
        return 2
    worst = 0
    for path in paths:
        try:
            if is_gds(path):
                count = count_gds(path)
            else:
                text = read_text(path)
                if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
                    count = count_def(text)
                else:
                    count = count_verilog(text)
                print(f"{path}: {count} instances of {WITHDRAWN}")
        except (OSError, ValueError, EOFError) as error:
            print(f"{path}: cannot read: {error}", file=sys.stderr)
            return 2
        worst = max(worst, 1 if count else 0)
    return worst


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
