#!/usr/bin/env python3
"""Count a layout's cells by origin, and hold the counts to the project's targets.

Each component of the DEF gets one origin, by its master and its name:

  physical      fill, decap, antenna diodes, pad fillers, corners and bond pads
  spares        the spare groups and their ties (spare_*)
  scan          lockup latches and their ties (scan_lockup*)
  clock tree    the tree builder's buffers and inverters (clkbuf*, clkinv*, clkload*), and the delay cells on
                the ready register's clock branch (ready_delay*)
  hold          hold repair (hold*)
  repair        setup and design repair (rebuffer*, fanout*, load_slew*, max_cap*, remap*, split*, clone*)
  ties          every other tie cell
  synthesis     an instance of the synthesized netlist, under its own name

A component that fits none of these stops the count, and so does a DEF or netlist that cannot be read. Areas
leave out the SRAMs and the pads. Two more figures come from the nets: tie cells whose net reaches an SRAM pin, and antenna diodes on a net that a tie
cell drives, where a diode protects nothing.

  count_cells.py --def final.def --netlist synth.v [--lef F ...] [--max NAME=N ...] [--csv OUT]
  count_cells.py --selftest tests/cases/cells
"""
import argparse
import csv
import os
import re
import sys

ORIGINS = ["synthesis", "clock tree", "repair", "hold", "ties", "scan", "spares", "physical"]
PHYSICAL_MASTERS = re.compile(r"^(sg13g2_(fill|decap|antennanp|Filler|Corner)|bondpad_)")
TIE_MASTERS = re.compile(r"^sg13g2_tie(hi|lo)$")
DIODE_MASTER = "sg13g2_antennanp"
NAME_ORIGINS = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^scan_lockup"), "scan"),
    (re.compile(r"^(clk(buf|inv|load)|ready_delay)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold"),
    (re.compile(r"^(rebuffer|fanout|fanout_tree|load_slew|max_cap|remap|split|clone)\d"), "repair"),
]
SRAM_MASTERS = re.compile(r"^RM_IHPSG13_")
# Standard-cell area leaves out the SRAMs, the pads and the physical cells but for the antenna diodes, as
# sign-off's cell area does.
NOT_STDCELL = re.compile(r"^(RM_IHPSG13_|sg13g2_IOPad)")


class CountError(Exception):
    pass


def def_name(text):
    """A DEF name with its escapes taken out, as the netlist spells it."""
    return text.replace("\\", "")


def read_def(path):
    """Components as {name: master} and nets as {name: [(instance, pin), ...]}."""
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                if len(fields) < 3:
                    raise CountError(f"{path}: component line not understood: {stripped[:80]}")
                components[def_name(fields[1])] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    fields = stripped.split(None, 2)
                    current = def_name(fields[1])
                    nets[current] = []
                    rest = fields[2] if len(fields) > 2 else ""
                elif current is not None and not stripped.startswith("+"):
                    rest = stripped
                else:
                    if stripped.startswith("+"):
                        current = None
                    continue
                ended = rest.rstrip().endswith(";") or "+" in rest
                # Routing after a '+' holds coordinate pairs, which are no pins.
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                    nets[current].append((def_name(instance), pin))
                if ended:
                    current = None
    if not components:
        raise CountError(f"{path}: no COMPONENTS section")
    if not nets:
        raise CountError(f"{path}: no NETS section")
    return components, nets


def read_netlist(path):
    """Instance names of a structural Verilog netlist."""
    names = set()
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
    for master, name in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise CountError(f"{path}: no instance found")
    return names


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = float(fields[1]) * float(fields[3])
    return sizes


def origin_of(name, master, synthesized):
    if PHYSICAL_MASTERS.match(master):
        return "physical"
    for pattern, origin in NAME_ORIGINS:
        if pattern.match(name):
            return origin
    if TIE_MASTERS.match(master):
        return "ties"
    if name in synthesized:
        return "synthesis"
    raise CountError(f"component {name} ({master}) has no known origin")


