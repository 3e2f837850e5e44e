#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHAINS = 8

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)')
OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'p2c', 'L_HI', 'L_LO', 'GCLK', 'A_DOUT', 'B_DOUT'}


def plain(name):
    return name.replace('\\', '')


# NETLIST
class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        start = text.find('module hummock')
        if start < 0:
            raise SystemExit(f'{path}: no module hummock')
        body = text[text.index(');', start) + 2:]
        self.cells = {}
        self.loads = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.group(1), match.group(2), dict(PIN.findall(match.group(3)))
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if net and pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise SystemExit(f'{path}: no cell instances read')

    def scan_flops(self):
        return [name for name, (cell, pins) in self.cells.items() if 'SCD' in pins]

    # Loads of a net seen through buffers, hold delay cells and inverters, with the polarity at each.
    def loads_through_buffers(self, net, inverted=False):
        found = []
        for name, pin in self.loads.get(net, []):
            cell, pins = self.cells[name]
            if re.match(r'sg13g2_(buf|inv|dlygate4sd[123])_', cell) and pin == 'A':
                output = pins.get('X') or pins.get('Y')
                found += self.loads_through_buffers(output, inverted ^ cell.startswith('sg13g2_inv'))
            else:
                found.append((name, pin, inverted))
        return found

    def pad_pin(self, pad, pin):
        cell = self.cells.get(pad)
        if cell is None or pin not in cell[1]:
            return None
        return cell[1][pin]

    # Chain k from the core side of pad link_a_data[k] to the scan-out multiplexer of pad ret_data[k].
    def trace(self, chain):
        net = self.pad_pin(f'u_pad_link_a_data_{chain}', 'p2c')
        flops, lockups, inverted = [], 0, False
        seen = set()
        while net:
            steps = [(name, pin, inv) for name, pin, inv in self.loads_through_buffers(net)
                     if pin == 'SCD' or (self.cells[name][0].startswith('sg13g2_dllrq') and pin == 'D')]
            if len(steps) != 1:
                break
            name, pin, inv = steps[0]
            if name in seen:
                return flops, lockups, f'loop at {plain(name)}'
            seen.add(name)
            inverted ^= inv
            if pin == 'SCD':
                flops.append(name)
            else:
                lockups += 1
            net = self.cells[name][1].get('Q')
        if not net:
            return flops, lockups, f'cut after {plain(flops[-1]) if flops else "the pad"}'
        if inverted:
            return flops, lockups, 'inverted'
        pad_net = self.pad_pin(f'u_pad_ret_data_{chain}', 'c2p')
        for name, pin, inv in self.loads_through_buffers(net):
            cell, pins = self.cells[name]
            if cell.startswith('sg13g2_mux2') and pin == 'A1' and not inv:
                ends = [load for load in self.loads_through_buffers(pins['X']) if not load[2]]
                if (f'u_pad_ret_data_{chain}', 'c2p', False) in ends or pins['X'] == pad_net:
                    return flops, lockups, None
        return flops, lockups, f'ends on {plain(net)}, not at the scan output of ret_data[{chain}]'


def read_chain_report(path):
    chains = {}
    pattern = re.compile(r'^chain (\d+) length (\d+) lockups (\d+) first (\S+) last (\S+)$')
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        match = pattern.match(line.strip())
        if not match:
            raise SystemExit(f'{path}:{number}: unparsed line: {line}')
        chain = int(match.group(1))
        chains[chain] = (int(match.group(2)), int(match.group(3)), plain(match.group(4)), plain(match.group(5)))
    missing = [k for k in range(CHAINS) if k not in chains]
    if missing:
        raise SystemExit(f'{path}: no entry for chain {missing}')
    return chains


# SIMULATION
def simulate(args, work, lengths):
    work.mkdir(parents=True, exist_ok=True)
    files = work / 'files.f'
    files.write_text(''.join(f'-v {model}\n' for model in args.library) +
                     f'{args.netlist}\n{args.bench}\n')
    command = shlex.split(args.simulator) + ['-f', str(files), '--top', 'scan_shift_tb',
                                             '--seed', '1'] + [f'+length{k}={lengths[k]}' for k in range(CHAINS)]
    log = work / 'simulation.log'
    (work / 'simulation.cmd').write_text(shlex.join(command) + '\n')
    try:
        with open(log, 'w') as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f'scan: simulation timed out after {args.timeout} s, see {log}')
        return None, None
    results = {}
    done = False
    for line in log.read_text(errors='replace').splitlines():
        match = re.match(r'SCAN chain (\d+) length (\d+) (PASS|FAIL)(.*)', line)
        if match:
            results[int(match.group(1))] = (match.group(3) == 'PASS', line)
        if line.startswith('SCAN done'):
            done = True
    if not done or len(results) != CHAINS:
        print(f'scan: simulation ended without all results (exit {status}), see {log}')
        print('\n'.join(log.read_text(errors='replace').splitlines()[-15:]))
        return None, None
    if status != 0 and all(ok for ok, line in results.values()):
        print(f'scan: simulation exited {status} with every chain passing, see {log}')
        return None, None
    return results, status


