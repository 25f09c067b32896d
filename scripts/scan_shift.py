#!/usr/bin/env python3
"""Scan shift simulation of a block's netlist: the bench's ports before it, the chain lengths after it."""
import argparse
import re
import sys
from pathlib import Path

STATIC = {'test_mode': 1, 'scan_en': 1, 'rst_n': 1, 'presetn': 1}
CLOCKS = ('clk', 'pclk')
STITCHED = re.compile(r'scan: chain scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops on (\S+)')


def ports(netlist, top):
    text = Path(netlist).read_text()
    found = re.search(rf'^module {re.escape(top)}\s*\(.*?\);(.*?)^endmodule', text, re.S | re.M)
    if not found:
        raise RuntimeError(f'{netlist} has no module {top}')
    declared = []
    for direction, msb, lsb, names in re.findall(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', found.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(','):
            declared.append((direction, name.strip(), width))
    return declared


def prepare(args):
    declared = ports(args.netlist, args.top)
    names = {name: (direction, width) for direction, name, width in declared}
    if 'scan_in' not in names or 'scan_out' not in names:
        raise RuntimeError(f'{args.top} has no scan_in and scan_out ports')
    clocks = [name for name in CLOCKS if name in names]
    lines = [f"localparam int CHAINS = {names['scan_in'][1]};", '']
    for direction, name, width in declared:
        kind = 'logic' if direction == 'input' else 'wire'
        lines.append(f'{kind} [{width - 1}:0] {name};' if width > 1 else f'{kind} {name};')
    lines += ['', 'task automatic hold_static();']
    for direction, name, width in declared:
        if direction == 'input' and name not in clocks and name != 'scan_in':
            lines.append(f"  {name} = {width}'d{STATIC.get(name, 0)};")
    lines += ['endtask', '', 'task automatic set_clocks(input logic level);']
    lines += [f'  {name} = level;' for name in clocks]
    lines += ['endtask', '', f'{args.top} dut (']
    lines.append(',\n'.join(f'  .{name}({name})' for _, name, _ in declared))
    lines += [');', '']
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / 'scan_ports.svh').write_text('\n'.join(lines))
    print(f"{args.top}: {names['scan_in'][1]} chains, clocks {' '.join(clocks)}")


def stitched(log):
    return {int(scan_in): (int(length), clock) for scan_in, _, length, clock in STITCHED.findall(Path(log).read_text())}


def measure(sent, seen):
    """Chain length as the delay at which every later bit out equals the bit sent that long before."""
    for length in range(1, len(sent) - 64):
        if seen[length:] == sent[:len(sent) - length]:
            return length
    return None


def judge(args):
    text = Path(args.log).read_text()
    streams = {}
    for side, chain, bits in re.findall(r'^SCAN (in|out) (\d+) (\S+)$', text, re.M):
        streams.setdefault(int(chain), {})[side] = bits.lower()
    if not streams:
        raise RuntimeError(f'{args.log} holds no scan streams')
    expected = stitched(args.stitch)
    inner = stitched(args.inner_stitch) if args.inner_stitch else {}
    lines, faults = [f'scan shift, {len(streams)} chains, {args.log}'], []
    lines.append(f"{'chain':>5} {'clock':>6} {'stitched':>8} {'measured':>8}")
    for chain in sorted(streams):
        sent, seen = streams[chain].get('in', ''), streams[chain].get('out', '')
        if chain in expected:
            want, clock = expected[chain]
        elif inner:
            want, clock = inner[chain % len(inner)]
        else:
            want, clock = None, '-'
        length = measure(sent, seen) if sent and len(sent) == len(seen) else None
        lines.append(f"{chain:>5} {clock:>6} {want if want is not None else '-':>8} {length if length is not None else 'broken':>8}")
        if length is None:
            faults.append(f'chain {chain} does not pass the pattern through')
        elif want is None:
            faults.append(f'chain {chain} has no stitched length to compare')
        elif length != want:
            faults.append(f'chain {chain} is {length} flops long, stitched as {want}')
        if length is not None and length > args.limit:
            faults.append(f'chain {chain} holds {length} flops, over {args.limit}')
    lines += [f'FAULT {fault}' for fault in faults]
    lines.append('scan shift: ' + ('fail' if faults else 'pass'))
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest='step', required=True)
    first = steps.add_parser('prepare')
    first.add_argument('netlist')
    first.add_argument('top')
    first.add_argument('out')
    last = steps.add_parser('judge')
    last.add_argument('log')
    last.add_argument('report')
    last.add_argument('--stitch', required=True, help='place log of the block, with the stitched lengths')
    last.add_argument('--inner-stitch', help='place log of the hardened block whose chains pass through')
    last.add_argument('--limit', type=int, default=800)
    args = parser.parse_args()
    if args.step == 'prepare':
        try:
            prepare(args)
        except (RuntimeError, OSError) as error:
            print(f"scan shift: can't run: {error}\nscan shift: fail")
            return 1
        return 0
    try:
        lines, faults = judge(args)
    except (RuntimeError, OSError) as error:
        lines, faults = [f"scan shift: can't run: {error}", 'scan shift: fail'], ["can't run"]
    text = '\n'.join(lines) + '\n'
    Path(args.report).write_text(text)
    print(text, end='')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
