#!/usr/bin/env python3
"""MD5 of a GDS file with the dates of its library and structure records set to zero, so that two streams of
one layout written at different times give the same digest."""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    md5 = hashlib.md5()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            sys.exit(f"{path}: bad record at byte {at}")
        record = data[at:at + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        md5.update(record)
        at += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return md5.hexdigest()


for name in sys.argv[1:]:
    print(digest(name), name)
