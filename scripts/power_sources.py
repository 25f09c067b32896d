#!/usr/bin/env python3
"""Holds the top's power sources of the sign-off configuration to the TopMetal2 straps and pins of its DEF."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

NETS = ('VDD', 'VSS')
LAYER = 'TopMetal2'
PLACEMENTS = ('FIXED', 'PLACED', 'COVER')
PIN_KEYWORDS = {'NET', 'SPECIAL', 'DIRECTION', 'USE', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY'}
NET_KEYWORDS = {'USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'ORIGINAL', 'PATTERN', 'ESTCAP', 'VOLTAGE', 'FIXEDBUMP'}
ORIENTATIONS = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
                'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, 1, 1, 0), 'FE': (0, -1, -1, 0)}


class Unreadable(Exception):
    pass


def numbers(text):
    return [int(value) for value in re.findall(r'-?\d+', text)]


def placed(rect, origin, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs, ys = zip(*corners)
    return min(xs), min(ys), max(xs), max(ys)


def die_area(values, where):
    points = list(zip(values[0::2], values[1::2]))
    if len(points) not in (2, 4):
        raise Unreadable(f'{where}: the die is not a rectangle')
    xs, ys = [sorted({point[axis] for point in points}) for axis in (0, 1)]
    if len(points) == 4 and set(points) != {(x, y) for x in xs for y in ys}:
        raise Unreadable(f'{where}: the die is not a rectangle')
    return xs[0], ys[0], xs[-1], ys[-1]


def wire_segments(path, layer, width, where):
    segments = []
    previous = None
    via_seen = False
    tokens = re.findall(r'\([^)]*\)|\S+', path)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.startswith('('):
            fields = token[1:-1].split()
            if not re.fullmatch(r'(-?\d+|\*) (-?\d+|\*)( -?\d+)?', ' '.join(fields)) or ('*' in fields and not previous):
                raise Unreadable(f'{where}: point {token}')
            x = previous[0] if fields[0] == '*' and previous else int(fields[0])
            y = previous[1] if fields[1] == '*' and previous else int(fields[1])
            extension = int(fields[2]) if len(fields) == 3 else 0
            if previous:
                if via_seen:
                    raise Unreadable(f'{where}: the path goes on past a via, on a layer that the DEF does not name')
                segments.append((layer, width, previous, (x, y, extension)))
            previous = (x, y, extension)
            index += 1
        elif token == 'MASK':
            index += 2
        elif token == 'DO':
            index += 7
        elif re.fullmatch(r'[A-Za-z_][\w.$-]*', token):
            via_seen = True
            index += 1
        else:
            raise Unreadable(f'{where}: {token} in a wire path')
    return segments


def read_def(path):
    units = die = None
    pins = {net: [] for net in NETS}
    wires = {net: [] for net in NETS}
    sections = set()
    section = None
    pin_net = wire_net = None
    pending = []

    def flush_port(where):
        if pending:
            raise Unreadable(f'{where}: pin shapes of {pin_net} without a placement')

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            where = f'{path}:{number}'
            text = line.strip()
            if section is None:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    units = int(text.split()[3])
                elif text.startswith('DIEAREA'):
                    die = die_area(numbers(text), where)
                elif re.match(r'(PINS|SPECIALNETS) \d+ ;$', text):
                    section = text.split()[0]
                continue
            if text == f'END {section}':
                if section == 'PINS':
                    flush_port(where)
                sections.add(section)
                section = None
                continue

            body = text.rstrip(';').strip()
            if section == 'PINS':
                if body.startswith('- '):
                    flush_port(where)
                    found = re.search(r'\+ NET (\S+)', body)
                    pin_net = found.group(1) if found and found.group(1) in NETS else None
                    if pin_net and re.search(r'\+ (PORT|LAYER|POLYGON|VIA|FIXED|PLACED|COVER)\b', body):
                        raise Unreadable(f'{where}: {text}')
                    continue
                if pin_net is None:
                    continue
                keyword = body.split()[1] if body.startswith('+ ') and len(body.split()) > 1 else None
                if keyword == 'PORT':
                    flush_port(where)
                elif keyword == 'LAYER':
                    found = re.match(r'\+ LAYER (\S+)(?: .*?)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$', body)
                    if not found:
                        raise Unreadable(f'{where}: {text}')
                    pending.append((found.group(1), tuple(int(v) for v in found.groups()[1:])))
                elif keyword in PLACEMENTS:
                    found = re.match(r'\+ \S+ \( (-?\d+) (-?\d+) \) (\S+)$', body)
                    if not found or found.group(3) not in ORIENTATIONS:
                        raise Unreadable(f'{where}: {text}')
                    origin = (int(found.group(1)), int(found.group(2)))
                    pins[pin_net] += [(layer, placed(rect, origin, found.group(3))) for layer, rect in pending]
                    pending.clear()
                elif keyword not in PIN_KEYWORDS:
                    raise Unreadable(f'{where}: {text}')
                continue

            if body.startswith('- '):
                wire_net = body.split()[1] if body.split()[1] in NETS else None
                if wire_net and re.search(r'\+ (ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b', body):
                    raise Unreadable(f'{where}: {text}')
                continue
            if wire_net is None or body.startswith('(') or not body:
                continue
            found = re.match(r'(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|STYLE) \S+)*) (\(.*)$', body)
            if found:
                wires[wire_net] += wire_segments(found.group(4), found.group(1), int(found.group(2)), where)
            elif re.match(r'\+ (RECT|POLYGON) ', body):
                if body.split()[2] == LAYER:
                    raise Unreadable(f'{where}: {LAYER} shape given as a {body.split()[1]}')
            elif not (body.startswith('+ VIA ') or (body.startswith('+ ') and body.split()[1] in NET_KEYWORDS)):
                raise Unreadable(f'{where}: {text}')

    if section:
        raise Unreadable(f'{path}: {section} has no end')
    missing = [name for name, value in (('UNITS', units), ('DIEAREA', die)) if value is None]
    missing += [name for name in ('PINS', 'SPECIALNETS') if name not in sections]
    if missing:
        raise Unreadable(f'{path}: no {", ".join(missing)}')
    return units, die, pins, wires


def straps_of(segments, faults, net, units):
    pieces = {}
    for layer, width, start, end in segments:
        if layer != LAYER:
            continue
        if start[1] == end[1]:
            left, right = sorted((start, end))
            pieces.setdefault((start[1], width), []).append([left[0] - left[2], right[0] + right[2]])
        elif start[0] == end[0]:
            faults.append(f'{net} has a vertical {LAYER} wire at x = {start[0] / units:.2f}, which is no strap that this check knows')
        else:
            raise Unreadable(f'{net}: a diagonal {LAYER} wire from {start[:2]} to {end[:2]}')
    straps = []
    for (y, width), spans in pieces.items():
        spans.sort()
        merged = [spans[0]]
        for left, right in spans[1:]:
            if left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        straps += [{'y': y, 'width': width, 'x': tuple(span), 'pins': [], 'sources': []} for span in merged]
    return sorted(straps, key=lambda strap: (strap['y'], strap['x']))


def read_sources(path, seen=()):
    config = tomllib.loads(Path(path).read_text())
    includes = config.get('include', [])
    sources = dict(config.get('power', {}).get('sources', {}))
    for include in [includes] if isinstance(includes, str) else includes:
        if include in seen:
            continue
        for net, points in read_sources(include, seen + (path,)).items():
            if net in sources:
                raise Unreadable(f'{include}: sources.{net} is given twice')
            sources[net] = points
    return sources


def check(units, die, pins, wires, sources):
    faults = []
    rows = []
    um = lambda value: f'{value / units:.2f}'
    edges = {'west': die[0], 'east': die[2]}
    unknown = sorted(set(sources) - set(NETS))
    if unknown:
        raise Unreadable(f'sources of {", ".join(unknown)}, which the check does not cover')
    for net in NETS:
        if net not in sources:
            raise Unreadable(f'no [power] sources.{net} in the configuration')
        straps = straps_of(wires[net], faults, net, units)
        if not straps:
            raise Unreadable(f'no {LAYER} strap of {net} in SPECIALNETS')

        # straps and their pins
        for strap in straps:
            name = f'{net} strap at y = {um(strap["y"])}'
            for side, edge in edges.items():
                end = strap['x'][0] if side == 'west' else strap['x'][1]
                if end != edge:
                    faults.append(f'{name} ends at x = {um(end)}, short of the {side} die edge at x = {um(edge)}')
                for layer, rect in pins[net]:
                    touches = rect[0] <= edge if side == 'west' else rect[2] >= edge
                    covers = rect[1] <= strap['y'] <= rect[3] and rect[0] <= strap['x'][1] and rect[2] >= strap['x'][0]
                    if layer == LAYER and touches and covers:
                        strap['pins'].append(side)
                        break
                else:
                    faults.append(f'{name} has no pin shape at its {side} end')

        # each source on a strap near a die edge
        for entry in sources[net]:
            if not (isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                    and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:])):
                raise Unreadable(f'sources.{net} holds {entry!r}, not ["layer", x, y]')
            layer, x, y = entry[0], round(entry[1] * units), round(entry[2] * units)
            name = f'{net} source ({um(x)}, {um(y)})'
            if layer != LAYER:
                faults.append(f'{name} is on {layer}, not on a {LAYER} strap')
                continue
            under = [strap for strap in straps if strap['x'][0] <= x <= strap['x'][1] and 2 * abs(y - strap['y']) <= strap['width']]
            if not under:
                faults.append(f'{name} lies on no strap of {net}')
                continue
            for strap in under:
                strap['sources'].append(x)
            side, distance = min(((side, abs(x - edge)) for side, edge in edges.items()), key=lambda pair: pair[1])
            width = max(strap['width'] for strap in under)
            if distance > width:
                faults.append(f'{name} is {um(distance)} um from the {side} die edge, over the strap width of {um(width)} um')

        # a source at each end of every strap
        for strap in straps:
            for side, edge in edges.items():
                if not any(abs(x - edge) <= strap['width'] for x in strap['sources']):
                    faults.append(f'{net} strap at y = {um(strap["y"])} has no source at its {side} end')
            rows.append((net, um(strap['y']), um(strap['width']), f'{um(strap["x"][0])} .. {um(strap["x"][1])}',
                         ' '.join(strap['pins']) or '-', ' '.join(um(x) for x in sorted(strap['sources'])) or '-'))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', help='routed DEF of the top')
    parser.add_argument('config', help='sign-off configuration with [power] sources')
    args = parser.parse_args()

    try:
        sources = read_sources(args.config)
        units, die, pins, wires = read_def(args.def_file)
        rows, faults = check(units, die, pins, wires, sources)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f'ERROR {error}')
        print('power sources: fail')
        return 2

    header = ('net', 'strap y (um)', 'width (um)', 'x range (um)', 'pins', 'sources at x (um)')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f'{len(rows)} straps, {sum(len(points) for points in sources.values())} sources, {len(faults)} faults')
    for fault in faults:
        print(f'FAULT {fault}')
    print(f'power sources: {"fail" if faults else "pass"}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
