#!/usr/bin/env python3
"""Share of a netlist's registers whose clock comes through a clock gate.

Every flip-flop's clock pin is traced back through buffers, inverters, the data inputs of clock multiplexers and
input pads, until it reaches the GCLK pin of a clock gate or an input port. A clock that ends anywhere else, or
nowhere, fails the count, and so does a clock gate whose own clock cannot be traced.
"""
import argparse
import os
import re
import sys

REGISTER = re.compile(r"^sg13g2_s?df\w*$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
# The delay cells pass the clock to the ready register, which takes it late on a branch of its own.
PASS_THROUGH = {re.compile(r"^sg13g2_buf_\d+$"): ("A",), re.compile(r"^sg13g2_inv_\d+$"): ("A",),
                re.compile(r"^sg13g2_dlygate4sd\d_\d+$"): ("A",),
                re.compile(r"^sg13g2_mux2_\d+$"): ("A0", "A1"), re.compile(r"^sg13g2_IOPadIn\w*$"): ("pad",)}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
SMALL_GATE = 8                      # a gate that serves fewer registers costs more than it saves


class NetlistError(Exception):
    pass


# NETLIST
def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def net_name(tokens, index):
    """A net at tokens[index], with a bit select folded in, and the index after it. A constant keeps its
    spelling, which no net name can have."""
    token = tokens[index]
    if token[0].isdigit():
        return token, index + 1
    name = token[1:] if token.startswith("\\") else token
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name += f"[{tokens[index + 1]}]"
        index += 3
    return name, index


def read_netlist(path):
    """Returns the input ports, the instances as {name: (master, {pin: net})} and the assigns as {net: net}."""
    tokens = tokens_of(open(path).read())
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    inputs = set()
    instances = {}
    assigns = {}
    index = tokens.index(";", modules[0]) + 1
    while index < len(tokens) and tokens[index] != "endmodule":
        keyword = tokens[index]
        end = tokens.index(";", index)
        if keyword == "input":
            words = [token for token in tokens[index + 1:end] if token not in (",", "[", "]", ":")
                     and not token.isdigit()]
            widths = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", " ".join(tokens[index + 1:end]))
            for word in words:
                name = word.lstrip("\\")
                if widths:
                    high, low = int(widths[0][0]), int(widths[0][1])
                    inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    inputs.add(name)
        elif keyword == "assign":
            target, after = net_name(tokens, index + 1)
            if tokens[after] != "=":
                raise NetlistError(f"{path}: assign to {target} not understood")
            source, after = net_name(tokens, after + 1)
            # An assign of anything but a plain net or constant is not followed, and a clock behind it fails.
            assigns[target] = source if after == end else "{}"
        elif keyword not in ("output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            end = read_instance(tokens, index, instances, path)
        index = end + 1
    return inputs, instances, assigns


def read_instance(tokens, index, instances, path):
    master = tokens[index]
    name = tokens[index + 1].lstrip("\\")
    if tokens[index + 2] != "(":
        raise NetlistError(f"{path}: statement not understood at {master} {name}")
    pins = {}
    position = index + 3
    depth = 1
    while depth:
        token = tokens[position]
        if token == "." and depth == 1:
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise NetlistError(f"{path}: {name} pin {pin} not understood")
            if tokens[position + 3] == ")":
                pins[pin] = None
                position += 4
                continue
            if tokens[position + 3] == "{":
                close = tokens.index("}", position)
                pins[pin] = "{}"
                position = close + 2
                continue
            net, after = net_name(tokens, position + 3)
            if tokens[after] != ")":
                raise NetlistError(f"{path}: {name} pin {pin} is no plain net")
            pins[pin] = net
            position = after + 1
            continue
        depth += {"(": 1, ")": -1}.get(token, 0)
        position += 1
    if tokens[position] != ";":
        raise NetlistError(f"{path}: no ';' after {name}")
    instances[name] = (master, pins)
    return position


# TRACE
def drivers_of(instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and net != "{}":
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    return drivers


def pass_through_inputs(master):
    for pattern, pins in PASS_THROUGH.items():
        if pattern.match(master):
            return pins
    return None


def trace_clock(net, inputs, instances, assigns, drivers):
    """The gates and ports that a clock net comes from. A clock that ends at no gate and no port raises."""
    if net is None:
        raise NetlistError("clock pin open")
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current[0].isdigit():
            raise NetlistError(f"clock tied to {current}")
        if current == "{}":
            raise NetlistError("clock from an expression")
        if current in seen:
            continue
        seen.add(current)
        if current in assigns:
            pending.append(assigns[current])
            continue
        if current in drivers:
            name, pin = drivers[current]
            master, pins = instances[name]
            if CLOCK_GATE.match(master):
                found.add(("gate", name))
                continue
            following = pass_through_inputs(master)
            if following is None:
                raise NetlistError(f"net {current} comes from {name} ({master}) pin {pin}")
            for input_pin in following:
                if input_pin not in pins or pins[input_pin] is None:
                    raise NetlistError(f"{name} ({master}) pin {input_pin} is open")
                pending.append(pins[input_pin])
            continue
        if current in inputs:
            found.add(("port", current))
            continue
        raise NetlistError(f"net {current} has no driver")
    return found


def unit_of(name):
    return ".".join(name.split(".")[:2])


def count(path):
    inputs, instances, assigns = read_netlist(path)
    drivers = drivers_of(instances)
    registers = {name: pins for name, (master, pins) in instances.items() if REGISTER.match(master)}
    if not registers:
        raise NetlistError(f"{path}: no register")
    gates = {name for name, (master, _pins) in instances.items() if CLOCK_GATE.match(master)}
    gated = {}
    units = {}
    problems = []
    for name, pins in sorted(registers.items()):
        unit = units.setdefault(unit_of(name), {"registers": 0, "gated": 0, "gates": set()})
        unit["registers"] += 1
        try:
            sources = trace_clock(pins.get("CLK"), inputs, instances, assigns, drivers)
        except NetlistError as error:
            problems.append(f"{name}: {error}")
            continue
        source_gates = sorted(source for kind, source in sources if kind == "gate")
        # Behind a clock multiplexer every branch must come through a gate.
        if source_gates and len(source_gates) == len(sources):
            gated[name] = source_gates[0]
            unit["gated"] += 1
            unit["gates"].update(source_gates)
    for gate in sorted(gates):
        try:
            trace_clock(instances[gate][1].get("CLK"), inputs, instances, assigns, drivers)
        except NetlistError as error:
            problems.append(f"{gate}: {error}")
    served = {gate: 0 for gate in gates}
    for gate in gated.values():
        served[gate] += 1
    return registers, gated, units, served, problems


def report(path, min_share, out):
    """Prints the figures and returns the kinds of failure found: error, untraced or share."""
    try:
        registers, gated, units, served, problems = count(path)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"GATED ERROR {error}", file=out)
        return {"error"}
    share = len(gated) / len(registers)
    print(f"GATED registers {len(registers)} gated {len(gated)} share {share:.3f} gates {len(served)}", file=out)
    print("GATED unit registers gated share gates", file=out)
    for unit, figures in sorted(units.items()):
        print(f"GATED {unit} {figures['registers']} {figures['gated']} "
              f"{figures['gated'] / figures['registers']:.3f} {len(figures['gates'])}", file=out)

    # Registers by gate
    sizes = sorted(served.values())
    bins = [(0, 0), (1, SMALL_GATE - 1), (SMALL_GATE, 15), (16, 63), (64, None)]
    for low, high in bins:
        number = sum(1 for size in sizes if size >= low and (high is None or size <= high))
        label = f"{low}" if low == high else f"{low}+" if high is None else f"{low}-{high}"
        print(f"GATED gates_serving {label} {number}", file=out)

    failures = set()
    for problem in problems:
        print(f"GATED FAIL untraced clock {problem}", file=out)
        failures.add("untraced")
    if share < min_share:
        print(f"GATED FAIL share {share:.3f} below {min_share:.2f}", file=out)
        failures.add("share")
    return failures


def selftest(folder):
    """Each case is a folder with netlist.v, an optional min_share.txt, and expect.txt: pass, or fail and the
    kinds of failure that the case must show and no other."""
    passed = failed = 0
    for case in sorted(os.listdir(folder)):
        path = os.path.join(folder, case)
        if not os.path.isdir(path):
            continue
        expect = open(os.path.join(path, "expect.txt")).read().strip()
        min_share = 0.60
        if os.path.exists(os.path.join(path, "min_share.txt")):
            min_share = float(open(os.path.join(path, "min_share.txt")).read())
        with open(os.devnull, "w") as sink:
            failures = report(os.path.join(path, "netlist.v"), min_share, sink)
        result = " ".join(["fail"] + sorted(failures)) if failures else "pass"
        if result == " ".join(expect.split()):
            passed += 1
        else:
            failed += 1
            print(f"selftest {case}: expected {expect}, got {result}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist")
    parser.add_argument("--min-share", type=float, default=0.0)
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.netlist:
        parser.error("--netlist or --selftest is needed")
    return 1 if report(args.netlist, args.min_share, sys.stdout) else 0


if __name__ == "__main__":
    sys.exit(main())
