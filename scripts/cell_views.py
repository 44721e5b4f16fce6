# ============================================================================
# cell_views.py : cell sizes from LEF, instances from netlists and DEF
# ============================================================================

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_lef(paths):
    """Area in um2 and LEF class of every macro, by name"""
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"area": None, "class": ""}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    unsized = sorted(name for name, cell in cells.items() if cell["area"] is None)
    if unsized:
        sys.exit(f"{' '.join(paths)}: no SIZE for {', '.join(unsized)}")
    if not cells:
        sys.exit(f"{' '.join(paths)}: no macro found")
    return cells


def read_netlist(path):
    """Master of every instance of a flat netlist, by instance name"""
    instances = {}
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.lstrip().startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            instances[match.group(2).lstrip("\\")] = match.group(1)
    if modules != 1:
        sys.exit(f"{path}: {modules} modules, one flat module expected")
    if not instances:
        sys.exit(f"{path}: no instance found")
    return instances


def read_def(path):
    """Master of every component of a DEF, by instance name"""
    instances = {}
    declared = None
    text = ""
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                text += line
    if declared is None:
        sys.exit(f"{path}: no COMPONENTS section")
    for component in text.split(";"):
        words = component.split()
        if len(words) < 3 or words[0] != "-":
            continue
        # DEF escapes brackets and other specials with a backslash, which the
        # netlists' escaped names don't carry
        instances[words[1].replace("\\", "")] = words[2]
    if len(instances) != declared:
        sys.exit(f"{path}: {len(instances)} components read, {declared} declared")
    return instances
