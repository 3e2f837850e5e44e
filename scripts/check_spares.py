#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

from layout_def import PHYSICAL_MASTER, read_def, read_lef_sizes, row_height

MIN_SHARE = 0.02                    # spare gates over all instances
MAX_REACH_UM = 150.0                # from every cell to its nearest spare gate
SPARE_NAME = re.compile(r"spare_\d+_\d+$")
SPARE_TIE = re.compile(r"spare_\d+_tie\d+$")


def check(def_path, lef_paths):
    macros, sites = read_lef_sizes(lef_paths)
    units, rows, components = read_def(def_path)
    height_limit = row_height(rows, sites) * 1.01

    spares, cells = [], []
    counted = 0
    for name, master, x, y, status in components:
        if master not in macros:
            print(f"FAIL spares: master {master} of {name} is in no LEF")
            return 1
        if x is None:
            print(f"FAIL spares: {name} is not placed")
            return 1
        if PHYSICAL_MASTER.match(master):
            continue
        counted += 1
        width, height = macros[master]
        if height > height_limit:
            continue
        # Orientation can't move the centre of a single-height cell off its row, so the origin plus half
        # the size is close enough for a reach in the hundreds of microns.
        centre = (x / units + width / 2, y / units + height / 2)
        if SPARE_NAME.match(name):
            spares.append(centre)
        elif not SPARE_TIE.match(name):
            cells.append((name, centre))

    passed = failed = 0
    share = len(spares) / counted if counted else 0.0
    ok = share >= MIN_SHARE
    print(f"{'PASS' if ok else 'FAIL'} spares share {100 * share:.2f}% ({len(spares)} of {counted} instances), "
          f"at least {100 * MIN_SHARE:.0f}%")
    passed += ok
    failed += not ok

    # Spares are binned on a grid of the reach, so each cell looks only at its own bin and the eight around it.
    bins = {}
    for sx, sy in spares:
        bins.setdefault((int(sx // MAX_REACH_UM), int(sy // MAX_REACH_UM)), []).append((sx, sy))
    far = []
    worst = 0.0
    for name, (cx, cy) in cells:
        column, row = int(cx // MAX_REACH_UM), int(cy // MAX_REACH_UM)
        nearest = math.inf
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for sx, sy in bins.get((column + dx, row + dy), ()):
                    nearest = min(nearest, math.hypot(sx - cx, sy - cy))
        worst = max(worst, nearest)
        if nearest > MAX_REACH_UM:
            far.append((name, cx, cy))
    ok = bool(cells) and not far
    farthest = f"{worst:.1f} um" if math.isfinite(worst) else "none within reach"
    print(f"{'PASS' if ok else 'FAIL'} spares reach: {len(far)} of {len(cells)} cells lie over {MAX_REACH_UM:.0f} um "
          f"from a spare gate (farthest {farthest})")
    for name, cx, cy in far[:10]:
        print(f"    {name} at ({cx:.1f}, {cy:.1f})")
    passed += ok
    failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def selftest(folder, lef_paths):
    """Every good_*.def must pass and every bad_*.def must fail."""
    passed = failed = 0
    cases = sorted(glob.glob(os.path.join(folder, "*.def")))
    if not cases:
        print(f"no cases in {folder}")
        return 1
    for case in cases:
        try:
            result = check(case, lef_paths + glob.glob(os.path.join(folder, "*.lef"))) == 0
        except ValueError as error:
            print(f"error: {error}")
            result = False
        ok = result == os.path.basename(case).startswith("good_")
        print(f"{'PASS' if ok else 'FAIL'} case {os.path.basename(case)}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Share and reach of the spare gates.")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest, args.lef)
    if not args.def_path or not args.lef:
        parser.error("--def and --lef are needed")
    try:
        return check(args.def_path, args.lef)
    except (OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
