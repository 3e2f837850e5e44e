#!/usr/bin/env python3
"""Group the repair-cell table of flow/repair_cells.tcl into classes of net, for the run records.

Each root net is put in the first class that fits it: scan_en, the resets (most loads RESET_B), tie nets,
nets into the SRAMs, SRAM read data, the scan-in ports, and then other logic nets by their count of loads.
Prints a reStructuredText list-table with the cells of each kind of repair in each class.

  repair_table.py REPAIR_CSV [REPAIR_CSV ...]   one column group for each file, in order
"""
import csv
import sys

KINDS = ["rebuffer", "fanout", "load_slew", "max_cap", "remap", "hold"]


def net_class(row):
    pins = {}
    for item in row["sink_pins"].split():
        name, _, count = item.rpartition(":")
        pins[name] = pins.get(name, 0) + int(count)
    sinks = max(sum(pins.values()), 1)
    pin_names = {name.split("/")[-1] for name in pins}
    driver = row["root_driver"]
    if sum(count for name, count in pins.items() if name.endswith("/SCE")) > sinks / 2:
        return "scan_en tree"
    if sum(count for name, count in pins.items() if name.endswith("/RESET_B")) > sinks / 2:
        return "tie or reset" if driver.startswith("sg13g2_tie") else "reset trees"
    if driver.startswith("sg13g2_tie"):
        return "tie nets"
    if driver.startswith("RM_IHPSG13_"):
        return "SRAM read data"
    if any(name.startswith("RM_IHPSG13_") for name in pins):
        return "into SRAMs"
    if driver == "sg13g2_IOPadIn":
        return "input pads"
    if sinks <= 8:
        return "logic, up to 8 loads"
    if sinks < 24:
        return "logic, 9 to 23 loads"
    return "logic, 24 loads or more"


CLASSES = ["scan_en tree", "reset trees", "tie or reset", "tie nets", "into SRAMs", "SRAM read data", "input pads",
           "logic, up to 8 loads", "logic, 9 to 23 loads", "logic, 24 loads or more"]


def table(path):
    counts = {name: {kind: 0 for kind in KINDS} for name in CLASSES}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            name = net_class(row)
            for item in row["by_kind"].split():
                kind, _, count = item.rpartition(":")
                if kind not in counts[name]:
                    raise SystemExit(f"{path}: unknown kind {kind}")
                counts[name][kind] += int(count)
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    tables = [table(path) for path in sys.argv[1:]]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - nets")
    for path in sys.argv[1:]:
        for kind in ["setup and design repair", "hold"]:
            print(f"     - {kind} ({path.rsplit('/', 1)[-1]})")
    totals = [[0, 0] for _ in tables]
    for name in CLASSES:
        if not any(sum(t[name].values()) for t in tables):
            continue
        print(f"   * - {name}")
        for index, counts in enumerate(tables):
            repair = sum(v for k, v in counts[name].items() if k != "hold")
            hold = counts[name]["hold"]
            totals[index][0] += repair
            totals[index][1] += hold
            print(f"     - {repair:,}")
            print(f"     - {hold:,}")
    print("   * - all")
    for repair, hold in totals:
        print(f"     - {repair:,}")
        print(f"     - {hold:,}")


if __name__ == "__main__":
    main()
