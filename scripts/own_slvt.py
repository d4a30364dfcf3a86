#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, from its final DEF.

Seen to fail on a crafted input: own-slvt-bad makes every RVT and LVT cell of the quadrant's DEF its SLVT twin
in the build folder.
"""

import argparse
import sys

from own_def import ReadError, classify, level_paths, read_components, read_lef_sizes, spare_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs="+", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    args = parser.parse_args()

    failures = 0
    try:
        sizes = read_lef_sizes(args.lef)
        for level, path in level_paths(args.defs):
            cells, _ = classify(read_components(path), set(args.macros))
            if not cells:
                raise ReadError(f"{path} holds no standard cells")
            slvt = sum(1 for cell in cells if cell["master"].endswith("_SL"))
            share = 100.0 * slvt / len(cells)
            verdict = "pass" if share <= args.max_pct else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level}: {slvt} SLVT of {len(cells)} cells, {share:.1f}% (limit {args.max_pct:g}%) in {path}")

            # Any SLVT spare fails, because every spare is placed as RVT and only a swap past dont_touch changes one
            spares, groups = spare_cells(cells)
            missing = sorted({cell["master"] for cell in spares} - set(sizes))
            if missing:
                raise ReadError(f"no LEF size for {', '.join(missing[:5])}")
            spare_area = sum(sizes[cell["master"]][0] * sizes[cell["master"]][1] for cell in spares)
            spare_slvt = sum(1 for cell in spares if cell["master"].endswith("_SL"))
            verdict = "pass" if spare_slvt == 0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level} spares: {spare_slvt} SLVT of {len(spares)} spare cells in {len(groups)} groups, "
                  f"{spare_area:.1f} um2, counted in the share above")
    except (ReadError, OSError) as error:
        print(f"ERROR the check could not run: {error}")
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
