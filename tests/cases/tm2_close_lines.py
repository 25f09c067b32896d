#!/usr/bin/env python3
"""A small GDS of TopMetal2 lines in which only the first pair breaks TM2.bR."""
import argparse

import klayout.db as db

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('out')
    parser.add_argument('--clean', action='store_true', help='leave the breaking pair out')
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('tm2_close_lines')
    shapes = top.shapes(layout.layer(*TOPMETAL2))

    def line(x, y, width, length):
        shapes.insert(db.DBox(x, y, x + length, y + width))

    # two 6 um lines 3 um apart over 60 um: the fault
    if not args.clean:
        line(0, 0, 6, 60)
        line(0, 9, 6, 60)
    # the same spacing over 40 um, lines of 4 um over 60 um, and 6 um lines 5 um apart
    line(100, 0, 6, 40)
    line(100, 9, 6, 40)
    line(200, 0, 4, 60)
    line(200, 7, 4, 60)
    line(300, 0, 6, 60)
    line(300, 11, 6, 60)
    layout.write(args.out)


if __name__ == '__main__':
    main()
