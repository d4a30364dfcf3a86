#!/usr/bin/env python3
"""Clock insertion and skew over the registers of all levels, and clock slew where the SDC limits it.

Insertion is the latest arrival at a register's clock pin after the clock's edge at the block's port, the port's
driving cell included. Skew is the spread of those late arrivals over all registers of the clock. Memories are
left out. Each corner is judged against the same limits, so the slow corner binds the insertion.

Seen to fail on a crafted input and on tighter limits: own-clock-bad times the fast corner with a copy of the
functional SDC that limits clock slew to 20 ps, and judges the reports against 100 ps of insertion and 10 ps
of skew.
"""

import argparse
import sys

from own_flat import ReportError, read_reports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    args = parser.parse_args()
    try:
        reports = read_reports(args.reports)
    except (ReportError, OSError) as error:
        print(f"ERROR the check could not run: {error}")
        return 2

    failures = []
    print(f"{'mode':6} {'corner':6} {'clock':11} {'registers':>9} {'quadrant':>9} {'insertion':>9} {'skew':>7} {'earliest':>8}  (ps)")
    for report in reports:
        where = f"{report['mode']} {report['corner']}"
        for name, clock in sorted(report["clocks"].items()):
            if not clock.get("registers"):
                failures.append(f"registers {where}: clock {name} reaches no register")
                continue
            print(f"{report['mode']:6} {report['corner']:6} {name:11} {clock['registers']:9.0f} "
                  f"{clock['quadrant_registers']:9.0f} {clock['insertion_ps']:9.1f} {clock['skew_ps']:7.1f} "
                  f"{clock['earliest_ps']:8.1f}")
            if clock["insertion_ps"] > args.max_insertion:
                failures.append(f"insertion {where} {name}: {clock['insertion_ps']:.1f} ps at {clock['latest_pin']} "
                                f"(limit {args.max_insertion:g})")
            if clock["skew_ps"] > args.max_skew:
                failures.append(f"skew {where} {name}: {clock['skew_ps']:.1f} ps, {clock['earliest_pin']} to "
                                f"{clock['latest_pin']} (limit {args.max_skew:g})")
        if not any(clock.get("quadrant_registers") for clock in report["clocks"].values()):
            failures.append(f"registers {where}: no quadrant register is clocked, so the levels are not joined")

    for report in reports:
        where = f"{report['mode']} {report['corner']}"
        if not report["slew_limited"]:
            print(f"note: the {report['mode']} SDC sets no clock slew limit, so clock slew is not measured ({report['corner']})")
        for name, slew in sorted(report["slew"].items()):
            print(f"{where} {name}: worst clock slew {slew['worst_ps']:.1f} ps at {slew['worst_pin']} over "
                  f"{slew['pins']:.0f} tree pins, limit {slew['limit_ps']:g} ps")
            if slew["over"] or slew["worst_ps"] > slew["limit_ps"]:
                failures.append(f"clock slew {where} {name}: {slew['over']:.0f} pins over {slew['limit_ps']:g} ps, "
                                f"worst {slew['worst_ps']:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    print("PASS" if not failures else f"FAIL: {len(failures)} of the clock figures missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
