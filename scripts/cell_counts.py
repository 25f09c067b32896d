#!/usr/bin/env python3
"""Cells of a flat netlist by unit, buffers apart, with the kit's cell areas."""
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def cell_areas(liberty):
    areas = {}
    cell = None
    for line in Path(liberty).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
        found = re.match(r'\s*area\s*:\s*([\d.]+)', line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def main():
    netlist = Path(sys.argv[1]).read_text()
    liberty = sys.argv[2] if len(sys.argv) > 2 else None
    areas = cell_areas(liberty) if liberty else {}
    counts = defaultdict(Counter)
    area = defaultdict(float)
    for master, name in re.findall(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\(', netlist, re.M):
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        path = name.lstrip('\\').split('.')[:-1]
        unit = '.'.join(path[:2] if path and path[0].startswith('g_') else path[:1]) or '(top)'
        kind = 'buffers' if re.match(r'sg13g2_buf_\d+$', master) else (
            'registers' if re.match(r'sg13g2_s?dfr', master) else (
                'macros' if not master.startswith('sg13g2_') else 'logic'))
        counts[unit][kind] += 1
        if kind != 'buffers':
            area[unit] += areas.get(master, 0.0)
    print(f"{'unit':24} {'cells':>8} {'registers':>10} {'buffers':>8} {'area_um2':>12}")
    total = Counter()
    total_area = 0.0
    for unit in sorted(counts):
        kinds = counts[unit]
        cells = kinds['logic'] + kinds['registers']
        print(f"{unit:24} {cells:8d} {kinds['registers']:10d} {kinds['buffers']:8d} {area[unit]:12.0f}")
        total.update(kinds)
        total_area += area[unit]
    cells = total['logic'] + total['registers']
    print(f"{'total':24} {cells:8d} {total['registers']:10d} {total['buffers']:8d} {total_area:12.0f}")
    print(f"macros {total['macros']} (not counted above)")


if __name__ == '__main__':
    main()
