#!/usr/bin/env python3
import argparse
import json
import sys

# The sensor's link clock stays at 10 ns in every grade, and the bench is started with +period_ns at the
# core clock's period, so each run gets the link period as its own setting.
GRADES = {"111": {"clk": 9.0}}
LINK_PERIOD_NS = 10


def main():
    parser = argparse.ArgumentParser(description="Design description of a speed grade, from design.json.")
    parser.add_argument("design", help="design.json of the specification's grade")
    parser.add_argument("grade", choices=sorted(GRADES))
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    periods = GRADES[args.grade]
    seen = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
            seen.add(clock["port"])
        if clock["port"] == "link_clk" and clock["period_ns"] != LINK_PERIOD_NS:
            sys.exit(f"link_clk is at {clock['period_ns']} ns in {args.design}, not the sensor's {LINK_PERIOD_NS} ns")
    missing = set(periods) - seen
    if missing:
        sys.exit(f"{args.design} has no clock {', '.join(sorted(missing))}")
    plusargs = design["bench"]["plusargs"]
    if any("link_period_ns" in run for run in plusargs):
        sys.exit(f"a bench run of {args.design} already sets the link period")
    design["bench"]["plusargs"] = [f"{run} +link_period_ns={LINK_PERIOD_NS}" for run in plusargs]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
