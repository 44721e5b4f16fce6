#!/usr/bin/env python3
# ============================================================================
# compare_manifests.py : two hand-off manifests, file by file
# ============================================================================

import argparse
import fnmatch
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+([0-9a-f]{64})$")


def read_manifest(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#") or line.split()[:3] == ["file", "bytes", "sha256"]:
                continue
            match = ROW.match(line)
            if not match:
                sys.exit(f"FAIL {path}:{number}: unparsed line '{line}'")
            name, size, digest = match.groups()
            if name in entries:
                sys.exit(f"FAIL {path}:{number}: {name} listed twice")
            entries[name] = (int(size), digest)
    if not entries:
        sys.exit(f"FAIL {path}: no file listed")
    return entries


def read_reasons(path):
    """File patterns and the reason why those files may differ"""
    reasons = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#") or line.split()[:2] == ["file", "reason"]:
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                sys.exit(f"FAIL {path}:{number}: {fields[0]} has no reason")
            if fields[0] in reasons:
                sys.exit(f"FAIL {path}:{number}: {fields[0]} listed twice")
            reasons[fields[0]] = fields[1]
    if not reasons:
        sys.exit(f"FAIL {path}: no reason listed")
    return reasons


def main():
    parser = argparse.ArgumentParser(description="Compare two hand-off manifests")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--same", action="append", default=[],
                        help="file pattern that must be equal in both (default: every file)")
    parser.add_argument("--reasons",
                        help="table of file patterns and reasons; every other file that differs fails, "
                             "and so does a file with a reason that is equal")
    arguments = parser.parse_args()

    old = read_manifest(arguments.old)
    new = read_manifest(arguments.new)
    patterns = arguments.same or ([] if arguments.reasons else ["*"])
    reasons = read_reasons(arguments.reasons) if arguments.reasons else {}
    failures = 0
    unexplained = 0
    stale = 0
    changed = 0
    used = set()

    print(f"{'file':<24} {'old bytes':>10} {'new bytes':>10}  result")
    for name in sorted(set(old) | set(new), key=lambda name: (list(old) + list(new)).index(name)):
        bound = any(fnmatch.fnmatch(name, pattern) for pattern in patterns)
        reason = next((pattern for pattern in reasons if fnmatch.fnmatch(name, pattern)), None)
        used.add(reason)
        if name not in old or name not in new:
            result = "only in " + ("new" if name not in old else "old")
        elif old[name] == new[name]:
            result = "equal"
        else:
            result = "different"
        changed += result != "equal" and not bound
        old_size = old[name][0] if name in old else "-"
        new_size = new[name][0] if name in new else "-"

        note = ""
        if bound and result != "equal":
            note = "  FAIL"
            failures += 1
        elif reason and result == "equal":
            note = "  FAIL equal, yet given a reason"
            stale += 1
        elif reason:
            note = ": " + reasons[reason]
        elif reasons and result != "equal":
            note = "  FAIL no reason given"
            unexplained += 1
        print(f"{name:<24} {old_size:>10} {new_size:>10}  {result}{note}")

    bound_count = sum(any(fnmatch.fnmatch(name, pattern) for pattern in patterns) for name in set(old) | set(new))
    if patterns and not bound_count:
        sys.exit("FAIL no file matches " + " ".join(patterns))

    status = 0
    for pattern in reasons:
        if pattern not in used:
            print(f"FAIL the reason for {pattern} matches no file")
            status = 1
    if failures:
        print(f"FAIL {failures} of {bound_count} files that must be equal differ")
        status = 1
    elif patterns:
        print(f"PASS {bound_count} files that must be equal are equal")
    if unexplained:
        print(f"FAIL {unexplained} of {changed} files that differ have no reason")
        status = 1
    if stale:
        print(f"FAIL {stale} of the files with a reason are equal")
        status = 1
    if reasons and not unexplained and not stale:
        print(f"PASS {changed} files that differ have a reason")
    return status


if __name__ == "__main__":
    sys.exit(main())
