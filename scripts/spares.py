#!/usr/bin/env python3
"""Lists the spare cells of a placed or final DEF and checks that every flop has a spare of each kind near it."""
import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

CELL_LEF = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef'
SPARE = re.compile(r'^spare_(\d+)_(\w+)$')
TIE = re.compile(r'^tie_\d+$')


def read_lef(path):
    """Size and pins, with their directions, of every macro."""
    macros, name, pin = {}, None, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO':
            name, pin = words[1], None
            macros[name] = {'size': None, 'pins': {}}
        elif name and words[0] == 'SIZE':
            macros[name]['size'] = (float(words[1]), float(words[3]))
        elif name and words[0] == 'PIN':
            pin = words[1]
            macros[name]['pins'][pin] = None
        elif name and pin and words[0] == 'DIRECTION':
            macros[name]['pins'][pin] = words[1]
        elif name and pin and words[0] == 'USE' and words[1] in ('POWER', 'GROUND'):
            del macros[name]['pins'][pin]
            pin = None
        elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    design = re.search(r'^DESIGN (\S+) ;', text, re.M)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not (design and units and components and nets):
        raise ValueError(f'{path} lacks its DESIGN, UNITS, COMPONENTS or NETS section')
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(';'):
        words = entry.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise ValueError(f'unparsed component {entry.strip()[:80]}')
        name, master = words[1].replace('\\', ''), words[2]
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        if place:
            status, x, y, orient = place.groups()
            cells[name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            cells[name] = (master, 'UNPLACED', None, None, None)
    connections = {}
    for entry in nets.group(1).split(';'):
        if not entry.strip():
            continue
        found = re.match(r'\s*-\s+(\S+)', entry)
        if not found:
            raise ValueError(f'unparsed net {entry.strip()[:80]}')
        body = re.split(r'\n\s*\+', entry, maxsplit=1)[0]
        pins = [(a.replace('\\', ''), b) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body)]
        connections[found.group(1).replace('\\', '')] = pins
    return design.group(1), cells, connections


def spare_kinds(setup):
    found = re.search(r'^set spare_kinds \{(.*?)\}', Path(setup).read_text(), re.M | re.S)
    if not found:
        raise ValueError(f'{setup} sets no spare_kinds')
    words = found.group(1).split()
    if not words or len(words) % 2:
        raise ValueError(f'spare_kinds in {setup} is not a list of kinds and cells')
    return dict(zip(words[::2], words[1::2]))


def read_used(path):
    """Spares that an ECO has taken, from its list with an instance column."""
    with open(path, newline='') as stream:
        rows = list(csv.DictReader(stream))
    if not rows or 'instance' not in rows[0]:
        raise ValueError(f'{path} lists no instance')
    return {row['instance'] for row in rows}


