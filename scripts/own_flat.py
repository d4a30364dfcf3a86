"""Reader of the flat timing sessions' reports (flow/signoff/flat_timing.tcl)."""

from pathlib import Path


class ReportError(Exception):
    pass


def read_report(path):
    report = {"path": str(path), "quadrant_cells": {}, "clocks": {}, "slew": {}, "slew_limited": None}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("mode", "corner") and len(words) == 2:
                report[key] = words[1]
            elif key in ("cells", "unannotated_nets") and len(words) == 2:
                report[key] = int(words[1])
            elif key.endswith(("_wns_ps", "_tns_ps")) and len(words) == 2:
                report[key] = float(words[1])
            elif key == "quadrant_cells" and len(words) == 3:
                report["quadrant_cells"][words[1]] = int(words[2])
            elif key == "clock" and len(words) == 4 and words[2] == "registers":
                report["clocks"][words[1]] = {"registers": int(words[3])}
            elif key == "clock" and len(words) == 12:
                fields = dict(zip(words[2::2], words[3::2]))
                report["clocks"][words[1]] = {name: float(value) for name, value in fields.items()}
            elif key in ("latest", "earliest") and len(words) == 3:
                report["clocks"].setdefault(words[1], {})[key + "_pin"] = words[2]
            elif key == "clock_slew_limit" and words[1:] == ["none"]:
                report["slew_limited"] = False
            elif key == "clock_slew" and len(words) == 12:
                fields = dict(zip(words[2::2], words[3::2]))
                report["slew"][words[1]] = {name: (value if name == "worst_pin" else float(value))
                                            for name, value in fields.items()}
                report["slew_limited"] = True
            elif key == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: unread line: {line}") from None
    required = ["mode", "corner", "cells", "unannotated_nets", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
    missing = [key for key in required if key not in report]
    if not ended or missing or report["slew_limited"] is None or not report["clocks"]:
        raise ReportError(f"{path} is cut short or lacks {', '.join(missing) or 'its clock lines'}")
    return report


def read_reports(paths):
    if not paths:
        raise ReportError("no reports given")
    reports = [read_report(path) for path in paths]
    seen = set()
    for report in reports:
        key = (report["mode"], report["corner"])
        if key in seen:
            raise ReportError(f"two reports of mode {key[0]} at corner {key[1]}")
        seen.add(key)
    return reports
