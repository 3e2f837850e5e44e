#!/usr/bin/env python3
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Text before NETS, the net entries by name in their order, and the text after NETS."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    entry = []
    for line in lines[start + 1:end]:
        if not entry and not line.lstrip().startswith("- "):
            raise ValueError(f"{path}: unexpected line in NETS: {line[:80]}")
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            if name in nets:
                raise ValueError(f"{path}: net {name} appears twice")
            nets[name] = "\n".join(entry)
            entry = []
    if entry:
        raise ValueError(f"{path}: last net entry has no end")
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        raise ValueError(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return "\n".join(lines[:start + 1]), nets, "\n".join(lines[end:])


def section(text, name):
    match = re.search(rf"^{name} .*?^END {name}$", text, re.S | re.M)
    return match.group(0) if match else ""


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(CONNECTION.findall(head))


def splice(connected_path, routed_path, changed, out_path):
    head, nets, tail = read_def(connected_path)
    routed_head, routed_nets, _ = read_def(routed_path)
    if section(head, "VIAS") != section(routed_head, "VIAS"):
        raise ValueError("the routed copy defines other vias")
    for name in changed:
        if name not in nets or name not in routed_nets:
            raise ValueError(f"changed net {name} is missing")
        if connections(nets[name]) != connections(routed_nets[name]):
            raise ValueError(f"changed net {name} has other pins in the routed copy")
        if "+ ROUTED" not in routed_nets[name]:
            raise ValueError(f"changed net {name} has no wires in the routed copy")
        nets[name] = routed_nets[name]
    with open(out_path, "w") as handle:
        handle.write(head + "\n")
        for entry in nets.values():
            handle.write(entry + "\n")
        handle.write(tail)
    print(f"ECO spliced {len(changed)} routed nets into {out_path}")


def compare(release_path, eco_path, changed):
    """Every net that the ECO did not change keeps release 1.2's wiring, clock nets first."""
    release_head, release_nets, release_tail = read_def(release_path)
    eco_head, eco_nets, eco_tail = read_def(eco_path)
    failures = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS"):
        text = section(release_head + "\n" + release_tail, name)
        if not text:
            failures.append(f"release layout has no {name} section")
        elif text != section(eco_head + "\n" + eco_tail, name):
            failures.append(f"{name} differ from release 1.2")

    removed = [name for name in release_nets if name not in eco_nets]
    added = [name for name in eco_nets if name not in release_nets and name not in changed]
    failures += [f"net {name} is gone" for name in removed]
    failures += [f"net {name} is new but not routed by the ECO" for name in added]

    clocks = [name for name, entry in release_nets.items() if "+ USE CLOCK" in entry]
    others = [name for name in release_nets if name not in clocks]
    for group, names in (("clock", clocks), ("signal", others)):
        kept = [name for name in names if name not in changed and name in eco_nets]
        differ = [name for name in kept if release_nets[name] != eco_nets[name]]
        touched = [name for name in names if name in changed]
        print(f"{'PASS' if not differ else 'FAIL'} wiring {group} nets: {len(kept) - len(differ)} of {len(kept)} "
              f"untouched nets as in release 1.2, {len(touched)} routed by the ECO")
        failures += [f"{group} net {name} differs from release 1.2" for name in differ]
        if not clocks and group == "clock":
            failures.append("release layout has no clock net")

    for failure in failures[:20]:
        print(f"    {failure}")
    print(f"{'PASS' if not failures else 'FAIL'} wiring: {len(failures)} differences")
    return 0 if not failures else 1


def read_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise ValueError(f"{path} is empty")
    return names


def main():
    parser = argparse.ArgumentParser(description="Splice the ECO's routed nets and compare the rest with release 1.2.")
    sub = parser.add_subparsers(dest="command", required=True)
    splice_parser = sub.add_parser("splice")
    splice_parser.add_argument("--connected", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--changed", required=True)
    splice_parser.add_argument("--out", required=True)
    compare_parser = sub.add_parser("compare")
    compare_parser.add_argument("--release", required=True)
    compare_parser.add_argument("--eco", required=True)
    compare_parser.add_argument("--changed", required=True)
    args = parser.parse_args()
    try:
        changed = read_list(args.changed)
        if args.command == "splice":
            splice(args.connected, args.routed, changed, args.out)
            return 0
        return compare(args.release, args.eco, set(changed))
    except (OSError, ValueError) as error:
        print(f"FAIL wiring: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
