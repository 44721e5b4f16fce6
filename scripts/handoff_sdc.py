#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : write and check the stand-alone hand-off SDC
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

CORNERS = ("slow", "typ", "fast")
NEAR_NS = 0.001
TIMEOUT_S = 3600

# Commands of the SDC standard that a hand-off file may hold
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_sense", "set_timing_derate", "set_units", "set_wire_load_model",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports",
}

# Messages of a timer that found no object for a name or pattern
UNMATCHED = re.compile(r"(not found|does nothing|no matches|matched no|unmatched)", re.IGNORECASE)
FAILED = re.compile(r"^(\[ERROR|Error)")


# ============================================================================
# Sessions
# ============================================================================

def pairs(values, option):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"handoff_sdc: {option} takes CORNER=FILE with a corner of {', '.join(CORNERS)}: {value}")
        found.setdefault(corner, []).append(path)
    return found


def session_env(args, corners, with_lef):
    env = dict(os.environ)
    env.update({
        "SDC_TOP": args.top,
        "SDC_NETLIST": args.netlist,
        "SDC_CORNERS": " ".join(corners),
        "SDC_WITH_LEF": "1" if with_lef else "0",
        "SDC_LEFS": " ".join(args.lef) if with_lef else "",
        "SDC_MEMORY_LIBS": " ".join(args.memory_libs),
    })
    libs = pairs(args.lib, "--lib")
    spefs = pairs(args.spef, "--spef")
    for corner in corners:
        env[f"SDC_LIBS_{corner}"] = " ".join(libs.get(corner, []))
        if len(spefs.get(corner, [])) != 1:
            sys.exit(f"handoff_sdc: one --spef {corner}=FILE is needed")
        env[f"SDC_SPEF_{corner}"] = spefs[corner][0]
    return env


def run(timer, script, log, env):
    """Runs one timing session; returns its exit status, or None after a time-out."""
    if timer == "openroad":
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-log", log, script]
        output = subprocess.DEVNULL
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", script]
        output = open(log, "w")
    try:
        return subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return None
    except OSError as error:
        with open(log, "a") as file:
            file.write(f"handoff_sdc: {error}\n")
        return 127
    finally:
        if output is not subprocess.DEVNULL:
            output.close()


# ============================================================================
# Writer
# ============================================================================

def write(args):
    os.makedirs(os.path.dirname(args.log_prefix) or ".", exist_ok=True)
    for source, pattern in args.sdc:
        if "%" not in pattern:
            sys.exit(f"handoff_sdc: the output {pattern} needs a % for the corner")
    jobs = [(source, pattern.replace("%", corner), corner) for source, pattern in args.sdc for corner in CORNERS]

    def one(job):
        source, output, corner = job
        env = session_env(args, (corner,), True)
        env["SDC_INPUT"] = source
        env["SDC_OUTPUT"] = output
        log = f"{args.log_prefix}{os.path.splitext(os.path.basename(output))[0]}.log"
        if os.path.exists(output):
            os.remove(output)
        return output, log, run("openroad", "scripts/handoff_sdc_write.tcl", log, env)

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for output, log, status in pool.map(one, jobs):
            with open(log, errors="replace") as file:
                lines = file.read().splitlines()
            for line in lines:
                if line.startswith("Handoff SDC:"):
                    print(line)
            if status != 0 or not os.path.exists(output):
                print("\n".join(lines[-20:]))
                print(f"FAIL {output} not written (session status {status}, log {log})")
                failures += 1
    return 1 if failures else 0


# ============================================================================
# File check
# ============================================================================

def commands(path):
    """Yields (line number, text) of each command, with continued lines joined."""
    with open(path) as file:
        lines = file.read().splitlines()
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        if text.strip() and not text.lstrip().startswith("#"):
            yield first, text.strip()


def file_faults(path):
    faults = []
    for number, text in commands(path):
        name = text.split()[0]
        where = f"{os.path.basename(path)}:{number}"
        if name == "source":
            faults.append(f"{where} sources a file: {text}")
            continue
        if name == "set" and re.fullmatch(r"set\s+sdc_version\s+[0-9.]+", text):
            continue
        if name not in SDC_COMMANDS:
            faults.append(f"{where} is no standard SDC command: {name}")
        if "$" in re.sub(r"\{[^{}]*\}", "", text):
            faults.append(f"{where} reads a variable")
        if "{*}" in text:
            faults.append(f"{where} expands a list")
        for query in re.findall(r"\[\s*([^\s\]]+)", re.sub(r"\{[^{}]*\}", "", text)):
            if query not in SDC_QUERIES:
                faults.append(f"{where} calls {query}")
        if re.search(r"(^|[\s{\"])/[A-Za-z]", text):
            faults.append(f"{where} names a path: {text}")
    return faults


