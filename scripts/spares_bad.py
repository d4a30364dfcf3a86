#!/usr/bin/env python3
"""Bad copies of a DEF for the spare and digest checks: a spare cell or another cell moved, or a spare output joined."""

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"^(\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+.*)$", re.M)


def site_width(text):
    steps = re.findall(r"^\s*ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
    if not steps:
        sys.exit("bad: the DEF has no rows")
    return int(min(steps, key=int))


def move(text, wanted):
    """The DEF with the first component that wanted() accepts moved east by one site, and its name"""
    step = site_width(text)
    for match in PLACE.finditer(text):
        if wanted(match.group(2), match.group(3)):
            moved = f"{match.group(1)}{int(match.group(4)) + step}{match.group(5)}"
            return text[:match.start()] + moved + text[match.end():], match.group(2)
    sys.exit("bad: no component to move")


def connect(text, instance, pin):
    """The DEF with the pin added to the first net of the design that is not a spare tie net, and that net's name"""
    nets = re.search(r"^\s*NETS \d+ ;\n", text, re.M)
    if not nets:
        sys.exit("bad: the DEF has no NETS section")
    for match in re.finditer(r"^(\s*- (\S+) )(\( \S+ \S+ \))", text[nets.end():], re.M):
        if not match.group(2).startswith("spare_") and not match.group(3).startswith("( PIN "):
            at = nets.end() + match.end(1)
            return text[:at] + f"( {instance} {pin} ) " + text[at:], match.group(2)
    sys.exit("bad: no net to join")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["move-spare", "connect-output", "move-cell"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", nargs=2, default=["spare_g00_nand0", "Y"], metavar=("INSTANCE", "PIN"),
                        help="spare output for connect-output")
    args = parser.parse_args()
    text = Path(args.source).read_text()
    if args.kind == "move-spare":
        text, name = move(text, lambda name, master: name.startswith("spare_") and "_tie" not in name)
        print(f"bad: {name} moved east by one site")
    elif args.kind == "move-cell":
        text, name = move(text, lambda name, master: not name.startswith("spare_")
                          and not master.startswith(("TAPCELL", "FILLER")) and master.endswith("_R"))
        print(f"bad: {name} moved east by one site")
    else:
        if f"- {args.pin[0]} " not in text:
            sys.exit(f"bad: no component {args.pin[0]}")
        text, net = connect(text, *args.pin)
        print(f"bad: {args.pin[0]} {args.pin[1]} joined to {net}")
    Path(args.target).write_text(text)


if __name__ == "__main__":
    main()
