#!/usr/bin/env python3
"""Distance from each clock gate to the registers it clocks, on the final layout."""
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
import count_gated  # noqa: E402
import gate_duty  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    try:
        design = check_floorplan.read_def(args.def_path)
        _registers, gated, _units, _served, problems = count_gated.count(args.netlist)
    except (count_gated.NetlistError, OSError, ValueError) as error:
        print(f"PLACEMENT ERROR {error}")
        return 1
    if problems:
        print(f"PLACEMENT ERROR untraced clocks, first {problems[0]}")
        return 1

    # DEF names escape the brackets that the netlist writes plainly.
    def location(name):
        component = design.components.get(name) or design.components.get(name.replace("[", "\\[").replace("]", "\\]"))
        if component is None or component[1] is None:
            raise KeyError(name)
        return component[1] / design.dbu, component[2] / design.dbu

    members = {}
    for register, gate in gated.items():
        members.setdefault(gate, []).append(register)
    groups = {}
    try:
        for gate, registers in members.items():
            points = [location(register) for register in registers]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            gate_x, gate_y = location(gate)
            span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
            group = groups.setdefault(gate_duty.group_of(gate), [])
            group.append((math.hypot(gate_x - x, gate_y - y), span))
    except KeyError as error:
        print(f"PLACEMENT ERROR no placed component {error}")
        return 1

    print("PLACEMENT group gates distance_mean_um distance_max_um span_mean_um span_max_um")
    for name, rows in sorted(groups.items(), key=lambda item: -len(item[1])):
        print(f"PLACEMENT {name} {len(rows)} {sum(r[0] for r in rows) / len(rows):.1f} {max(r[0] for r in rows):.1f} "
              f"{sum(r[1] for r in rows) / len(rows):.1f} {max(r[1] for r in rows):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
