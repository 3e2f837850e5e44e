#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys


def simulate(args):
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / 'files.f'
    files.write_text(''.join(f'-v {model}\n' for model in args.library)
                     + ''.join(f'{source}\n' for source in args.rtl + [args.model, args.bench]))
    command = shlex.split(args.simulator) + ['-f', str(files), '--top', 'table_rewrite_tb', '--seed', '1']
    log = work / 'simulation.log'
    (work / 'simulation.cmd').write_text(shlex.join(command) + '\n')
    try:
        with open(log, 'w') as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f'simulation timed out after {args.timeout} s, see {log}')
        return None
    text = log.read_text(errors='replace')
    lines = [line for line in text.splitlines() if 'warning' not in line]
    verdicts = [line for line in lines if re.match(r'BENCH (PASS|FAIL)', line)]
    if len(verdicts) != 1 or (status != 0 and verdicts[0].startswith('BENCH PASS')):
        print(f'simulation ended without a verdict (exit {status}), see {log}')
        print('\n'.join(lines[-12:]))
        return None
    for line in lines:
        if 'BENCH ERROR' in line or 'counters:' in line or line.startswith('BENCH ') or line.endswith(' errors'):
            print(line)
    return verdicts[0].startswith('BENCH PASS')


def main():
    parser = argparse.ArgumentParser(description='facet table rewrite with events on the link')
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--model', default='tb/hist_model.sv')
    parser.add_argument('--bench', default='tests/table_rewrite_tb.sv')
    parser.add_argument('--library', nargs='*', default=[], help='cell and macro models')
    parser.add_argument('--simulator', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--expect-failure', action='store_true',
                        help='the RTL is a weakened copy, which the run must fail')
    args = parser.parse_args()

    passed = simulate(args)
    if passed is None:
        print('0 passed, 1 failed')
        return 1
    if args.expect_failure:
        if passed:
            print('the weakened RTL passed the table rewrite')
            print('0 passed, 1 failed')
            return 1
        print('the weakened RTL failed the table rewrite, as expected')
        print('1 passed, 0 failed')
        return 0
    print('1 passed, 0 failed' if passed else '0 passed, 1 failed')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
