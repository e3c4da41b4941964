#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_zero_dates.py    Clear the dates of a GDSII stream in place
# ----------------------------------------------------------------------
#
# KLayout's stream writer, as the flow's def2stream.py calls it, stamps
# the library and every structure with the time of writing, so a layout
# streamed again from the same database differs in its bytes. Sign-off
# matches a partition's run to the top by the hash of the partition's
# GDS, so a second stream of an unchanged partition would no longer
# match. This sets the twelve date words of BGNLIB and BGNSTR to zero,
# as KLayout does with its gds2_write_timestamps option off, and leaves
# every other byte as it is.
#
# Usage: gds_zero_dates.py FILE...
# It stops with an error, and leaves the file unchanged, on a record
# shorter than its header, a record that runs past the end of the file,
# a date record of the wrong length, or a stream without ENDLIB.

import mmap
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_BYTES = 24


def date_offsets(data):
    """Offsets of the date words of every BGNLIB and BGNSTR record"""
    offsets = []
    position = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise ValueError(f"record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        if position + length > size:
            raise ValueError(f"record of {length} bytes at byte {position} runs past the end ({size})")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            offsets.append(position + 4)
        if kind == ENDLIB:
            return offsets
        position += length
    raise ValueError("no ENDLIB record")


def zero_dates(path):
    with open(path, "r+b") as handle:
        with mmap.mmap(handle.fileno(), 0) as data:
            offsets = date_offsets(data)
            if not offsets:
                raise ValueError("no BGNLIB record")
            zeros = bytes(DATE_BYTES)
            for offset in offsets:
                data[offset:offset + DATE_BYTES] = zeros
            data.flush()
    return len(offsets)


def main(paths):
    if not paths:
        print("usage: gds_zero_dates.py FILE...", file=sys.stderr)
        return 2
    for path in paths:
        try:
            count = zero_dates(path)
        except (OSError, ValueError) as error:
            print(f"{path}: {error}", file=sys.stderr)
            return 1
        print(f"{path}: {count} dates cleared")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
