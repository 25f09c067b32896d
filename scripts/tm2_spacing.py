#!/usr/bin/env python3
"""Holds a layout to the kit's rule TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from
any TopMetal2 line that runs beside it for more than 50 um, power straps and rings included."""
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.tl as tl

WIDTH = 5.0
SPACE = 5.0
RUN = 50.0
LAYER_NAME = 'TopMetal2.drawing'
KIT = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2'


def kit_layer():
    properties = KIT / 'libs.tech/klayout/tech/sg13g2.lyp'
    text = properties.read_text()
    found = re.search(rf'<name>{re.escape(LAYER_NAME)}</name>\s*<source>(\d+)/(\d+)', text)
    if not found:
        raise RuntimeError(f'{LAYER_NAME} is not in {properties}')
    return int(found.group(1)), int(found.group(2))


def read_layout(path, lefs):
    """A GDS as it is; a DEF through the kit's layer map, with the LEF files that it names."""
    layout = db.Layout()
    if str(path).endswith('.def'):
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = lefs
        options.lefdef_config.map_file = str(KIT / 'libs.tech/klayout/tech/sg13g2.map')
        options.lefdef_config.read_lef_with_def = False
        options.lefdef_config.produce_cell_outlines = False
        # cells without a LEF become empty, which is no fault where only the grid's straps count
        tl.Logger.set_verbosity(-1)
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    return layout


def check(path, top_name, require, lefs):
    layout = read_layout(path, lefs)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f'{path} has no cell {top_name}')
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise RuntimeError(f'{path} has {len(tops)} top cells; name one')
        top = tops[0]
    layer, datatype = kit_layer()
    index = layout.find_layer(layer, datatype)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()

    dbu = layout.dbu
    lines = [f'TopMetal2 spacing, {path}, cell {top.name}, layer {layer}/{datatype}']
    if metal.is_empty():
        lines.append('no TopMetal2 shapes')
        return lines, ['no TopMetal2 shapes'] if require else []

    # an opening by half the width drops every part of 5 um or less
    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    close = metal.space_check(int(round(SPACE / dbu)), metrics=db.Region.Projection,
                              min_projection=int(round(RUN / dbu)) + 1)

    faults = []
    for pair in close.each():
        along = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
        if along * dbu <= RUN:
            continue
        box = pair.bbox()
        faults.append(f'{pair.distance() * dbu:.2f} um apart over {along * dbu:.1f} um at '
                      f'({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})')

    area = metal.area() * dbu * dbu
    lines.append(f'{metal.count()} shapes, {area:.0f} um2; {wide.count()} parts wider than {WIDTH:g} um')
    lines.append(f'{close.count()} places closer than {SPACE:g} um over more than {RUN:g} um, '
                 f'{len(faults)} beside a wide line')
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds', help='GDS, or a DEF of the power grid')
    parser.add_argument('--lef', action='append', default=[], help='LEF for a DEF, technology first')
    parser.add_argument('--top', help='cell to check, if the layout has several top cells')
    parser.add_argument('--report', help='file for the report, beside standard output')
    parser.add_argument('--require-shapes', action='store_true',
                        help='fail on a layout without TopMetal2, as at a top that carries its power there')
    args = parser.parse_args()
    try:
        if not Path(args.gds).is_file():
            raise RuntimeError(f'{args.gds} is missing')
        lines, faults = check(args.gds, args.top, args.require_shapes, args.lef)
    except (RuntimeError, OSError, KeyError) as error:
        lines, faults = [f"TopMetal2 spacing: can't run: {error}"], ["can't run"]
    lines += [f'FAULT {fault}' for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f'FAULT and {len(faults) - 40} more')
    lines.append('TopMetal2 spacing: ' + ('fail' if faults else 'pass'))
    text = '\n'.join(lines) + '\n'
    if args.report:
        Path(args.report).write_text(text)
    print(text, end='')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
