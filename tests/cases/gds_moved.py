#!/usr/bin/env python3
# ============================================================================
# gds_moved.py
# GDS copy with one coordinate moved by one unit
# ============================================================================

import struct
import sys

XY = 0x1003


def main():
    source, target = sys.argv[1:]
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            sys.exit("%s: bad record at byte %d" % (source, position))
        if kind == XY and position > len(data) // 2:
            x = struct.unpack(">i", data[position + 4:position + 8])[0]
            data[position + 4:position + 8] = struct.pack(">i", x + 1)
            with open(target, "wb") as stream:
                stream.write(data)
            print("%s: x at byte %d moved from %d to %d" % (target, position + 4, x, x + 1))
            return
        position += length
    sys.exit("%s has no coordinate record past its middle" % source)


if __name__ == "__main__":
    main()
