#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the dates of its library and structures set to
zero, so that two streams of the same layout written at different times match.
Prints the digest, the record count and the file name."""
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    sha = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            sys.exit(f"gds_digest.py: {path}: truncated record header at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            sys.exit(f"gds_digest.py: {path}: bad record length {length} at byte {at}")
        record = bytearray(data[at:at + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_digest.py: {path}: date record of {length} bytes at byte {at}")
            record[4:28] = bytes(24)
        sha.update(record)
        records += 1
        at += length
        if kind == 0x04:
            break
    else:
        sys.exit(f"gds_digest.py: {path}: no ENDLIB record")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    for path in sys.argv[1:]:
        value, records = digest(path)
        print(f"{value} {records} {path}")


if __name__ == "__main__":
    main()
