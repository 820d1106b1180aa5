#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_sums.py    Sums of layouts, with the GDS write times left out
# ----------------------------------------------------------------------

import hashlib
import pathlib
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
DATED_RECORDS = {0x0102, 0x0502}


def gds_sum(path):
    """Sum of a GDS stream with the dates of its library and cells zeroed."""
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: layout_sums.py FILE...")
    status = 0
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        try:
            if path.suffix == ".gds":
                print(f"{gds_sum(path)}  {name} (dates left out)")
            else:
                print(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
        except (OSError, ValueError) as error:
            print(f"ERROR {error}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
