#!/usr/bin/env python3
import argparse
import glob
import os
import sys

from layout_def import DECAP_MASTER, FILL_MASTER, read_def, read_lef_sizes, row_height

MIN_COVER = 0.75                    # share of the empty row area under decap


def check(def_path, lef_paths):
    macros, sites = read_lef_sizes(lef_paths)
    units, rows, components = read_def(def_path)
    if not rows:
        print(f"FAIL decap: {def_path} has no rows")
        return 1
    row_area = 0.0
    for site, x, y, count, step in rows:
        if site not in sites:
            print(f"FAIL decap: site {site} is in no LEF")
            return 1
        row_area += count * step / units * sites[site][1]

    height_limit = row_height(rows, sites) * 1.01
    cell_area = decap_area = 0.0
    for name, master, x, y, status in components:
        if master not in macros:
            print(f"FAIL decap: master {master} of {name} is in no LEF")
            return 1
        if x is None:
            print(f"FAIL decap: {name} is not placed")
            return 1
        width, height = macros[master]
        if height > height_limit:
            continue
        if DECAP_MASTER.match(master):
            decap_area += width * height
        elif not FILL_MASTER.match(master):
            cell_area += width * height

    empty = row_area - cell_area
    cover = decap_area / empty if empty > 0 else 0.0
    ok = empty > 0 and cover >= MIN_COVER
    print(f"{'PASS' if ok else 'FAIL'} decap cover {100 * cover:.1f}% of the empty row area "
          f"(decap {decap_area:.0f} um2, empty {empty:.0f} um2, rows {row_area:.0f} um2), at least {100 * MIN_COVER:.0f}%")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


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
    parser = argparse.ArgumentParser(description="Decap cover of the empty row area.")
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
        print(f"FAIL decap: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