def lost_comments(handoff_sdc, project_sdc):
    """Comments of the project's file, the reasons of its exceptions among them, missing from the hand-off."""
    with open(handoff_sdc) as file:
        kept = {line.strip() for line in file}
    lost = []
    banner = True
    with open(project_sdc) as file:
        for number, line in enumerate(file, 1):
            banner = banner and bool(line.strip())
            if not banner and line.strip().startswith("#") and line.strip() not in kept:
                lost.append(f"{os.path.basename(handoff_sdc)} lacks the comment of {os.path.basename(project_sdc)}:{number}")
    return lost


def reference_pins(path):
    pins = set()
    with open(path) as file:
        for line in file:
            for match in re.finditer(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+)\]", line):
                pins.add((match.group(1), match.group(2).strip("{}")))
    return sorted(pins)


# ============================================================================
# Comparison
# ============================================================================

def read_result(path):
    result = {"reference": {}, "slack": {}, "near": {}}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "reference":
                result["reference"][words[1]] = words[2]
            elif words[0] == "slack":
                key = tuple(words[1:4])
                result["slack"][key] = None if words[4] == "none" else (float(words[4]), words[5])
            elif words[0] == "near":
                result["near"].setdefault(tuple(words[1:4]), set()).add(words[5])
    return result


def session_faults(name, log, status, result):
    faults = []
    if status is None:
        faults.append(f"{name}: no result in {TIMEOUT_S} s")
    elif status != 0:
        faults.append(f"{name}: session ended with status {status} ({log})")
    if os.path.exists(log):
        with open(log, errors="replace") as file:
            for line in file:
                line = line.rstrip()
                if UNMATCHED.search(line) and re.search(r"warning|error", line, re.IGNORECASE):
                    faults.append(f"{name}: {line}")
                elif FAILED.match(line):
                    faults.append(f"{name}: {line}")
    else:
        faults.append(f"{name}: no log")
    if not os.path.exists(result):
        faults.append(f"{name}: no result")
    return faults


GROUPS = {"all": "all paths", "inputs": "from inputs", "outputs": "to outputs"}


def compare(mode, key, project, handoff):
    corner, check, group = key
    label = f"{mode} {check} at {corner}, {GROUPS[group]}"
    first, second = project["slack"].get(key), handoff["slack"].get(key)
    if first is None and second is None:
        return f"{label}: no path in either", None
    if first is None or second is None:
        return f"{label}: project {first}, hand-off {second}", f"{label}: a path in one file only"
    difference = (second[0] - first[0]) * 1000.0
    line = (f"{label}: project {first[0]:+.4f} ns at {first[1]}, hand-off {second[0]:+.4f} ns at {second[1]}, "
            f"{difference:+.3f} ps")
    fault = None
    if abs(difference) > NEAR_NS * 1000.0:
        fault = f"{label}: slack differs by {difference:+.3f} ps"
    elif first[1] != second[1] and not (first[1] in handoff["near"].get(key, set())
                                        and second[1] in project["near"].get(key, set())):
        fault = f"{label}: worst endpoint {second[1]} where the project file's is {first[1]}"
    return line, fault


def corner_file(pattern, corner):
    return pattern.replace("%", corner)


