#!/usr/bin/env python3
"""Judge the report of flow/signoff/reset_paths.tcl: no path from either raw reset may reach a register
of the other clock domain, other than the first stage of a synchronizer.

Usage: own_reset_paths.py REPORT
"""
import re
import sys

RESET = re.compile(r"^reset (\S+) clock (\S+) data_pins (\d+) first_stages_left_out (\d+) paths (\d+)$")
PATH = re.compile(r"^path (\S+) -> (\S+) through (\S+)$")
TOTAL = re.compile(r"^total (\d+)$")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    resets = {}
    paths = []
    total = None
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if match := RESET.match(line):
                resets[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(5)))
            elif match := PATH.match(line):
                paths.append(match.groups())
            elif match := TOTAL.match(line):
                total = int(match.group(1))
            else:
                print(f"FAIL reset paths: line {number} not understood: {line}")
                return 1
    missing = {"fabric_rst_n", "array_rst_n"} - set(resets)
    if missing or total is None:
        print(f"FAIL reset paths: report incomplete (missing {sorted(missing) or 'total'})")
        return 1
    if total != len(paths) or total != sum(count for _, _, count in resets.values()):
        print(f"FAIL reset paths: report inconsistent ({total} total, {len(paths)} paths listed)")
        return 1
    for reset, (clock, pins, count) in sorted(resets.items()):
        if pins == 0:
            print(f"FAIL reset paths: no data pin of a {clock} register was searched")
            return 1
        print(f"{reset} into {clock} registers: {count} paths over {pins} data pins")
    if paths:
        for reset, end, through in paths[:20]:
            print(f"  {reset} -> {end} through {through}")
        print(f"FAIL reset paths: {total} paths from a raw reset into the other domain's registers")
        return 1
    print("PASS reset paths: each raw reset reaches the other domain only at a synchronizer's first stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
