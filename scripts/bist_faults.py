#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

SRAMS = 10
SHAPES = {n: (1024, 64) for n in range(8)}
SHAPES[8] = (256, 16)
SHAPES[9] = (256, 32)
NAMES = {**{2 * b + k: f'bank {b} buffer {k}' for b in range(4) for k in range(2)},
         8: 'facet table', 9: 'return FIFO'}

# Bit pairs of a bridge differ only in the highest index bit, so that only the last data background
# separates them.
BRIDGE_BITS = {64: (8, 40), 32: (2, 18), 16: (1, 9)}


# FAULTS
# Each class goes into one bank SRAM, the facet table and the return FIFO, and returns the plusarg and the
# addresses at which the first failure may be reported (None for any).
def fault(kind, depth, width):
    middle = depth // 2 + 5
    other = depth // 4 + 44
    if kind == 'stuck0':
        return f'stuck0:{middle}:{width - 3}', {middle}
    if kind == 'stuck1':
        return f'stuck1:3:{width - 1}', {3}
    if kind == 'wrong':
        return f'wrong:{middle}:{other}', {middle, other}
    if kind == 'missing':
        return f'missing:{depth * 2 // 3}', {depth * 2 // 3}
    if kind == 'double':
        return f'double:{middle}:{other}', {middle, other}
    if kind == 'bridge_bits':
        low, high = BRIDGE_BITS[width]
        return f'bridge_bits:{middle}:{low}:{high}', {middle}
    if kind == 'bridge_lines':
        return f'bridge_lines:{width // 2 - 1}:{width // 2}', None
    if kind == 'hold':
        return f'hold:{middle}', {middle}
    raise ValueError(kind)


CLASSES = ['stuck0', 'stuck1', 'wrong', 'missing', 'double', 'bridge_bits', 'bridge_lines', 'hold']
DESCRIPTIONS = {
    'stuck0': 'stuck-at-0 cell',
    'stuck1': 'stuck-at-1 cell',
    'wrong': 'wrong address decode',
    'missing': 'missing address decode',
    'double': 'double address decode',
    'bridge_bits': 'bridged bits in a word',
    'bridge_lines': 'bridged bit lines',
    'hold': 'missing decode, read holds the sense amplifier output',
}


# SIMULATION
def simulate(args, name, sources, plusargs):
    work = pathlib.Path(args.work) / name
    work.mkdir(parents=True, exist_ok=True)
    files = work / 'files.f'
    files.write_text(''.join(f'-v {model}\n' for model in args.library) + ''.join(f'{s}\n' for s in sources))
    command = shlex.split(args.simulator) + ['-f', str(files), '--top', 'bist_fault_tb', '--seed', '1'] + plusargs
    log = work / 'simulation.log'
    (work / 'simulation.cmd').write_text(shlex.join(command) + '\n')
    try:
        with open(log, 'w') as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f'{name}: simulation timed out after {args.timeout} s, see {log}')
        return None
    text = log.read_text(errors='replace')
    flags = {}
    for line in text.splitlines():
        match = re.match(r'BIST sram (\d+) fail ([01]) addr (\d+)$', line)
        if match:
            flags[int(match.group(1))] = (match.group(2) == '1', int(match.group(3)))
    if status != 0 or 'BIST end' not in text or len(flags) != SRAMS:
        print(f'{name}: simulation failed (exit {status}), see {log}')
        print('\n'.join([line for line in text.splitlines() if 'warning' not in line][-12:]))
        return None
    return flags


def main():
    parser = argparse.ArgumentParser(description='memory test runs with faulty SRAM models')
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument('--rtl', nargs='+')
    design.add_argument('--netlist', help='a gate-level netlist of the chip in place of the RTL')
    parser.add_argument('--bench', default='tests/bist_fault_tb.sv')
    parser.add_argument('--fault-models', default='tests/models/sram_fault.sv')
    parser.add_argument('--kit-models', nargs='+', required=True, help="the kit's SRAM models")
    parser.add_argument('--library', nargs='*', default=[], help='cell models')
    parser.add_argument('--simulator', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--classes', nargs='*', default=CLASSES, choices=CLASSES)
    parser.add_argument('--expect-missed', choices=CLASSES,
                        help='the RTL is a weakened copy, under which exactly this class must escape')
    args = parser.parse_args()

    design = args.rtl if args.rtl else [args.netlist]
    passed = failed = 0
    missed = set()
    unexpected = 0

    def record(ok, text, kind=None):
        nonlocal passed, failed
        print(('' if ok else 'FAIL ') + text)
        if ok:
            passed += 1
        else:
            failed += 1
            if kind:
                missed.add(kind)

    # CLEAN MEMORIES
    flags = simulate(args, 'clean', design + [args.bench] + args.kit_models, [])
    if flags is None:
        record(False, "clean: the kit's models gave no verdict")
        unexpected += 1
    else:
        flagged = [n for n in range(SRAMS) if flags[n][0]]
        record(not flagged, f"clean: the kit's models pass BIST" +
               (f', but SRAMs {flagged} are flagged' if flagged else ''))
        unexpected += bool(flagged)

    # FAULT CLASSES
    for kind in args.classes:
        targets = [CLASSES.index(kind) % 8, 8, 9]
        plusargs, allowed = [], {}
        for sram in targets:
            spec, addresses = fault(kind, *SHAPES[sram])
            plusargs.append(f'+fault{sram}={spec}')
            allowed[sram] = (spec, addresses)
        flags = simulate(args, kind, design + [args.bench, args.fault_models], plusargs)
        if flags is None:
            for sram in targets:
                record(False, f'{kind}: SRAM {sram} gave no verdict', kind)
            unexpected += 1
            continue
        for sram in targets:
            spec, addresses = allowed[sram]
            caught, address = flags[sram]
            where = f'{DESCRIPTIONS[kind]} ({spec}) in SRAM {sram}, {NAMES[sram]}'
            if not caught:
                record(False, f'missed: {where}', kind)
            elif addresses is not None and address not in addresses:
                record(False, f'caught {where}, but BIST_ADDR gives {address}', kind)
                unexpected += 1
            else:
                record(True, f'caught: {where}, first failing address {address}')
        clean_flagged = [n for n in range(SRAMS) if n not in targets and flags[n][0]]
        record(not clean_flagged, f'{kind}: the {SRAMS - len(targets)} fault-free SRAMs pass' +
               (f', but {clean_flagged} are flagged' if clean_flagged else ''))
        unexpected += bool(clean_flagged)

    if args.expect_missed:
        if missed == {args.expect_missed} and unexpected == 0:
            print(f'weakened RTL: only the {DESCRIPTIONS[args.expect_missed]} fault escapes, as expected')
            print('1 passed, 0 failed')
            return 0
        print(f'weakened RTL: escaped classes {sorted(missed)}, other failures {unexpected}; '
              f'expected only {args.expect_missed} to escape')
        print('0 passed, 1 failed')
        return 1

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
