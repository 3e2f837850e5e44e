#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

OUTPUTS = ['ret_valid', 'ret_last', 'spi_miso', 'ret_clk']


def simulate(args, name, sources, options):
    work = pathlib.Path(args.work) / name
    work.mkdir(parents=True, exist_ok=True)
    files = work / 'files.f'
    files.write_text(''.join(f'-v {model}\n' for model in args.library) + ''.join(f'{s}\n' for s in sources))
    command = shlex.split(args.simulator) + ['-f', str(files), '--top', 'xprop_tb', '--seed', '1',
                                             f'+cycles={args.cycles}'] + options
    log = work / 'simulation.log'
    (work / 'simulation.cmd').write_text(shlex.join(command) + '\n')
    try:
        with open(log, 'w') as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f'{name}: simulation timed out after {args.timeout} s, see {log}')
        return None
    text = log.read_text(errors='replace')
    results = {}
    for line in text.splitlines():
        match = re.match(r'XPROP (\w+) (PASS|FAIL)', line)
        if match:
            results[match.group(1)] = (match.group(2) == 'PASS', line)
    complete = 'XPROP done' in text and set(results) == set(OUTPUTS)
    if not complete or (status != 0 and all(ok for ok, line in results.values())):
        print(f'{name}: simulation ended without a verdict (exit {status}), see {log}')
        print('\n'.join([line for line in text.splitlines() if 'warning' not in line][-12:]))
        return None
    return results


def main():
    parser = argparse.ArgumentParser(description='unknown values on the control outputs after reset')
    parser.add_argument('--rtl', nargs='*', default=[])
    parser.add_argument('--netlist')
    parser.add_argument('--bench', default='tests/xprop_tb.sv')
    parser.add_argument('--library', nargs='*', default=[], help='cell and macro models')
    parser.add_argument('--simulator', required=True)
    parser.add_argument('--netlist-options', default='', help='simulator options for a netlist alone')
    parser.add_argument('--work', required=True)
    parser.add_argument('--cycles', type=int, default=1500)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--expect-unknown', choices=OUTPUTS,
                        help='the RTL lacks a reset, and this output must show it')
    args = parser.parse_args()

    runs = []
    if args.rtl:
        runs.append(('rtl', args.rtl + [args.bench], []))
    if args.netlist:
        runs.append(('netlist', [args.netlist, args.bench], shlex.split(args.netlist_options)))
    if not runs:
        raise SystemExit('xprop: give --rtl or --netlist')

    passed = failed = 0
    verdicts = {}
    for name, sources, options in runs:
        results = simulate(args, name, sources, options)
        if results is None:
            print(f'FAIL {name}: no verdict')
            failed += len(OUTPUTS)
            continue
        verdicts[name] = results
        for output in OUTPUTS:
            ok, line = results[output]
            print(f'{name}: {line}')
            passed += ok
            failed += not ok

    if args.expect_unknown:
        results = verdicts.get('rtl')
        if results is not None and not results[args.expect_unknown][0]:
            print(f'RTL without a reset: {args.expect_unknown} is unknown after reset, as expected')
            print('1 passed, 0 failed')
            return 0
        print(f'RTL without a reset: {args.expect_unknown} was not seen unknown')
        print('0 passed, 1 failed')
        return 1

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
