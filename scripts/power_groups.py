#!/usr/bin/env python3
"""Sign-off power by group of cells, from the power run's per-instance table (instances.tsv)."""
import argparse
import csv
import re
import sys

# The first pattern that fits a cell's master or name gives its group.
GROUPS = [
    ("SRAMs", "master", re.compile(r"^RM_IHPSG13_")),
    ("pads", "master", re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")),
    ("clock gates", "master", re.compile(r"^sg13g2_s?lgcp_")),
    ("clock tree buffers and inverters", "name", re.compile(r"^clk(buf|inv|load)")),
    ("registers", "master", re.compile(r"^sg13g2_(s?dfrbp|dllrq)")),
    ("other logic", "master", re.compile(r"^sg13g2_")),
]
UNIT = re.compile(r"^(u_core\.u_[a-z_]+)")


def read(path):
    totals = {name: [0, 0.0] for name, _key, _pattern in GROUPS}
    registers = {}
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no instance")
    for row in rows:
        try:
            name, master, power = row["instance"], row["cell"], float(row["total_w"])
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: unparsed row {row}")
        for group, key, pattern in GROUPS:
            if pattern.match(master if key == "master" else name):
                totals[group][0] += 1
                totals[group][1] += power
                if group == "registers":
                    unit = UNIT.match(name)
                    unit = unit.group(1) if unit else "top"
                    figures = registers.setdefault(unit, [0, 0.0])
                    figures[0] += 1
                    figures[1] += power
                break
        else:
            raise ValueError(f"{path}: cell {name} ({master}) fits no group")
    return totals, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="LABEL=instances.tsv")
    args = parser.parse_args()
    runs = []
    try:
        for item in args.tables:
            label, path = item.split("=", 1)
            runs.append((label, *read(path)))
    except (OSError, ValueError) as error:
        print(f"POWER ERROR {error}")
        return 1
    print("POWER group " + " ".join(f"{label}_cells {label}_mW" for label, _t, _r in runs))
    for group, _key, _pattern in GROUPS:
        print(f"POWER {group.replace(' ', '_')} " + " ".join(f"{totals[group][0]} {1e3 * totals[group][1]:.2f}"
                                                            for _label, totals, _r in runs))
    print("POWER total " + " ".join(f"{sum(v[0] for v in totals.values())} "
                                    f"{1e3 * sum(v[1] for v in totals.values()):.2f}" for _l, totals, _r in runs))
    units = sorted({unit for _l, _t, registers in runs for unit in registers})
    for unit in units:
        print(f"POWER registers:{unit} " + " ".join(
            f"{registers.get(unit, [0, 0.0])[0]} {1e3 * registers.get(unit, [0, 0.0])[1]:.2f}"
            for _l, _t, registers in runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
