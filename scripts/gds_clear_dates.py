#!/usr/bin/env python3
"""Clear the dates that a GDSII stream carries, in place.

A GDSII writer stamps the library (BGNLIB) and every structure (BGNSTR) with the
time of writing, so two writes of the same layout differ in those bytes alone.
This sets each of those records' twelve date fields to zero, leaving every other
byte as it is, so that a layout written twice gives the same file and the same sum.

usage: gds_clear_dates.py FILE.gds
The file must be a whole stream: it has to start with HEADER and BGNLIB and end
with ENDLIB, and every record must lie inside the file, or nothing is written.
"""

import mmap
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATED = (BGNLIB, BGNSTR)
DATE_BYTES = 24  # two dates of six 2-byte integers each


def clear_dates(path):
    with open(path, "r+b") as stream:
        data = mmap.mmap(stream.fileno(), 0)
        try:
            size = len(data)
            offset = 0
            dated = []
            kinds = []
            while offset < size:
                if offset + 4 > size:
                    raise ValueError(f"record header cut off at byte {offset}")
                length = int.from_bytes(data[offset:offset + 2], "big")
                kind = data[offset + 2]
                if length < 4 or offset + length > size:
                    raise ValueError(f"record of {length} bytes at byte {offset} does not fit the file")
                if len(kinds) < 2:
                    kinds.append(kind)
                if kind in DATED:
                    if length != 4 + DATE_BYTES:
                        raise ValueError(f"date record of {length} bytes at byte {offset}")
                    dated.append(offset + 4)
                offset += length
                if kind == ENDLIB:
                    break
            else:
                raise ValueError("no ENDLIB record")
            if kinds != [HEADER, BGNLIB]:
                raise ValueError("the file does not start with HEADER and BGNLIB")
            if offset < size and any(data[offset:]):
                raise ValueError(f"{size - offset} bytes after ENDLIB that are not padding")
            for start in dated:
                data[start:start + DATE_BYTES] = bytes(DATE_BYTES)
            data.flush()
        finally:
            data.close()
    return len(dated)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.split("\n\n")[2])
    try:
        count = clear_dates(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {sys.argv[1]}: {error}")
    print(f"Cleared the dates of {count} records in {sys.argv[1]}")


if __name__ == "__main__":
    main()
