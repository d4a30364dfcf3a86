#!/usr/bin/env python3
"""Setup and hold slack of the flat block, quadrants inside, from one session for each mode and corner.

Seen to fail on a tighter limit: own-timing-bad judges the reports against a least slack of 5 ns
(--min-slack 5000), more than any period of either mode.
"""

import argparse
import sys

from own_flat import ReportError, read_reports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="*")
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that passes, ps")
    args = parser.parse_args()
    try:
        reports = read_reports(args.reports)
    except (ReportError, OSError) as error:
        print(f"ERROR the check could not run: {error}")
        return 2

    failures = 0
    print(f"{'mode':6} {'corner':6} {'cells':>7} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  (ps)")
    for report in reports:
        print(f"{report['mode']:6} {report['corner']:6} {report['cells']:7d} {report['setup_wns_ps']:10.1f} "
              f"{report['setup_tns_ps']:11.1f} {report['hold_wns_ps']:10.1f} {report['hold_tns_ps']:11.1f}")
    for report in reports:
        where = f"{report['mode']} {report['corner']}"
        if report["unannotated_nets"]:
            failures += 1
            print(f"FAIL parasitics {where}: {report['unannotated_nets']} loaded nets have no parasitics")
        for side in ("setup", "hold"):
            slack = report[f"{side}_wns_ps"]
            if slack < args.min_slack:
                failures += 1
                print(f"FAIL {side} {where}: WNS {slack:.1f} ps, TNS {report[f'{side}_tns_ps']:.1f} ps "
                      f"(least {args.min_slack:g} ps), paths in {report['path'][:-4]}.paths.rpt")
    print("PASS" if not failures else f"FAIL: {failures} of the flat timing figures missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
