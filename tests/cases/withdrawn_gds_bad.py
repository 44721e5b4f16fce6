#!/usr/bin/env python3
# ============================================================================
# withdrawn_gds_bad.py : a GDS holding the withdrawn memory shape
# ============================================================================
"""Usage: withdrawn_gds_bad.py GDS

Writes library withdrawn_bad with a structure named after the withdrawn
2048x64 memory (one Metal1 box) and a top structure withdrawn_bad that
places it once, so the withdrawn count must find one structure and one
reference.
"""

import struct
import sys

WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Record types and their data types
HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB = 0x0002, 0x0102, 0x0206, 0x0305, 0x0400
BGNSTR, STRNAME, ENDSTR = 0x0502, 0x0606, 0x0700
BOUNDARY, SREF, LAYER, DATATYPE, XY, ENDEL, SNAME = 0x0800, 0x0A00, 0x0D02, 0x0E02, 0x1003, 0x1100, 0x1206

DATE = [2000, 1, 1, 0, 0, 0] * 2


def real8(value):
    """GDSII excess-64 base-16 real"""
    if value == 0:
        return bytes(8)
    sign = 0x80 if value < 0 else 0
    value = abs(value)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    mantissa = int(round(value * (1 << 56)))
    return bytes([sign | exponent]) + mantissa.to_bytes(7, "big")


def record(kind, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def longs(*values):
    return struct.pack(f">{len(values)}i", *values)


def structure(name, *elements):
    return record(BGNSTR, shorts(*DATE)) + record(STRNAME, name.encode()) + b"".join(elements) + record(ENDSTR)


def main(path):
    memory = structure(
        WITHDRAWN,
        record(BOUNDARY), record(LAYER, shorts(8)), record(DATATYPE, shorts(0)),
        record(XY, longs(0, 0, 10000, 0, 10000, 5000, 0, 5000, 0, 0)), record(ENDEL))
    top = structure(
        "withdrawn_bad",
        record(SREF), record(SNAME, WITHDRAWN.encode()), record(XY, longs(20000, 0)), record(ENDEL))
    data = (record(HEADER, shorts(600)) + record(BGNLIB, shorts(*DATE)) + record(LIBNAME, b"withdrawn_bad")
            + record(UNITS, real8(1e-3) + real8(1e-9)) + memory + top + record(ENDLIB))
    with open(path, "wb") as handle:
        handle.write(data)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
