#!/usr/bin/env python3
"""Holds a placed partition, or the top, and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef'
LEFS = [PLATFORM / 'sg13g2_stdcell.lef', PLATFORM / 'RM_IHPSG13_1P_512x64_c2_bm_bist.lef']
READOUT = re.compile(r'^(out_valid|out_data\[\d+\]|out_last|out_credit|read_start)$')
SUPPLIES = {'VDD', 'VSS'}
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
PARTITION = 'tfm_partition'
TOP_SIDES = [(re.compile(r'^(afe_\w+|clk|rst_n)(\[\d+\])?$'), 'south'),
             (re.compile(r'^fire_\w+(\[\d+\])?$'), 'west'),
             (re.compile(r'^(img_\w+|apb_\w+|pclk|presetn)(\[\d+\])?$'), 'north'),
             (re.compile(r'^(test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$'), 'east')]
CHANNEL = 40.0
BANKS = 16
ORIENTATIONS = {'N', 'FS'}
KIT_SRAM_LEF = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef'


def macro_sizes(extra=()):
    sizes = {}
    for lef in LEFS + [Path(path) for path in extra]:
        for name, width, height in re.findall(r'^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)', lef.read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def settings(setup):
    found = {}
    for name, value in re.findall(r'^set (\w+) (.+)$', Path(setup).read_text(), re.M):
        found[name] = value.strip().strip('{}')
    return found


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    text = Path(path).read_text()
    design = {'components': {}, 'pins': {}, 'nets': {}}
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    design['die'] = die
    rows = re.findall(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M)
    design['rows'] = [(float(x) / units, float(y) / units, int(n) * float(step) / units) for x, y, n, step in rows]
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        found = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)', entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design['components'][unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r'-\s+\S+\s+\S+', entry):
            design['components'][unescape(entry.split()[1])] = (entry.split()[2], None, None, None)
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        found = re.search(r'-\s+(\S+)\s+\+\s+NET.*?LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)', entry, re.S)
        if found:
            name, layer, x, y = found.groups()
            design['pins'][unescape(name)] = (layer, float(x) / units, float(y) / units)
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        found = re.match(r'\s*-\s+(\S+)', entry)
        if found:
            design['nets'][unescape(found.group(1))] = [
                (unescape(a), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry)]
    return design


def check(design, start, setup, sizes, limit):
    faults = []
    die = [float(v) for v in setup['die_area'].split()]
    core = [float(v) for v in setup['core_area'].split()]
    halo = float(setup['macro_halo'])
    if [round(v, 3) for v in design['die']] != die:
        faults.append(f"die {design['die']} is not the planned {die}")
    row_box = [min(r[0] for r in design['rows']), min(r[1] for r in design['rows']),
               max(r[0] + r[2] for r in design['rows']), max(r[1] for r in design['rows']) + 3.78]
    if any(row_box[i] < core[i] - 0.001 for i in (0, 1)) or any(row_box[i] > core[i] + 0.001 for i in (2, 3)):
        faults.append(f"rows {row_box} leave the core {core}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def utilization(components):
        area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes and not m.startswith('sg13g2_fill'))
        return 100 * area / core_area

    if start:
        starting = utilization(start['components'])
        print(f'starting utilization {starting:.1f}%')
        if abs(starting - 54.0) > 2.0:
            faults.append(f'starting utilization {starting:.1f}% is not 54% +- 2')
    placed = utilization(design['components'])
    print(f'placed utilization {placed:.1f}%')
    if placed > 75.0:
        faults.append(f'placed utilization {placed:.1f}% is over 75%')

    macros = {n: c for n, c in design['components'].items() if c[0].startswith('RM_IHPSG13')}
    if len(macros) != 1:
        faults.append(f'{len(macros)} SRAMs, not one')
    keepouts = []
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        if orient != 'N':
            faults.append(f'SRAM {name} is {orient}; on the north edge only R0 faces its pins south')
        if abs(y + height - core[3]) > 0.001:
            faults.append(f'SRAM {name} top at {y + height} is not on the north core edge {core[3]}')
        keepouts.append((name, x - halo, y - halo, x + width + halo, y + height + halo))
    for name, (master, x, y, orient) in design['components'].items():
        if master not in sizes or master.startswith('RM_IHPSG13') or x is None:
            continue
        width, height = sizes[master]
        for macro, left, bottom, right, top in keepouts:
            if x < right and x + width > left and y < top and y + height > bottom:
                faults.append(f'{name} lies in the keep-out of {macro}')

    middle = (die[0] + die[2]) / 2
    readout_start = min((k[3] - halo for k in keepouts), default=die[0])
    for name, (layer, x, y) in design['pins'].items():
        if name in SUPPLIES:
            continue
        north = abs(y - die[3]) < 5.0
        south = abs(y - die[1]) < 5.0
        if READOUT.match(name):
            if not north or x < readout_start:
                faults.append(f'pin {name} at ({x}, {y}) is not on the north edge beside the SRAM')
        elif not south:
            faults.append(f'pin {name} at ({x}, {y}) is not on the south edge')
        if name == 'clk' and abs(x - middle) > 2.0:
            faults.append(f'clock pin at x = {x}, not the middle {middle} of the south edge')
        if layer not in LAYERS[:LAYERS.index(limit) + 1]:
            faults.append(f'pin {name} on {layer}, above {limit}')

    top = setup['routing_layers'].split('-')[1]
    if LAYERS.index(top) > LAYERS.index(limit):
        faults.append(f'routing reaches {top}, above {limit}')

    faults += check_chains(design, setup)
    return faults


def check_top(design, setup, sizes, limit):
    faults = []
    partitions = sorted((c for c in design['components'].items() if c[1][0] == PARTITION), key=lambda c: c[1][1] or 0)
    if len(partitions) != 4:
        faults.append(f'{len(partitions)} partitions, not four')
    for name, (master, x, y, orient) in design['components'].items():
        if x is None and (master == PARTITION or master.startswith('RM_IHPSG13')):
            faults.append(f'{name} is not placed')
    partitions = [p for p in partitions if p[1][1] is not None]
    if partitions and PARTITION not in sizes:
        faults.append(f'no LEF gives the size of {PARTITION}')
        return faults
    rows = {round(y, 3) for _, (_, _, y, _) in partitions}
    if len(rows) > 1:
        faults.append(f'partitions stand at {len(rows)} heights, not in one row')
    width = sizes[PARTITION][0] if partitions else 0.0
    for (left, (_, x0, _, _)), (right, (_, x1, _, _)) in zip(partitions, partitions[1:]):
        channel = x1 - (x0 + width)
        print(f'channel {left} to {right}: {channel:.2f} um')
        if channel > CHANNEL + 0.001:
            faults.append(f'channel {left} to {right} is {channel:.2f} um, over {CHANNEL:g} um')
        if channel < 0:
            faults.append(f'{left} and {right} overlap')

    macros = {n: c for n, c in design['components'].items() if c[0] == PARTITION or c[0].startswith('RM_IHPSG13')}
    banks = sum(1 for c in macros.values() if c[0] != PARTITION)
    print(f'{banks} SRAMs, {len(partitions)} partitions')
    if banks != BANKS:
        faults.append(f'{banks} SRAMs, not {BANKS}')
    for name, (master, x, y, orient) in sorted(macros.items()):
        if orient is not None and orient not in ORIENTATIONS:
            faults.append(f'{master} {name} is {orient}; macros are R0 or MX only')
        if x is not None and master in sizes:
            width, height = sizes[master]
            if x < design['die'][0] or y < design['die'][1] or x + width > design['die'][2] + 0.001 or y + height > design['die'][3] + 0.001:
                faults.append(f'{name} leaves the die')

    top = setup['routing_layers'].split('-')[1]
    if LAYERS.index(top) > LAYERS.index(limit):
        faults.append(f'routing reaches {top}, above {limit}')
    die = design['die']
    for name, (layer, x, y) in design['pins'].items():
        if name in SUPPLIES:
            continue
        if layer not in LAYERS[:LAYERS.index(limit) + 1]:
            faults.append(f'pin {name} on {layer}, above {limit}')
        edges = {'south': abs(y - die[1]) < 5.0, 'north': abs(y - die[3]) < 5.0,
                 'west': abs(x - die[0]) < 5.0, 'east': abs(x - die[2]) < 5.0}
        wanted = next((side for pattern, side in TOP_SIDES if pattern.match(name)), None)
        if wanted is None:
            faults.append(f'pin {name} has no planned edge')
        elif not edges[wanted]:
            faults.append(f'pin {name} at ({x}, {y}) is not on the {wanted} edge')
        if name == 'clk' and abs(x - (die[0] + die[2]) / 2) > 2.0:
            faults.append(f'clock pin at x = {x}, not the middle of the south edge')

    # the top's own chains, once they are stitched
    first = chain_ports(setup)[0][1].split()[0]
    if len(design['nets'].get(first, [])) > 1:
        faults += check_chains(design, setup)
    else:
        print('scan chains: not stitched yet')
    return faults


def chain_ports(setup):
    """(clock, scan inputs, scan outputs) of each scan domain in the flow's settings."""
    return re.findall(r'\{(\S+)\s+\{([^}]*)\}\s+\{([^}]*)\}\}', Path(setup['_path']).read_text())


