#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the time stamps of its library and structures set to zero.

The stream writer stamps the time of writing into every BGNLIB and BGNSTR record, so two builds of
the same layout differ in those bytes alone. This digest compares the rest.
"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    stamped = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: {path} ends inside a record header at byte {offset}")
        length, record = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: {path} holds a record of length {length} at byte {offset}")
        if record in (BGNLIB, BGNSTR):
            data[offset + 4:offset + length] = bytes(length - 4)
            stamped += 1
        offset += length
        if record == ENDLIB:
            break
    else:
        sys.exit(f"gds_digest: {path} has no ENDLIB record")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), stamped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        value, stamped = digest(path)
        print(f"{value}  {path}  ({stamped} time stamps zeroed)")


if __name__ == "__main__":
    main()
