#!/usr/bin/env python3
"""Digest of a level's base layout: every DEF component's name, master, status, location and orientation."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

KINDS = ("cells", "fillers", "macros", "spares", "taps")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class DigestError(Exception):
    pass


def read_components(path):
    """Design name, DEF units and one sorted line per component, in DEF units"""
    text = Path(path).read_text()
    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^\s*COMPONENTS (\d+) ;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
    if not design or not units or not section:
        raise DigestError(f"{path} has no DESIGN, UNITS or COMPONENTS section")
    lines = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise DigestError(f"unread component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            lines.append((name, master, *place.groups()))
        elif "+ UNPLACED" in rest or "+" not in rest:
            lines.append((name, master, "UNPLACED", "-", "-", "-"))
        else:
            raise DigestError(f"unread placement of {name} in {path}: {rest[:80]}")
    if len(lines) != int(section.group(1)):
        raise DigestError(f"{path} declares {section.group(1)} components and lists {len(lines)}")
    lines.sort()
    return design.group(1), units.group(1), [" ".join(line) for line in lines]


def kind(line):
    name, master = line.split()[:2]
    if name.startswith("spare_"):
        return "spares"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fillers"
    if KIT_CELL.search(master):
        return "cells"
    return "macros"


def digest(path, tools):
    """Lines of the digest file: tools, design, then counts and sha256 by kind and of all"""
    tools = " ".join(tools.split())
    if not tools:
        raise DigestError("the tool versions are empty")
    design, units, lines = read_components(path)
    by_kind = {name: [] for name in KINDS}
    for line in lines:
        by_kind[kind(line)].append(line)
    output = [f"tools {tools}", f"design {design}", f"def_units {units}", f"components {len(lines)}"]
    for name in KINDS:
        text = "".join(line + "\n" for line in by_kind[name])
        output.append(f"{name} {len(by_kind[name])} sha256 {hashlib.sha256(text.encode()).hexdigest()}")
    text = "".join(line + "\n" for line in lines)
    output.append(f"sha256 {hashlib.sha256(text.encode()).hexdigest()}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the level's DEF")
    parser.add_argument("--tools", required=True, help="versions of the tools that made the layout")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="write the digest")
    action.add_argument("--check", metavar="FILE", help="compare with a written digest")
    args = parser.parse_args()
    try:
        lines = digest(args.def_file, args.tools)
        lines.insert(0, "# Base layout digest, written by scripts/layout_digest.py (make digests); do not edit. Components sorted by name, then name, master, status, x, y, orientation")
        if args.write:
            Path(args.write).write_text("\n".join(lines) + "\n")
            print(f"digest: {lines[4]}, {lines[-1]} written to {args.write}")
            return 0
        committed = Path(args.check).read_text().splitlines()
    except (DigestError, OSError, ValueError) as error:
        print(f"FAIL  digest could not be made: {error!r}")
        return 1
    differing = [(number, old, new) for number, (old, new) in enumerate(zip(committed, lines), 1) if old != new]
    if len(committed) != len(lines):
        differing.append((min(len(committed), len(lines)) + 1, f"{len(committed)} lines", f"{len(lines)} lines"))
    if differing:
        print(f"FAIL  {args.def_file} differs from {args.check}, lines differing: {len(differing)}")
        for number, old, new in differing[:4]:
            print(f"  line {number} committed: {old}")
            print(f"  line {number} rebuilt:   {new}")
        return 1
    print(f"PASS  {args.def_file} matches {args.check}: {lines[4]}, {lines[-1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
