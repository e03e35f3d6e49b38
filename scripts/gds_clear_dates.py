#!/usr/bin/env python3
"""Set the creation and modification dates of a GDS library and its
structures to zero, in place, so that equal layouts give equal bytes."""

import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def clear_dates(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut short at byte {position}")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise SystemExit(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if record == 0x04:
            break
    if cleared == 0:
        raise SystemExit(f"{path}: no library or structure header found")
    with open(path, "wb") as stream:
        stream.write(data)
    print(f"{path}: dates cleared in {cleared} headers")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: gds_clear_dates.py FILE.gds")
    clear_dates(sys.argv[1])
