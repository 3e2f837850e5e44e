#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import math
import os
import re
import sys
import tomllib

# LIMITS
# Shares of each clock's period, at every corner. Insertion delay counts from the tree's root, the core side of the
# clock pad, to the mean of the register clock pins.
MAX_SKEW_SHARE = 0.10
MAX_INSERTION_SHARE = 0.40
CLOCKS = ("clk", "link_clk", "spi_sclk")
# A register listed under [[timing.offset]] is clocked late on purpose. It is left out of the skew and insertion
# figures and judged against its own window, its lateness over the other registers' mean in ns: at the slow
# corner at least the ready register's floor and at most what its outgoing paths allow, at the fast corner late
# and within the hold that its input keeps.
OFFSET_WINDOW_NS = {"slow": (0.97, 2.2), "fast": (0.0, 1.2)}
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
            midpoint = (early + late) / 2
            entry[1][row["kind"]].append(midpoint if row["kind"] == "root" else (row["pin"], midpoint))
    return found


def read_offsets(configs):
    """Returns the register names listed under [[timing.offset]], which must be the same in every configuration."""
    lists = []
    for config in configs:
        with open(config, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("offset", [])
        names = set()
        for entry in entries:
            if not entry.get("reason") or not entry.get("name"):
                raise ValueError(f"{config}: an offset entry without names or reason")
            names.update(entry["name"])
        lists.append(names)
    if any(names != lists[0] for names in lists):
        raise ValueError(f"offset lists differ between {', '.join(configs)}")
    return sorted(lists[0]) if lists else []


def register_name(pin):
    """u_a.b$_DFF_PN0_/CLK -> u_a.b"""
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", pin.rsplit("/", 1)[0])


def check(paths, offsets=()):
    passed = failed = 0
    seen = set()
    offset_seen = set()
    for path in paths:
        for (clock, corner), (period, kinds) in sorted(read_latencies(path).items()):
            late = {}
            values = []
            for pin, value in kinds["sink"]:
                names = [name for name in offsets if fnmatch.fnmatchcase(register_name(pin), name)]
                if names:
                    late[pin] = (names[0], value)
                else:
                    values.append(value)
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
            mean = sum(values) / len(values)
            for pin, (name, value) in sorted(late.items()):
                offset_seen.add(name)
                if corner not in OFFSET_WINDOW_NS:
                    print(f"FAIL {clock} {corner} offset {pin}: no window for this corner")
                    failed += 1
                    continue
                low, high = OFFSET_WINDOW_NS[corner]
                ok = low <= value - mean <= high
                passed += ok
                failed += not ok
                print(f"{'PASS' if ok else 'FAIL'} {clock} {corner} offset {pin} late_ns {value - mean:.3f} "
                      f"window {low:.3f} to {high:.3f}")
    for clock in CLOCKS:
        if clock not in seen:
            print(f"FAIL {clock}: no register clock pins listed")
            failed += 1
    for name in offsets:
        if name not in offset_seen:
            print(f"FAIL offset {name}: no register clock pin matches")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def selftest(folder):
    """Every good_*.csv must pass and every bad_*.csv must fail. A case named *_offset_* is read with the offset
    list of the folder's offsets.toml."""
    passed = failed = 0
    cases = sorted(glob.glob(os.path.join(folder, "*.csv")))
    if not cases:
        print(f"no cases in {folder}")
        return 1
    for case in cases:
        expect_pass = os.path.basename(case).startswith("good_")
        try:
            offsets = read_offsets([os.path.join(folder, "offsets.toml")]) if "_offset_" in case else []
            result = check([case], offsets) == 0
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
    parser.add_argument("--offsets", nargs="+", default=[], metavar="CONFIG",
                        help="sign-off configurations whose [[timing.offset]] registers are clocked apart")
    parser.add_argument("--selftest", metavar="FOLDER")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.csv:
        parser.error("no latency file given")
    try:
        return check(args.csv, read_offsets(args.offsets))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