def check(args):
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    faults = []
    lines = []
    modes = [(name, handoff_sdc, project_sdc) for name, handoff_sdc, project_sdc in args.mode]

    # Files
    missing = False
    for name, handoff_sdc, project_sdc in modes:
        handoff_files = sorted({corner_file(handoff_sdc, corner) for corner in CORNERS})
        for path in (args.netlist, project_sdc, *handoff_files, *[value.partition("=")[2] for value in args.spef]):
            if not os.path.isfile(path):
                faults.append(f"{args.level} {name}: {path} is missing")
                missing = True
        for path in handoff_files:
            if os.path.isfile(path):
                faults += [f"{args.level} {name}: {fault}" for fault in file_faults(path)]
                if os.path.isfile(project_sdc):
                    faults += [f"{args.level} {name}: {fault}" for fault in lost_comments(path, project_sdc)]

    # Sessions, one corner each as in sign-off: the project file with its
    # port delays resolved on the layout, and the hand-off file of the corner
    sessions = []
    for name, handoff_sdc, project_sdc in modes:
        for corner in CORNERS:
            sessions.append((name, f"project_{corner}", (corner,), "openroad", project_sdc, True))
            sessions.append((name, f"handoff_{corner}", (corner,), "sta", corner_file(handoff_sdc, corner), False))

    def launch(session):
        name, role, corners, timer, sdc, project = session
        base = os.path.join(args.work, f"{args.level}_{name}_{role}")
        result = base + ".txt"
        log = base + ".log"
        for path in (result, log):
            if os.path.exists(path):
                os.remove(path)
        env = session_env(args, corners, timer == "openroad")
        env.update({"SDC_FILE": sdc, "SDC_PROJECT": "1" if project else "0", "SDC_RESULT": result})
        begun = time.time()
        status = run(timer, "scripts/handoff_sdc_timing.tcl", log, env)
        return session, log, result, status, time.time() - begun

    if not missing:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            finished = list(pool.map(launch, sessions))
    else:
        finished = []

    results = {}
    for session, log, result, status, seconds in finished:
        name, role = session[0], session[1]
        label = f"{args.level} {name} {role}"
        found = session_faults(label, log, status, result)
        faults += found
        if not found:
            results[(name, role)] = read_result(result)
        lines.append(f"session {label}: {seconds:.0f} s")

    # Comparisons at every corner: setup and hold, all paths and port paths
    for name, handoff_sdc, project_sdc in modes:
        lines.append("")
        lines.append(f"{args.level} {name}")
        for corner in CORNERS:
            project = results.get((name, f"project_{corner}"))
            handoff = results.get((name, f"handoff_{corner}"))
            if project:
                for clock, pin in sorted(project["reference"].items()):
                    lines.append(f"  reference {clock} at {corner}, project file: {pin}")
            path = corner_file(handoff_sdc, corner)
            if os.path.isfile(path):
                for clock, pin in reference_pins(path):
                    lines.append(f"  reference {clock} in {os.path.basename(path)}: {pin}")
            for check_name in ("setup", "hold"):
                for group in ("all", "inputs", "outputs"):
                    key = (corner, check_name, group)
                    if project and handoff:
                        line, fault = compare(name, key, project, handoff)
                        lines.append(("  FAIL " if fault else "  ") + line)
                        if fault:
                            faults.append(f"{args.level} {fault}")
                    else:
                        faults.append(f"{args.level} {name} {check_name} at {corner}, {GROUPS[group]}: not compared")

    lines.append("")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    seconds = time.time() - start
    if faults:
        lines.append(f"FAIL hand-off SDC of {args.level}: {len(faults)} faults, {seconds:.0f} s")
    else:
        lines.append(f"PASS hand-off SDC of {args.level}: {len(modes)} modes at {len(CORNERS)} corners within "
                     f"{NEAR_NS * 1000:.0f} ps, {seconds:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as file:
            file.write(text)
    return 1 if faults else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(prog="handoff_sdc.py")
    commands_parser = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        sub = commands_parser.add_parser(name)
        sub.add_argument("--top", required=True)
        sub.add_argument("--netlist", required=True)
        sub.add_argument("--lef", nargs="*", action="extend", default=[])
        sub.add_argument("--memory-libs", nargs="*", action="extend", default=[])
        sub.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
        sub.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    write_parser = commands_parser.choices["write"]
    write_parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("PROJECT_SDC", "OUTPUT"),
                              help="OUTPUT holds a % for the corner")
    write_parser.add_argument("--log-prefix", required=True)
    write_parser.add_argument("--jobs", type=int, default=2)
    check_parser = commands_parser.choices["check"]
    check_parser.add_argument("--level", required=True)
    check_parser.add_argument("--mode", nargs=3, action="append", required=True,
                              metavar=("NAME", "HANDOFF_SDC", "PROJECT_SDC"),
                              help="a % in HANDOFF_SDC stands for the corner")
    check_parser.add_argument("--work", required=True)
    check_parser.add_argument("--report")
    check_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
