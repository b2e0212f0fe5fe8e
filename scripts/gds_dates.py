#!/usr/bin/env python3
"""Clears the library and structure dates of a GDS file in place.

The stream writer stamps the time of writing into every BGNLIB and BGNSTR
record, so two merges of the same layout give different files, and sign-off
then takes the second for a layout that no run has judged. With the dates
cleared, the same layout always gives the same bytes.
"""

import mmap
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def clear_dates(path):
    cleared = 0
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        size = len(data)
        offset = 0
        while offset + 4 <= size:
            length = int.from_bytes(data[offset:offset + 2], "big")
            record = int.from_bytes(data[offset + 2:offset + 4], "big")
            if length < 4 or offset + length > size:
                raise SystemExit(f"{path}: bad record of {length} bytes at offset {offset}")
            if record in (BGNLIB, BGNSTR):
                if length != 28:
                    raise SystemExit(f"{path}: date record of {length} bytes at offset {offset}")
                if any(data[offset + 4:offset + 28]):
                    data[offset + 4:offset + 28] = bytes(24)
                    cleared += 1
            offset += length
            if record == ENDLIB:
                break
        else:
            raise SystemExit(f"{path}: no ENDLIB record")
        data.flush()
        data.close()
    return cleared


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_dates.py FILE.gds...")
    for path in sys.argv[1:]:
        print(f"{path}: dates cleared in {clear_dates(path)} records")


if __name__ == "__main__":
    main()