def count(def_path, netlist_path, lef_paths):
    components, nets = read_def(def_path)
    synthesized = read_netlist(netlist_path)
    sizes = read_sizes(lef_paths)
    counts = {origin: 0 for origin in ORIGINS}
    stdcell_area = 0.0
    areas = {origin: 0.0 for origin in ORIGINS}
    masters = {}
    for name, master in components.items():
        origin = origin_of(name, master, synthesized)
        counts[origin] += 1
        if lef_paths:
            if master not in sizes:
                raise CountError(f"no LEF size for {master}")
            if not NOT_STDCELL.match(master):
                areas[origin] += sizes[master]
                if origin != "physical" or master == DIODE_MASTER:
                    stdcell_area += sizes[master]
        masters.setdefault(origin, {}).setdefault(master, 0)
        masters[origin][master] += 1

    sram_ties = set()
    tie_diodes = 0
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if inst in components and TIE_MASTERS.match(components[inst])]
        if not drivers:
            continue
        if any(inst in components and SRAM_MASTERS.match(components[inst]) for inst, pin in pins):
            sram_ties.update(inst for inst in drivers if origin_of(inst, components[inst], synthesized) == "ties")
        tie_diodes += sum(1 for inst, pin in pins if components.get(inst) == DIODE_MASTER)
    figures = {
        "setup_design_hold": counts["repair"] + counts["hold"],
        "sram_ties": len(sram_ties),
        "tie_diodes": tie_diodes,
        "diodes": sum(1 for master in components.values() if master == DIODE_MASTER),
        "cells_without_physical": sum(counts[o] for o in ORIGINS if o != "physical"),
    }
    if lef_paths:
        figures["stdcell_area_um2"] = round(stdcell_area)
    return counts, areas, figures, masters


def report(counts, areas, figures, with_area, out):
    print("CELLS origin count" + (" area_um2" if with_area else ""), file=out)
    for origin in ORIGINS:
        line = f"CELLS {origin.replace(' ', '_')} {counts[origin]}"
        if with_area:
            line += f" {areas[origin]:.1f}"
        print(line, file=out)
    for name, value in figures.items():
        print(f"CELLS {name} {value}", file=out)


def check_limits(figures, limits):
    failures = []
    for item in limits:
        name, _, value = item.partition("=")
        if name not in figures:
            raise CountError(f"no figure {name} to hold to {value}")
        if figures[name] > int(value):
            failures.append(f"{name} {figures[name]} over its target {value}")
    return failures


def run(args, out=sys.stdout):
    counts, areas, figures, _ = count(args.def_file, args.netlist, args.lef or [])
    report(counts, areas, figures, bool(args.lef), out)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["origin", "cells", "area_um2"])
            for origin in ORIGINS:
                writer.writerow([origin, counts[origin], f"{areas[origin]:.1f}" if args.lef else ""])
            for name, value in figures.items():
                writer.writerow([name, value, ""])
    failures = check_limits(figures, args.max or [])
    for failure in failures:
        print(f"CELLS FAIL {failure}", file=out)
    return 1 if failures else 0


def selftest(folder):
    """Each case is a folder with design.def, synth.v, an optional max.txt, and expect.txt (pass or fail)."""
    passed = failed = 0
    for case in sorted(os.listdir(folder)):
        path = os.path.join(folder, case)
        if not os.path.isdir(path):
            continue
        expect = open(os.path.join(path, "expect.txt")).read().strip()
        limits = []
        if os.path.exists(os.path.join(path, "max.txt")):
            limits = open(os.path.join(path, "max.txt")).read().split()
        args = argparse.Namespace(def_file=os.path.join(path, "design.def"), netlist=os.path.join(path, "synth.v"),
                                  lef=[], max=limits, csv=None)
        try:
            with open(os.devnull, "w") as sink:
                result = "pass" if run(args, sink) == 0 else "fail"
        except (CountError, OSError) as error:
            result = "fail"
        if result == expect:
            passed += 1
        else:
            failed += 1
            print(f"selftest {case}: expected {expect}, got {result}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--max", action="append", help="NAME=N: fail when the figure is over N")
    parser.add_argument("--csv")
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.def_file or not args.netlist:
        parser.error("--def and --netlist are needed")
    try:
        return run(args)
    except (CountError, OSError) as error:
        print(f"CELLS ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
