#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_dates_cases.py    Test streams for scripts/gds_zero_dates.py
# ----------------------------------------------------------------------
#
# Writes into OUTDIR a small GDSII stream with dates set (good.gds), the
# same stream with every date cleared (good.expected), and three broken
# streams that the script must refuse: cut inside a record (truncated),
# without ENDLIB (noendlib) and with a BGNSTR record two bytes short
# (shortdate).

import os
import sys


def record(kind, payload=b""):
    return (4 + len(payload)).to_bytes(2, "big") + kind.to_bytes(2, "big") + payload


def words(*values):
    return b"".join(v.to_bytes(2, "big") for v in values)


DATE = words(2026, 12, 24, 8, 30, 15) * 2
ZERO = bytes(24)


def stream(date, short=False, endlib=True):
    body = record(0x0002, words(600))                      # HEADER
    body += record(0x0102, date)                           # BGNLIB
    body += record(0x0206, b"LIB\0")                       # LIBNAME
    body += record(0x0305, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a51"))  # UNITS
    body += record(0x0502, date[:-2] if short else date)   # BGNSTR
    body += record(0x0606, b"TOP\0")                       # STRNAME
    body += record(0x0800)                                 # BOUNDARY
    body += record(0x0D02, words(1))                       # LAYER
    body += record(0x0E02, words(0))                       # DATATYPE
    points = [0, 0, 10, 0, 10, 10, 0, 10, 0, 0]
    body += record(0x1003, b"".join(p.to_bytes(4, "big") for p in points))  # XY
    body += record(0x1100)                                 # ENDEL
    body += record(0x0700)                                 # ENDSTR
    if endlib:
        body += record(0x0400)                             # ENDLIB
    return body


def main(outdir):
    os.makedirs(outdir, exist_ok=True)
    good = stream(DATE)
    cases = {
        "good.gds": good,
        "good.expected": stream(ZERO),
        "truncated.gds": good[:len(good) // 2 + 1],
        "noendlib.gds": stream(DATE, endlib=False),
        "shortdate.gds": stream(DATE, short=True),
    }
    for name, data in cases.items():
        with open(os.path.join(outdir, name), "wb") as handle:
            handle.write(data)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
