#!/usr/bin/env python3
"""Duty of every clock gate group in the workload, from sign-off's activity of the final netlist."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_gated  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INDEX = re.compile(r"\d+")


def read_activity(path):
    """Toggle rate per second and share of time high, by pin (instance.pin) or port."""
    activity = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        # The values are followed by the script that applies them.
        if line.startswith("foreach ") and activity:
            break
        match = ACTIVITY.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise ValueError(f"{path}: no activity")
    return activity


def group_of(gate):
    return INDEX.sub("*", gate.removesuffix(".u_cell"))


def clock_of(gate, inputs, instances, assigns, drivers):
    ports = sorted(name for kind, name in count_gated.trace_clock(
        instances[gate][1].get("CLK"), inputs, instances, assigns, drivers) if kind == "port")
    functional = [port for port in ports if port != "clk"]
    return functional[0] if functional else "clk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    args = parser.parse_args()
    try:
        inputs, instances, assigns = count_gated.read_netlist(args.netlist)
        drivers = count_gated.drivers_of(instances)
        _registers, _gated, _units, served, problems = count_gated.count(args.netlist)
        activity = read_activity(args.activity)
    except (count_gated.NetlistError, OSError, ValueError) as error:
        print(f"DUTY ERROR {error}")
        return 1
    if problems:
        print(f"DUTY ERROR untraced clocks, first {problems[0]}")
        return 1

    groups = {}
    missing = []
    for gate, registers in served.items():
        enable = activity.get(f"{gate}.GATE")
        clock = activity.get(f"{gate}.CLK")
        gated_clock = activity.get(f"{gate}.GCLK")
        if enable is None or clock is None or gated_clock is None:
            missing.append(gate)
            continue
        edges = gated_clock[0] / clock[0] if clock[0] else 0.0
        group = groups.setdefault(group_of(gate), {"gates": 0, "registers": 0, "duty": [], "edges": [],
                                                   "clock": clock_of(gate, inputs, instances, assigns, drivers)})
        group["gates"] += 1
        group["registers"] += registers
        group["duty"].append(enable[1])
        group["edges"].append(edges)
    if missing:
        print(f"DUTY ERROR no activity for {len(missing)} gates, first {missing[0]}")
        return 1

    print("DUTY group clock gates registers enable_high_mean edges_passed_mean edges_passed_max")
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["registers"]):
        print(f"DUTY {name} {group['clock']} {group['gates']} {group['registers']} "
              f"{sum(group['duty']) / len(group['duty']):.4f} {sum(group['edges']) / len(group['edges']):.4f} "
              f"{max(group['edges']):.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
