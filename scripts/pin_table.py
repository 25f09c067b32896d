#!/usr/bin/env python3
"""Writes the pin table of a level from its final DEF, and fails where a port is off its interface's edge."""
import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# interfaces of each level, in the order of the tables, with the edge that the plan gives each
INTERFACES = {
    'greenstone_tfm': [
        ('sample bus', 'south', r'afe_valid|afe_data'),
        ('core clock and reset', 'south', r'clk|rst_n'),
        ('firing markers', 'west', r'fire_valid|fire_polarity|fire_index'),
        ('image stream', 'north', r'img_valid|img_data|img_last|img_ready'),
        ('APB', 'north', r'apb_\w+|pclk|presetn'),
        ('test', 'east', r'test_mode|scan_en|scan_in|scan_out'),
    ],
    'tfm_partition': [
        ('crossbar', 'south', r'bank_addr|bank_data'),
        ('configuration and pass', 'south', r'cfg_valid|cfg_addr|cfg_data|pass_start|pass_first|pass_tx|pass_busy'),
        ('memory test', 'south', r'mbist_start|mbist_busy|mbist_fail'),
        ('readout', 'north', r'read_start|out_valid|out_data|out_last|out_credit'),
        ('clock and reset', 'south', r'clk|rst_n'),
        ('partition index', 'south', r'column_id'),
        ('test', 'south', r'test_mode|scan_en|scan_in|scan_out'),
    ],
}
EDGES = ['south', 'west', 'north', 'east']
# a pin shape within this distance of the die's edge stands on that edge
EDGE_REACH = 1.0


def bus(name):
    return re.sub(r'\[\d+\]$', '', name)


def bit(name):
    found = re.search(r'\[(\d+)\]$', name)
    return int(found.group(1)) if found else -1


