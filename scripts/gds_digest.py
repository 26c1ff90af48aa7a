#!/usr/bin/env python3
# ============================================================================
# gds_digest.py
# SHA-256 of a GDS stream without its dates
# ============================================================================

import hashlib
import struct
import sys

# Library and structure headers carry the time of writing.
DATED = (0x0102, 0x0502)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut off at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        sha.update(record)
        position += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise ValueError("%s: no end of library" % path)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_digest.py GDS ...")
        sys.exit(2)
    failed = 0
    for path in sys.argv[1:]:
        try:
            print("%s  %s" % (digest(path), path))
        except (OSError, ValueError) as error:
            print("FAIL  %s" % error)
            failed = 1
    sys.exit(failed)


if __name__ == "__main__":
    main()
