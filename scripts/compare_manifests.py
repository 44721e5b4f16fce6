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


def main():
    parser = argparse.ArgumentParser(description="Compare two hand-off manifests")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--same", action="append", default=[],
                        help="file pattern that must be equal in both (default: every file)")
    arguments = parser.parse_args()

    old = read_manifest(arguments.old)
    new = read_manifest(arguments.new)
    patterns = arguments.same or ["*"]
    failures = 0

    print(f"{'file':<24} {'old bytes':>10} {'new bytes':>10}  result")
    for name in sorted(set(old) | set(new), key=lambda name: (list(old) + list(new)).index(name)):
        bound = any(fnmatch.fnmatch(name, pattern) for pattern in patterns)
        if name not in old or name not in new:
            result = "only in " + ("new" if name not in old else "old")
        elif old[name] == new[name]:
            result = "equal"
        else:
            result = "different"
        old_size = old[name][0] if name in old else "-"
        new_size = new[name][0] if name in new else "-"
        failed = bound and result != "equal"
        failures += failed
        print(f"{name:<24} {old_size:>10} {new_size:>10}  {result}{'  FAIL' if failed else ''}")

    bound_count = sum(any(fnmatch.fnmatch(name, pattern) for pattern in patterns) for name in set(old) | set(new))
    if not bound_count:
        sys.exit("FAIL no file matches " + " ".join(patterns))
    if failures:
        print(f"FAIL {failures} of {bound_count} files that must be equal differ")
        return 1
    print(f"PASS {bound_count} files that must be equal are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
