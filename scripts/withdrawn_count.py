#!/usr/bin/env python3
# ============================================================================
# withdrawn_count.py : instances of the withdrawn memory macro
# ============================================================================
"""Usage: withdrawn_count.py NETLIST_OR_DEF...

Netlists may be flat or hierarchical Verilog, layouts DEF, either gzipped.
Exit 0 when the count is 0, 1 when it is not, 2 when an input can't be read.
"""

import gzip
import re
import sys
from collections import Counter

WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
            "assign", "parameter", "localparam", "supply0", "supply1", "tri", "always",
            "initial", "generate", "endgenerate", "genvar", "function", "task", "begin", "end"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", re.S | re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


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
        print("usage: withdrawn_count.py NETLIST_OR_DEF...", file=sys.stderr)
        return 2
    worst = 0
    for path in paths:
        try:
            text = read_text(path)
            if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
                count = count_def(text)
            else:
                count = count_verilog(text)
        except (OSError, ValueError, EOFError) as error:
            print(f"{path}: cannot read: {error}", file=sys.stderr)
            return 2
        print(f"{path}: {count} instances of {WITHDRAWN}")
        worst = max(worst, 1 if count else 0)
    return worst


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
