#!/usr/bin/env python3
"""Check a hand-off GDS: one top cell, every referenced cell defined exactly once, no empty cell but the
allowed stubs, and every master of the DEF present.

The file is read as raw GDSII records, not through a layout database, because a reader that merges or
renames cells of the same name would hide a duplicate."""

import argparse
import hashlib
import re
import struct
import sys

STRNAME, ENDSTR, ENDEL, SNAME = 0x06, 0x07, 0x11, 0x12
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}


def read_structures(path):
    """Definitions in file order as (name, element count, content digest), and reference counts by name.
    The digest does not depend on the order of the elements."""
    definitions = []
    references = {}
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    name = None
    elements = 0
    digest = 0
    start = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {position}")
        if record == STRNAME:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            elements = 0
            digest = 0
        elif record == ENDSTR:
            if name is None:
                raise ValueError(f"ENDSTR without STRNAME at byte {position}")
            definitions.append((name, elements, digest))
            name = None
        elif record in ELEMENTS:
            elements += 1
            start = position
        elif record == ENDEL:
            element = hashlib.blake2b(data[start:position], digest_size=8).digest()
            digest = (digest + int.from_bytes(element, "big")) % (1 << 64)
        elif record == SNAME:
            child = data[position + 4:position + length].rstrip(b"\0").decode()
            references[child] = references.get(child, 0) + 1
        elif record == 0x04:
            return definitions, references
        position += length
    raise ValueError("no ENDLIB record: the file is cut short")


def def_masters(path):
    masters = set()
    inside = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        raise ValueError(f"{path} lists no components")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF whose masters must all be defined")
    parser.add_argument("--stub", nargs="*", default=[], help="cells that may be empty (abstract stubs)")
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks that must be defined and not empty")
    parser.add_argument("--same-as", nargs="*", default=[],
                        help="GDS files whose cells must appear here with the same content (a merged block's own)")
    parser.add_argument("--summary", help="file for the stubs found, for the manifest")
    args = parser.parse_args()

    try:
        definitions, references = read_structures(args.gds)
        masters = def_masters(args.def_file) if args.def_file else set()
        sources = {path: read_structures(path)[0] for path in args.same_as}
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL gds: {error}")
        return 1

    defined = {}
    empty = set()
    content = {}
    for name, elements, digest in definitions:
        defined[name] = defined.get(name, 0) + 1
        content[name] = digest
        if elements == 0:
            empty.add(name)

    faults = []
    duplicates = sorted(name for name, count in defined.items() if count > 1)
    if duplicates:
        faults.append(f"{len(duplicates)} cells defined more than once: {' '.join(duplicates[:10])}")
    missing = sorted(set(references) - set(defined))
    if missing:
        faults.append(f"{len(missing)} referenced cells not defined: {' '.join(missing[:10])}")
    absent = sorted(masters - set(defined))
    if absent:
        faults.append(f"{len(absent)} masters of the DEF not defined: {' '.join(absent[:10])}")
    tops = sorted(set(defined) - set(references))
    if tops != [args.top]:
        faults.append(f"top cells {' '.join(tops) or 'none'}, expected {args.top}")
    unexpected = sorted(empty - set(args.stub))
    if unexpected:
        faults.append(f"{len(unexpected)} empty cells: {' '.join(unexpected[:10])}")
    for block in args.block:
        if block not in defined or block in empty:
            faults.append(f"block {block} has no layout in the file")

    # A merge that keeps an existing cell in place of a block's cell of the same name changes the block
    for path, cells in sources.items():
        changed = sorted(name for name, _, digest in cells if name in content and content[name] != digest)
        lost = sorted(name for name, _, _ in cells if name not in content)
        if changed:
            faults.append(f"{len(changed)} cells differ from {path}: {' '.join(changed[:10])}")
        if lost:
            faults.append(f"{len(lost)} cells of {path} not defined: {' '.join(lost[:10])}")

    stubs = sorted(empty & set(args.stub))
    print(f"gds {args.gds}: {len(defined)} cells, {sum(references.values())} references, top {' '.join(tops)}")
    print(f"empty stubs: {' '.join(stubs) or 'none'}")
    for fault in faults:
        print(f"FAIL gds: {fault}")
    if faults:
        return 1
    if args.summary:
        with open(args.summary, "w") as summary:
            for stub in stubs:
                summary.write(f"{stub}\n")
    print("PASS gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
