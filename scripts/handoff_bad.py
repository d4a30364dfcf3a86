#!/usr/bin/env python3
"""Bad copies of hand-off views, on which the hand-off checks must fail: a GDS without one cell's definition or
with one cell defined twice, and a Liberty model without the pins of one port group."""

import argparse
import re
import struct
import sys

STRNAME, ENDSTR, ENDLIB = 0x06, 0x07, 0x04


def structures(data):
    """Byte ranges of each structure, from BGNSTR to the end of ENDSTR, by name"""
    found = []
    position = 0
    start = None
    name = None
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if record == 0x05:
            start = position
        elif record == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
        elif record == ENDSTR:
            found.append((name, start, position + length))
        elif record == ENDLIB:
            break
        position += length
    return found


def gds_copy(source, target, cell, twice):
    with open(source, "rb") as stream:
        data = stream.read()
    ranges = [(start, end) for name, start, end in structures(data) if name == cell]
    if len(ranges) != 1:
        sys.exit(f"bad: {source} defines {cell} {len(ranges)} times")
    start, end = ranges[0]
    with open(target, "wb") as stream:
        stream.write(data[:end] + data[start:end] + data[end:] if twice else data[:start] + data[end:])


def liberty_without(source, target, prefix):
    opening = re.compile(r'^\s*(pin|bus)\s*\(\s*"?' + re.escape(prefix))
    removed = 0
    depth = 0
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if depth == 0 and opening.match(line):
                removed += 1
                depth = line.count("{") - line.count("}")
                continue
            if depth > 0:
                depth += line.count("{") - line.count("}")
                continue
            output.write(line)
    if not removed:
        sys.exit(f"bad: {source} has no {prefix} pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["drop-cell", "double-cell", "drop-pins"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name", help="the cell, or the prefix of the port group")
    args = parser.parse_args()
    if args.kind == "drop-pins":
        liberty_without(args.source, args.target, args.name)
    else:
        gds_copy(args.source, args.target, args.name, args.kind == "double-cell")


if __name__ == "__main__":
    main()
