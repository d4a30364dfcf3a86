#!/usr/bin/env python3
"""Area of the hold buffers against the cell area of each level, from its final DEF.

Hold buffers are the instances whose name matches --pattern (repair names them hold<N>). The cell area counts
standard cells only, the spare cells included: taps, fill, decap and macros are left out of both figures.

Seen to fail on a tighter limit: own-hold-bad judges the quadrant against 0.5% on the command line.
"""

import argparse
import re
import sys

from own_def import ReadError, classify, level_paths, read_components, read_lef_sizes, spare_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pattern", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    failures = 0
    try:
        hold = re.compile(args.pattern)
        sizes = read_lef_sizes(args.lef)
        for level, path in level_paths(args.defs):
            cells, _ = classify(read_components(path), set(args.macros))
            missing = sorted({cell["master"] for cell in cells} - set(sizes))
            if missing:
                raise ReadError(f"no LEF size for {', '.join(missing[:5])}")
            if not cells:
                raise ReadError(f"{path} holds no standard cells")
            area = {cell["name"]: sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in cells}
            buffers = [name for name in area if hold.search(name)]
            hold_area = sum(area[name] for name in buffers)
            cell_area = sum(area.values())
            share = 100.0 * hold_area / cell_area
            verdict = "pass" if share < args.max_pct else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level}: {len(buffers)} hold buffers of {hold_area:.1f} um2 in {cell_area:.1f} um2 of cells, "
                  f"{share:.2f}% (under {args.max_pct:g}%) in {path}")

            spares, groups = spare_cells(cells)
            spare_area = sum(area[cell["name"]] for cell in spares)
            print(f"note {level} spares: {len(spares)} spare cells in {len(groups)} groups, {spare_area:.1f} um2 "
                  f"({100.0 * spare_area / cell_area:.2f}% of the cell area), counted in the cell area above")
    except (ReadError, OSError, re.error) as error:
        print(f"ERROR the check could not run: {error}")
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
