#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import sys

# LIMITS
# Shares of each clock's period, at every corner. Insertion delay counts from the tree's root, the core side of the
# clock pad, to the mean of the register clock pins.
MAX_SKEW_SHARE = 0.10
MAX_INSERTION_SHARE = 0.40
CLOCKS = ("clk", "link_clk", "spi_sclk")
HEADER = ["clock", "corner", "period_ns", "kind", "pin", "early_ns", "late_ns"]


def read_latencies(path):
    """Returns {(clock, corner): (period, {kind: [latency]})}, each latency the midpoint of early and late arrival."""
    found = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames != HEADER:
            raise ValueError(f"{path}: unexpected header {rows.fieldnames}")
        for number, row in enumerate(rows, start=2):
            try:
                period = float(row["period_ns"])
                early, late = float(row["early_ns"]), float(row["late_ns"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: unreadable line {row}")
            if not all(math.isfinite(value) for value in (period, early, late)):
                raise ValueError(f"{path}:{number}: arrival or period not finite {row}")
            if row["kind"] not in ("root", "sink"):
                raise ValueError(f"{path}:{number}: unknown kind {row['kind']}")
            entry = found.setdefault((row["clock"], row["corner"]), (period, {"root": [], "sink": []}))
            entry[1][row["kind"]].append((early + late) / 2)
    return found


def check(paths):
    passed = failed = 0
    seen = set()
    for path in paths:
        for (clock, corner), (period, kinds) in sorted(read_latencies(path).items()):
            values = kinds["sink"]
            if len(kinds["root"]) != 1 or not values:
                print(f"FAIL {clock} {corner}: {len(kinds['root'])} roots and {len(values)} register clock pins listed")
                failed += 1
                continue
            seen.add(clock)
            skew = max(values) - min(values)
            insertion = sum(values) / len(values) - kinds["root"][0]
            for name, value, limit in (("skew", skew, MAX_SKEW_SHARE * period),
                                       ("insertion", insertion, MAX_INSERTION_SHARE * period)):
                ok = value <= limit
                passed += ok
                failed += not ok
                print(f"{'PASS' if ok else 'FAIL'} {clock} {corner} {name}_ns {value:.3f} limit {limit:.3f} "
                      f"(registers {len(values)}, latency {min(values):.3f} to {max(values):.3f})")
    for clock in CLOCKS:
        if clock not in seen:
            print(f"FAIL {clock}: no register clock pins listed")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def selftest(folder):
    """Every good_*.csv must pass and every bad_*.csv must fail."""
    passed = failed = 0
    cases = sorted(glob.glob(os.path.join(folder, "*.csv")))
    if not cases:
        print(f"no cases in {folder}")
        return 1
    for case in cases:
        expect_pass = os.path.basename(case).startswith("good_")
        try:
            result = check([case]) == 0
        except ValueError as error:
            print(f"error: {error}")
            result = False
        ok = result == expect_pass
        print(f"{'PASS' if ok else 'FAIL'} case {os.path.basename(case)}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion delay at the register clock pins.")
    parser.add_argument("csv", nargs="*", help="latency files written by flow/clock_latency.tcl")
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.csv:
        parser.error("no latency file given")
    try:
        return check(args.csv)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
