#!/usr/bin/env python3
"""Clear the modification and access dates of a GDSII file in place, so that a layout written
twice from the same database gives the same bytes."""
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def clear_dates(data):
    out = bytearray(data)
    position = 0
    cleared = 0
    while position < len(out):
        if position + 4 > len(out):
            raise ValueError(f"truncated record header at byte {position}")
        length, kind = struct.unpack(">HH", out[position:position + 4])
        if length < 4 or position + length > len(out):
            raise ValueError(f"bad record length {length} at byte {position}")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            out[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    if cleared == 0:
        raise ValueError("no library or structure header found")
    return bytes(out), cleared


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_fixed_dates.py FILE.gds")
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = handle.read()
    try:
        cleared, count = clear_dates(data)
    except ValueError as error:
        sys.exit(f"{path}: {error}")
    if cleared != data:
        with open(path, "wb") as handle:
            handle.write(cleared)
    print(f"{path}: dates cleared in {count} headers")


if __name__ == "__main__":
    main()
