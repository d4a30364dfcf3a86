#!/usr/bin/env python3
"""Hold a flow stage's timing summary to zero slack, and its router check to no marker, except where
signoff/pending lists the miss.

Each report gives setup_wns_ps and hold_wns_ps. A negative figure fails unless signoff/pending has the row
flow/LEVEL/setup or flow/LEVEL/hold, keys without a colon since they are the project's own. A router check
report (--drc LEVEL=FILE) has one 'violation type' line a marker, and any marker fails unless the row
flow/LEVEL/drc is listed. A listed row under which nothing fails is named, for removal.
"""

import argparse
import re
import sys
from pathlib import Path


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(setup_wns_ps|hold_wns_ps)\s+(-?[\d.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if key not in figures:
            raise ValueError(f"{path} has no {key}")
    return figures


def read_pending(path):
    rows = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc", action="append", default=[], help="LEVEL=REPORT of the router's check")
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT, for example mic_quad=build/mic_quad/clock.timing.rpt")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        failures = []
        for entry in args.reports:
            level, _, report = entry.partition("=")
            if not report:
                raise ValueError(f"not LEVEL=REPORT: {entry}")
            figures = read_summary(report)
            for check, key in (("setup", "setup_wns_ps"), ("hold", "hold_wns_ps")):
                row = f"flow/{level}/{check}"
                value = figures[key]
                listed = row in pending
                state = "listed" if listed and value < 0 else ("FAIL" if value < 0 else "ok")
                print(f"{level:12s} {check:6s} {value:9.1f} ps  {state}")
                if value < 0 and not listed:
                    failures.append(f"{row}: {value:.1f} ps, not in {args.pending}")
                if value >= 0 and listed:
                    print(f"NOTE: {row} is listed in {args.pending}, but nothing fails under it: remove the row")
        for entry in args.drc:
            level, _, report = entry.partition("=")
            if not report:
                raise ValueError(f"not LEVEL=REPORT: {entry}")
            markers = sum(1 for line in Path(report).read_text().splitlines() if line.startswith("violation type"))
            row = f"flow/{level}/drc"
            listed = row in pending
            state = "listed" if listed and markers else ("FAIL" if markers else "ok")
            print(f"{level:12s} drc    {markers:9d} markers  {state}")
            if markers and not listed:
                failures.append(f"{row}: {markers} router markers, not in {args.pending}")
            if not markers and listed:
                print(f"NOTE: {row} is listed in {args.pending}, but nothing fails under it: remove the row")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    for failure in failures:
        print(f"FAIL: {failure}")
    print("PASS" if not failures else f"FAIL: {len(failures)} slack checks failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
