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


# A digest list holds lines of a digest and a path, as sha256sum writes
# them. Each file is checked against its line.
def check(listing):
    try:
        with open(listing) as stream:
            lines = [line for line in stream.read().splitlines() if line.strip()]
    except OSError as error:
        print("FAIL  can't read %s: %s" % (listing, error.strerror))
        return 1
    if not lines:
        print("FAIL  %s holds no digest" % listing)
        return 1
    failed = 0
    for line in lines:
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            print("FAIL  %s: unparsed line '%s'" % (listing, line))
            failed = 1
            continue
        expected, path = words
        try:
            found = digest(path)
        except (OSError, ValueError) as error:
            print("FAIL  %s" % error)
            failed = 1
            continue
        if found == expected:
            print("%s: OK" % path)
        else:
            print("%s: FAILED, digest %s" % (path, found))
            failed = 1
    return failed


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        sys.exit(check(sys.argv[2]))
    if len(sys.argv) < 2 or sys.argv[1].startswith("-"):
        print("usage: gds_digest.py GDS ... | gds_digest.py --check LIST")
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