def check_chains(design, setup):
    faults = []
    masters = {n: c[0] for n, c in design['components'].items()}
    output_of = {}
    for net, pins in design['nets'].items():
        for component, pin in pins:
            output_of.setdefault((component, pin), net)

    def reached(net):
        """SCD pins and ports that a net reaches through buffers, delay cells and pairs of inverters."""
        found, todo = [], [(net, 0)]
        while todo:
            net, inverted = todo.pop()
            for component, pin in design['nets'].get(net, []):
                master = masters.get(component, '')
                if pin == 'SCD' or component == 'PIN':
                    found.append((component, pin, inverted))
                elif pin == 'A' and re.match(r'sg13g2_(buf|dlygate)', master):
                    todo.append((output_of.get((component, 'X')), inverted))
                elif pin == 'A' and re.match(r'sg13g2_inv_', master):
                    todo.append((output_of.get((component, 'Y')), 1 - inverted))
        return [(component, pin) for component, pin, inverted in found if not inverted]

    flops = {n for n, m in masters.items() if re.match(r'sg13g2_sdf', m)}
    limit = int(setup['scan_chain_limit'])
    seen = set()
    for clock, inputs, outputs in chain_ports(setup):
        for scan_in, scan_out in zip(inputs.split(), outputs.split()):
            net, length, ended = output_of.get(('PIN', scan_in)), 0, False
            while net:
                ends = [c for c, pin in reached(net) if pin == 'SCD']
                ended = ('PIN', scan_out) in reached(net)
                if len(ends) != 1:
                    if ends:
                        faults.append(f'chain {scan_in} forks at net {net}')
                    break
                flop = ends[0]
                if flop in seen:
                    faults.append(f'chain {scan_in} meets {flop} again')
                    break
                seen.add(flop)
                length += 1
                net = output_of.get((flop, 'Q'))
            print(f'chain {scan_in} to {scan_out}: {length} flops')
            if not ended:
                faults.append(f'chain {scan_in} does not end on {scan_out}')
            if length > limit:
                faults.append(f'chain {scan_in} holds {length} flops, over {limit}')
    missing = flops - seen
    if missing:
        faults.append(f'{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('placed', help='DEF of the placed partition, or of the top from its floorplan on')
    parser.add_argument('--floorplan', help='DEF of the floorplan, for the starting utilization')
    parser.add_argument('--level', choices=['partition', 'top'], default='partition',
                        help='top: channels between the partitions, macro orientations, layers and the top\'s chains')
    parser.add_argument('--setup', help='the flow\'s settings of the level')
    parser.add_argument('--top-layer', help='highest routing layer; Metal5 in a partition, TopMetal1 at the top')
    parser.add_argument('--partition-lef', default='build/tfm_partition/final/tfm_partition.lef')
    args = parser.parse_args()
    top = args.level == 'top'
    args.setup = args.setup or f"flow/{'greenstone_tfm' if top else 'tfm_partition'}/setup.tcl"
    args.top_layer = args.top_layer or ('TopMetal1' if top else 'Metal5')
    setup = settings(args.setup)
    setup['_path'] = args.setup
    design = read_def(args.placed)
    if top:
        extra = [lef for lef in (args.partition_lef, KIT_SRAM_LEF) if Path(lef).is_file()]
        faults = check_top(design, setup, macro_sizes(extra), args.top_layer)
    else:
        start = read_def(args.floorplan) if args.floorplan else None
        faults = check(design, start, setup, macro_sizes(), args.top_layer)
    for fault in faults[:40]:
        print(f'FAULT {fault}')
    if len(faults) > 40:
        print(f'FAULT and {len(faults) - 40} more')
    print('floorplan and scan: ' + ('fail' if faults else 'pass'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
