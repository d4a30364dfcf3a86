#!/usr/bin/env python3
"""Slack by quadrant port group, from the sessions of flow/signoff/port_groups.tcl."""

import argparse
import re
import sys
from pathlib import Path

GROUP_LINE = re.compile(
    r"group (?P<group>\S+) (?P<direction>input|output) pins (?P<pins>\d+) endpoints (?P<endpoints>\d+)"
    r"(?: negative (?P<negative>\d+) worst_ps (?P<worst>-?\d+\.\d+) from (?P<start>\S+) to (?P<end>\S+))?$")
HEADER = {"level": ("quad", "top"), "mode": ("func", "shift"), "corner": ("SS", "FF"), "check": ("setup", "hold")}
CHECK_OF_CORNER = {"SS": "setup", "FF": "hold"}


class ReportError(Exception):
    pass


def read_report(path):
    report = {"path": str(path), "groups": {}}
    ended = False
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        match = GROUP_LINE.match(line)
        if words[0] in HEADER and len(words) == 2 and words[1] in HEADER[words[0]]:
            report[words[0]] = words[1]
        elif words[0] == "unannotated_nets" and len(words) == 2 and words[1].isdigit():
            report["unannotated_nets"] = int(words[1])
        elif match and (int(match["endpoints"]) == 0) == (match["worst"] is None):
            key = (match["group"], match["direction"])
            if key in report["groups"]:
                raise ReportError(f"{path}:{number}: {key[0]} {key[1]} given twice")
            report["groups"][key] = {
                "pins": int(match["pins"]),
                "endpoints": int(match["endpoints"]),
                "negative": int(match["negative"] or 0),
                "worst": None if match["worst"] is None else float(match["worst"]),
                "start": match["start"],
                "end": match["end"],
            }
        elif words == ["end"]:
            ended = True
        else:
            raise ReportError(f"{path}:{number}: unread line: {line}")
    missing = [key for key in (*HEADER, "unannotated_nets") if key not in report]
    if not ended or missing or not report["groups"]:
        raise ReportError(f"{path} is cut short or lacks {', '.join(missing) or 'its group lines'}")
    if report["check"] != CHECK_OF_CORNER[report["corner"]]:
        raise ReportError(f"{path}: {report['check']} at {report['corner']}, where the table takes "
                          f"{CHECK_OF_CORNER[report['corner']]}")
    if report["unannotated_nets"]:
        raise ReportError(f"{path}: {report['unannotated_nets']} loaded nets have no parasitics")
    return report


def check_reports(reports, untimed, copies):
    by_key = {}
    for report in reports:
        key = (report["level"], report["mode"], report["corner"])
        if key in by_key:
            raise ReportError(f"{report['path']} repeats {' '.join(key)} of {by_key[key]['path']}")
        by_key[key] = report
    for mode in sorted({report["mode"] for report in reports}):
        wanted = [(level, mode, corner) for level in HEADER["level"] for corner in HEADER["corner"]]
        absent = [" ".join(key) for key in wanted if key not in by_key]
        if absent:
            raise ReportError(f"no report of {', '.join(absent)}")
        groups = by_key[("quad", mode, "SS")]["groups"]
        for key in wanted:
            report = by_key[key]
            if set(report["groups"]) != set(groups):
                raise ReportError(f"{report['path']} holds other groups than {by_key[('quad', mode, 'SS')]['path']}")
            for (group, direction), entry in report["groups"].items():
                expected = groups[(group, direction)]["pins"] * (copies if key[0] == "top" else 1)
                if entry["pins"] != expected:
                    raise ReportError(f"{report['path']}: {group} {direction} has {entry['pins']} pins, "
                                      f"not {expected}")
                named = f"{key[0]}:{group}:{direction}" in untimed
                if entry["endpoints"] == 0 and not named:
                    raise ReportError(f"{report['path']}: {group} {direction} has no timed path")
                if entry["endpoints"] and named:
                    raise ReportError(f"{report['path']}: {group} {direction} is named untimed but has "
                                      f"{entry['endpoints']} endpoints")
    return by_key


def cell(entry):
    if entry["endpoints"] == 0:
        return "no path"
    miss = f" ({entry['negative']} miss)" if entry["negative"] else ""
    return f"{entry['worst']:+.2f}{miss}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--untimed", action="append", default=[], help="LEVEL:GROUP:DIRECTION known to have no path")
    parser.add_argument("--copies", type=int, default=4, help="quadrant copies at the top")
    args = parser.parse_args()
    try:
        by_key = check_reports([read_report(path) for path in args.reports], set(args.untimed), args.copies)
    except ReportError as error:
        print(f"ERROR the port group table could not be made: {error}")
        return 2

    columns = [("quad", "SS"), ("quad", "FF"), ("top", "SS"), ("top", "FF")]
    print(f"{'group':8} {'dir':6} {'mode':5} {'quad setup SS':>14} {'quad hold FF':>14} "
          f"{'top setup SS':>14} {'top hold FF':>14}  (ps)")
    for mode in HEADER["mode"]:
        if ("quad", mode, "SS") not in by_key:
            continue
        for group, direction in by_key[("quad", mode, "SS")]["groups"]:
            cells = [cell(by_key[(level, mode, corner)]["groups"][(group, direction)]) for level, corner in columns]
            print(f"{group:8} {direction:6} {mode:5} " + " ".join(f"{text:>14}" for text in cells))

    print()
    for key, report in by_key.items():
        for (group, direction), entry in report["groups"].items():
            if entry["endpoints"]:
                print(f"{' '.join(key)} {group} {direction}: {entry['endpoints']} endpoints, worst "
                      f"{entry['worst']:+.2f} ps from {entry['start']} to {entry['end']}")
            else:
                print(f"{' '.join(key)} {group} {direction}: {entry['pins']} pins, no timed path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
