#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

from layout_def import PHYSICAL_MASTER, read_def, read_def_nets, read_lef_pins, read_lef_sizes, row_height

MIN_SHARE = 0.02                    # spare gates over all instances
MAX_REACH_UM = 150.0                # from every cell to its nearest spare gate
SPARE_NAME = re.compile(r"spare_\d+_\d+$")
SPARE_TIE = re.compile(r"spare_\d+_tie\d+$")
TIE_MASTER = re.compile(r"sg13g2_tielo$")
DRIVING = ("OUTPUT", "INOUT")


def nearest_spare(bins, bounds, cx, cy):
    if not bins:
        return math.inf
    column, row = int(cx // MAX_REACH_UM), int(cy // MAX_REACH_UM)
    low_column, high_column, low_row, high_row = bounds
    last = max(column - low_column, high_column - column, row - low_row, high_row - row)
    nearest = math.inf
    for ring in range(last + 1):
        for dx in range(-ring, ring + 1):
            for dy in range(-ring, ring + 1):
                if max(abs(dx), abs(dy)) == ring:
                    for sx, sy in bins.get((column + dx, row + dy), ()):
                        nearest = min(nearest, math.hypot(sx - cx, sy - cy))
        if nearest <= ring * MAX_REACH_UM:
            break
    return nearest


def check(def_path, lef_paths):
    macros, sites = read_lef_sizes(lef_paths)
    pins = read_lef_pins(lef_paths)
    units, rows, components = read_def(def_path)
    nets = read_def_nets(def_path)
    height_limit = row_height(rows, sites) * 1.01

    # TIE NETS AND SPARE INPUTS
    # A tie net is known by its one driver, the output of a spare tie cell, and not by its name, which an ECO
    # net can carry as well.
    masters = {name: master for name, master, *_ in components}
    ties = {name for name, master in masters.items() if SPARE_TIE.match(name) and TIE_MASTER.match(master)}
    tie_nets = set()
    spare_nets = {}
    for net, connections in nets.items():
        drivers = []
        for instance, pin in connections:
            if SPARE_NAME.match(instance):
                spare_nets[instance, pin] = net
            if pins.get(masters.get(instance), {}).get(pin) in DRIVING:
                drivers.append(instance)
        if len(drivers) == 1 and drivers[0] in ties:
            tie_nets.add(net)

    spares, cells, used = [], [], []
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
            directions = pins.get(master, {})
            inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
            if not inputs:
                print(f"FAIL spares: master {master} of {name} has no input pin in the LEFs")
                return 1
            if None in directions.values():
                print(f"FAIL spares: a pin of master {master} has no direction in the LEFs")
                return 1
            open_pins = [pin for pin in inputs if (name, pin) not in spare_nets]
            if open_pins:
                print(f"FAIL spares: input {open_pins[0]} of {name} is in no net")
                return 1
            functional = [(pin, spare_nets[name, pin]) for pin in inputs if spare_nets[name, pin] not in tie_nets]
            if functional:
                used.append((name, master, x / units, y / units, functional))
                cells.append((name, centre))
            else:
                spares.append(centre)
        elif not SPARE_TIE.match(name):
            cells.append((name, centre))

    # USED SPARES
    print(f"spares used: {len(used)} of {len(used) + len(spares)} gates")
    for name, master, x, y, functional in used:
        inputs = ", ".join(f"{pin} on {net}" for pin, net in functional)
        print(f"    {name} {master} at ({x:.3f}, {y:.3f}), {inputs}")

    passed = failed = 0
    share = len(spares) / counted if counted else 0.0
    ok = share >= MIN_SHARE
    print(f"{'PASS' if ok else 'FAIL'} spares share {100 * share:.2f}% ({len(spares)} of {counted} instances), "
          f"at least {100 * MIN_SHARE:.0f}%")
    passed += ok
    failed += not ok

    # Spares are binned on a grid of the reach. A cell searches rings of bins around its own and stops once the
    # next ring lies farther than the nearest spare found, so the farthest cell gets its true distance.
    bins = {}
    for sx, sy in spares:
        bins.setdefault((int(sx // MAX_REACH_UM), int(sy // MAX_REACH_UM)), []).append((sx, sy))
    bin_columns = [column for column, row in bins] or [0]
    bin_rows = [row for column, row in bins] or [0]
    bounds = (min(bin_columns), max(bin_columns), min(bin_rows), max(bin_rows))
    far = []
    worst = 0.0
    for name, (cx, cy) in cells:
        nearest = nearest_spare(bins, bounds, cx, cy)
        worst = max(worst, nearest)
        if nearest > MAX_REACH_UM:
            far.append((name, cx, cy))
    ok = bool(cells) and not far
    farthest = f"{worst:.1f} um" if math.isfinite(worst) else "no free spare"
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
    parser = argparse.ArgumentParser(description="Share and reach of the spare gates whose inputs are still tied.")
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