def main():
    parser = argparse.ArgumentParser(description='scan shift through every chain of a netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain report of the layout flow')
    parser.add_argument('--bench', default='tests/scan_shift_tb.sv')
    parser.add_argument('--simulator', required=True, help='simulator command with its gate-level options')
    parser.add_argument('--library', nargs='*', default=[], help='cell and macro models')
    parser.add_argument('--work', required=True)
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--expect-failure', action='store_true',
                        help='the netlist has a broken chain, which the simulation must catch')
    parser.add_argument('--expect-stray-enable', action='store_true',
                        help='with --expect-failure: a scan flop also takes its enable from elsewhere')
    args = parser.parse_args()

    report = read_chain_report(args.chains)
    netlist = Netlist(args.netlist)
    passed = failed = 0

    # STRUCTURE
    broken = set()
    traced_flops = 0
    for k in range(CHAINS):
        length, lockups, first, last = report[k]
        flops, found_lockups, problem = netlist.trace(k)
        traced_flops += len(flops)
        if problem is None and len(flops) == length and found_lockups == lockups and \
                plain(flops[0]) == first and plain(flops[-1]) == last:
            print(f'trace chain {k}: {length} flops, {lockups} lockups, as reported')
            passed += 1
        else:
            broken.add(k)
            print(f'trace chain {k}: FAIL, netlist has {len(flops)} flops and {found_lockups} lockups '
                  f'({problem or "order or ends differ"}), report has {length} and {lockups}')
            failed += 1
    scan_flops = len(netlist.scan_flops())

    # SCAN ENABLE
    # The shift constraints take the functional inputs as don't-care, which holds only while every scan flop
    # takes its scan enable straight from the scan_en pad.
    enabled = {name for name, pin, inv in netlist.loads_through_buffers(netlist.pad_pin('u_pad_scan_en', 'p2c'))
               if pin == 'SCE' and not inv}
    strays = [plain(name) for name in netlist.scan_flops() if name not in enabled]
    if scan_flops and not strays:
        print(f'scan enable: all {scan_flops} scan flops take SCE from the scan_en pad through buffers')
        passed += 1
    else:
        print(f'scan enable: FAIL, {len(strays)} of {scan_flops} scan flops take SCE from elsewhere: '
              f'{", ".join(strays[:5])}')
        broken.add('enable')
        failed += 1
    if traced_flops == scan_flops and not broken:
        print(f'trace: all {scan_flops} scan flops lie on the chains')
        passed += 1
    else:
        print(f'trace: FAIL, {traced_flops} of {scan_flops} scan flops traced on the chains')
        failed += 1

    # SHIFT
    lengths = {k: report[k][0] for k in range(CHAINS)}
    results, status = simulate(args, pathlib.Path(args.work), lengths)
    if results is None:
        print('scan: FAIL, the shift simulation gave no verdict')
        if args.expect_failure:
            print('0 passed, 1 failed')
        else:
            print(f'{passed} passed, {failed + CHAINS} failed')
        return 1
    for k in range(CHAINS):
        ok, line = results[k]
        print(line)
        passed += ok
        failed += not ok

    if args.expect_failure:
        caught = {k for k in range(CHAINS) if not results[k][0]}
        if 'enable' in broken:
            caught.add('enable')
        elif args.expect_stray_enable:
            print('bad netlist: the stray scan enable was not found')
            print('0 passed, 1 failed')
            return 1
        if broken and broken <= caught:
            print(f'bad netlist: broken chains {sorted(map(str, broken))} caught by the shift')
            print('1 passed, 0 failed')
            return 0
        print(f'bad netlist: broken chains {sorted(map(str, broken))}, shift failed on {sorted(map(str, caught))}: not caught')
        print('0 passed, 1 failed')
        return 1

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