def turn(rect, orient):
    """A pin shape, relative to its placement point, in the given orientation."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turns = {'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'E': lambda x, y: (y, -x), 'W': lambda x, y: (-y, x),
             'FN': lambda x, y: (-x, y), 'FS': lambda x, y: (x, -y), 'FE': lambda x, y: (y, x), 'FW': lambda x, y: (-y, -x)}
    points = [turns[orient](x, y) for x, y in corners]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(path):
    text = Path(path).read_text()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    if not section:
        raise ValueError(f'{path} has no PINS section')
    pins = {}
    for entry in section.group(1).split(';'):
        if not entry.strip():
            continue
        head = re.match(r'\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)', entry, re.S)
        if not head:
            raise ValueError(f'unreadable pin entry: {entry.strip()[:60]}')
        name, rest = head.group(1).replace('\\', ''), head.group(3)
        direction = re.search(r'\+\s+DIRECTION\s+(\S+)', rest)
        use = re.search(r'\+\s+USE\s+(\S+)', rest)
        placed = re.search(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)', rest)
        shapes = re.findall(r'\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', rest)
        if not placed or not shapes:
            raise ValueError(f'pin {name} has no placed shape')
        px, py, orient = float(placed.group(1)), float(placed.group(2)), placed.group(3)
        boxes = []
        for layer, *rect in shapes:
            x0, y0, x1, y1 = turn([float(v) for v in rect], orient)
            boxes.append((layer, (px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units))
        pins[name] = {'direction': direction.group(1).lower() if direction else '-',
                      'use': use.group(1) if use else 'SIGNAL', 'boxes': boxes}
    return die, pins


def edges_of(box, die):
    _, x0, y0, x1, y1 = box
    near = {'south': y0 - die[1], 'north': die[3] - y1, 'west': x0 - die[0], 'east': die[2] - x1}
    return [edge for edge in EDGES if near[edge] <= EDGE_REACH]


def describe(box, edge):
    """Centre, width along the edge and depth into the die of a pin shape."""
    layer, x0, y0, x1, y1 = box
    across = x1 - x0 if edge in ('south', 'north') else y1 - y0
    depth = y1 - y0 if edge in ('south', 'north') else x1 - x0
    return layer, (x0 + x1) / 2, (y0 + y1) / 2, across, depth


def checkout():
    commit = subprocess.run(['git', 'rev-parse', '--short=7', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'], capture_output=True, text=True, check=True).stdout
    return commit + (' with uncommitted changes' if changes.strip() else '')


def table(header, rows):
    """A simple reStructuredText table."""
    cells = [[str(c) for c in header]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += ['  '.join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='the level\'s final DEF')
    parser.add_argument('--level', required=True, choices=sorted(INTERFACES))
    parser.add_argument('--out', help='reStructuredText table to write; none for the check alone')
    parser.add_argument('--source', help='the DEF\'s name as the table gives it; default the path given')
    args = parser.parse_args()

    try:
        die, pins = read_pins(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f'FAULT can\'t read {args.def_file}: {error}')
        print('pins: fail')
        return 1

    interfaces = [(name, edge, re.compile(rf'^({pattern})(\[\d+\])?$')) for name, edge, pattern in INTERFACES[args.level]]
    faults, rows, supplies = [], [], []
    members = defaultdict(list)
    for name in sorted(pins, key=lambda n: (bus(n), bit(n))):
        pin = pins[name]
        if pin['use'] in ('POWER', 'GROUND'):
            layers = sorted({box[0] for box in pin['boxes']})
            touched = sorted({edge for box in pin['boxes'] for edge in edges_of(box, die)}, key=EDGES.index)
            supplies.append((name, pin['use'].lower(), ', '.join(layers), len(pin['boxes']), ', '.join(touched) or 'none'))
            continue
        interface = next(((label, edge) for label, edge, pattern in interfaces if pattern.match(name)), None)
        if len(pin['boxes']) != 1:
            faults.append(f'pin {name} has {len(pin["boxes"])} shapes, not one')
        box = pin['boxes'][0]
        found = edges_of(box, die)
        edge = found[0] if len(found) == 1 else (interface[1] if interface and interface[1] in found else '-')
        layer, x, y, width, depth = describe(box, edge if edge != '-' else 'south')
        if interface is None:
            faults.append(f'pin {name} at ({x:.2f}, {y:.2f}) belongs to no interface')
            label = '-'
        else:
            label, wanted = interface
            if wanted not in found:
                faults.append(f'pin {name} at ({x:.2f}, {y:.2f}) is not on the {wanted} edge of the {label}')
            members[label].append((edge, layer, x if edge in ('south', 'north') else y))
        rows.append((name, pin['direction'], label, edge, layer, f'{x:.2f}', f'{y:.2f}', f'{width:.2f}', f'{depth:.2f}'))

    for label, wanted, _ in interfaces:
        if not members[label]:
            faults.append(f'no pin of the {label} interface')

    for fault in faults:
        print(f'FAULT {fault}')
    print(f'pins of {args.level}: {len(rows)} signal pins, {len(supplies)} supply pins')
    verdict = 'fail' if faults else 'pass'
    print(f'pins: {verdict}')
    if faults or not args.out:
        return 1 if faults else 0

    summary = []
    for label, wanted, _ in interfaces:
        found = members[label]
        edges = sorted({e for e, _, _ in found}, key=EDGES.index)
        layers = sorted({l for _, l, _ in found})
        along = [a for _, _, a in found]
        summary.append((label, len(found), wanted, ', '.join(edges), ', '.join(layers), f'{min(along):.2f} to {max(along):.2f}'))

    fingerprint = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    title = f'Pins of {args.level}'
    source = args.source or args.def_file
    lines = [title, '=' * len(title), '',
             f'This file is generated by ``scripts/pin_table.py`` (``make pins``) at commit {checkout()}, from ``{source}`` '
             f'with SHA-256 {fingerprint[:16]}, the hash that the hand-off manifest gives the DEF. '
             'Edit the script or the layout, not this file.', '',
             f'The die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um with its origin at ({die[0]:.2f}, {die[1]:.2f}). '
             'Positions are the centres of the pin shapes in um. The width runs along the edge and the depth into the die.', '',
             'Interfaces', '----------', '']
    lines += table(['interface', 'pins', 'planned edge', 'edge in the DEF', 'layer', 'span along the edge (um)'], summary)
    lines += ['', 'Supply pins', '-----------', '']
    lines += table(['net', 'use', 'layer', 'shapes', 'edges reached'], supplies)
    lines += ['', 'Signal pins', '-----------', '']
    lines += table(['pin', 'direction', 'interface', 'edge', 'layer', 'x', 'y', 'width', 'depth'], rows)
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print(f'wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