def check(level, cells, connections, macros, kinds, limit, tie_loads, used=frozenset()):
    faults = []
    for name in sorted(used):
        if name not in cells:
            faults.append(f'used spare {name} is not in the layout')

    def centre(name):
        master, _, x, y, _ = cells[name]
        width, height = macros[master]['size']
        return x + width / 2, y + height / 2

    spares, ties = {kind: [] for kind in kinds}, []
    rows = []
    for name, (master, status, x, y, orient) in sorted(cells.items()):
        if not name.startswith('spare_') or name in used:
            continue
        found = SPARE.match(name)
        kind = found.group(2) if found else None
        if kind and TIE.match(kind):
            kind = 'tie'
            ties.append(name)
        elif kind in kinds:
            if master != kinds[kind]:
                faults.append(f'{name} is {master}, not the {kind} cell {kinds[kind]}')
            spares[kind].append(name)
        else:
            faults.append(f'{name} is of no kind in spare_kinds')
            continue
        if x is None:
            faults.append(f'{name} is not placed')
            continue
        if master not in macros:
            faults.append(f'{name} is {master}, which the cell LEF lacks')
            continue
        rows.append({'level': level, 'name': name, 'kind': kind, 'cell': master,
                     'x_um': f'{x:.2f}', 'y_um': f'{y:.2f}', 'orient': orient})

    # a Verilog netlist holds nets and cells in one namespace
    for name in list(ties) + [name for names in spares.values() for name in names]:
        if name in connections:
            faults.append(f'net {name} has the name of a spare cell')

    # inputs tied by the spares' own tie cells, outputs free
    pin_net = {}
    for net, pins in connections.items():
        for pin in pins:
            pin_net[pin] = net
    for tie in ties:
        master = cells[tie][0]
        outputs = [pin for pin, direction in macros.get(master, {'pins': {}})['pins'].items() if direction == 'OUTPUT']
        net = pin_net.get((tie, outputs[0])) if outputs else None
        loads = [pin for pin in connections.get(net, []) if pin != (tie, outputs[0])] if net else []
        if not loads:
            faults.append(f'tie cell {tie} drives nothing')
        elif len(loads) > tie_loads:
            faults.append(f'tie cell {tie} drives {len(loads)} pins, over {tie_loads}')
        for cell, pin in loads:
            if not cell.startswith('spare_'):
                faults.append(f'tie cell {tie} drives {cell}/{pin}, which is no spare')
    for kind, names in spares.items():
        for name in names:
            master = cells[name][0]
            for pin, direction in macros.get(master, {'pins': {}})['pins'].items():
                net = pin_net.get((name, pin))
                if direction == 'INPUT':
                    drivers = [cell for cell, _ in connections.get(net, []) if cell in ties]
                    if not drivers:
                        faults.append(f'input {name}/{pin} is not tied by a spare tie cell')
                elif net and len(connections[net]) > 1:
                    faults.append(f'output {name}/{pin} is connected to net {net}')

    # every flop near a spare of each kind, centre to centre
    flops = [name for name, (master, _, x, y, _) in cells.items()
             if not name.startswith('spare_') and x is not None and master in macros
             and {'CLK', 'Q'} <= set(macros[master]['pins'])]
    # A flop whose only cover was a spare that an ECO took has lost it to that ECO, which is
    # counted apart; any other flop beyond the limit is a fault.
    worst, lost = {}, {}
    for kind, names in spares.items():
        places = [centre(name) for name in names if cells[name][2] is not None and cells[name][0] in macros]
        taken = [centre(name) for name in used
                 if name in cells and SPARE.match(name) and SPARE.match(name).group(2) == kind and cells[name][0] in macros]
        if not places:
            faults.append(f'no spare {kind} ({kinds[kind]})')
            continue
        far, far_flop = 0.0, None
        for flop in flops:
            x, y = centre(flop)
            distance = min(math.hypot(x - px, y - py) for px, py in places)
            if distance > limit:
                if any(math.hypot(x - px, y - py) <= limit for px, py in taken):
                    lost.setdefault(kind, []).append((flop, distance))
                else:
                    faults.append(f'flop {flop} is {distance:.1f} um from the nearest {kind}')
            if distance >= far:
                far, far_flop = distance, flop
        worst[kind] = (len(names), far, far_flop)
    return rows, ties, flops, worst, lost, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='placed or final DEF of a level')
    parser.add_argument('--settings', default='flow/lib.tcl', help='the flow settings that give spare_kinds')
    parser.add_argument('--lef', default=str(CELL_LEF), help='cell LEF')
    parser.add_argument('--csv', help='list of the spares and their tie cells')
    parser.add_argument('--limit', type=float, default=150.0, help='farthest a flop may lie from a spare of each kind, um')
    parser.add_argument('--tie-loads', type=int, default=8, help='most pins that one tie cell may drive')
    parser.add_argument('--used', help='spares that an ECO took, which leave the list (CSV with an instance column)')
    args = parser.parse_args()
    try:
        level, cells, connections = read_def(args.def_file)
        used = read_used(args.used) if args.used else set()
        kinds = spare_kinds(args.settings)
        macros = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"spares: can't run: {error}\nspares: fail")
        return 1

    rows, ties, flops, worst, lost, faults = check(level, cells, connections, macros, kinds, args.limit, args.tie_loads, used)
    if args.csv:
        with open(args.csv, 'w', newline='') as stream:
            writer = csv.DictWriter(stream, fieldnames=['level', 'name', 'kind', 'cell', 'x_um', 'y_um', 'orient'])
            writer.writeheader()
            writer.writerows(rows)

    standard = sum(1 for master, *_ in cells.values()
                   if master.startswith('sg13g2_') and not master.startswith(('sg13g2_fill', 'sg13g2_decap')))
    spare_count = sum(count for count, _, _ in worst.values())
    print(f'{level}: {args.def_file}, {len(flops)} flops, {standard} standard cells without fill')
    print(f"{'kind':<10} {'cell':<18} {'count':>5} {'worst um':>9}  worst flop")
    for kind, (count, far, far_flop) in worst.items():
        print(f'{kind:<10} {kinds[kind]:<18} {count:>5} {far:>9.1f}  {far_flop or "-"}')
    share = 100.0 * (spare_count + len(ties)) / standard if standard else 0.0
    print(f'{spare_count} spares and {len(ties)} tie cells, {share:.2f}% of the standard cells without fill; limit {args.limit:g} um')
    if used:
        print(f'{len(used)} spares taken by an ECO are left out: {" ".join(sorted(used))}')
        for kind, flops_lost in lost.items():
            farthest = max(distance for _, distance in flops_lost)
            print(f'{kind}: {len(flops_lost)} flops lost their cover to the ECO, the farthest now {farthest:.1f} um from the nearest {kind}')
        if not lost:
            print('no flop lost its cover to the ECO')
    for fault in faults[:40]:
        print(f'FAULT {fault}')
    if len(faults) > 40:
        print(f'FAULT and {len(faults) - 40} more')
    print('spares: ' + ('fail' if faults else 'pass'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
