#!/usr/bin/env python3
"""GDS stream with a fixed date"""

# The stream writer puts the time of writing into the library header and
# into every structure header, so two streams of one layout differ. This
# copy sets each of those dates to 2000-01-01 00:00:00, which makes the
# file a function of the layout alone.

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
FIXED_DATE = struct.pack(">6h", 2000, 1, 1, 0, 0, 0) * 2


def fix_dates(data):
    out = bytearray(data)
    position = 0
    headers = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"truncated record header at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + len(FIXED_DATE):
                raise ValueError(f"date record of {length} bytes at byte {position}")
            out[position + 4:position + length] = FIXED_DATE
            headers += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError("no ENDLIB record")
    if headers == 0:
        raise ValueError("no library or structure header")
    return bytes(out), headers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # Rewrite the dates and check that nothing else moved
    with open(args.source, "rb") as stream:
        data = stream.read()
    try:
        fixed, headers = fix_dates(data)
    except ValueError as error:
        print(f"gds_fixed_date: {args.source}: {error}", file=sys.stderr)
        return 1
    if len(fixed) != len(data):
        print(f"gds_fixed_date: {args.source}: length changed", file=sys.stderr)
        return 1
    with open(args.target, "wb") as stream:
        stream.write(fixed)
    digest = hashlib.sha256(fixed).hexdigest()
    print(f"GDS with fixed date: {args.target} ({headers} headers, sha256 {digest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
