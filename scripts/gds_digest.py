#!/usr/bin/env python3
"""Print the SHA-256 of GDS files with their library and structure time stamps
set to zero, so that two builds of one layout can be compared."""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    stamps = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
            stamps += 1
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    if stamps == 0:
        raise ValueError(f"{path}: no library or structure header")
    return hashlib.sha256(data).hexdigest(), stamps


def main():
    status = 0
    for path in sys.argv[1:]:
        try:
            value, stamps = digest(path)
            print(f"{value}  {path}  ({stamps} time stamps zeroed)")
        except (OSError, ValueError) as error:
            print(f"GDS DIGEST FAIL {error}")
            status = 1
    return status if sys.argv[1:] else 1


if __name__ == "__main__":
    sys.exit(main())
