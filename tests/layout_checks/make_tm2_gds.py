#!/usr/bin/env python3
"""Small GDS with two TopMetal2 lines inside a 300 um block outline."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("out")
parser.add_argument("--width", type=float, default=6.0, help="line width, um")
parser.add_argument("--gap", type=float, default=4.0, help="space between the lines, um")
parser.add_argument("--run", type=float, default=60.0, help="parallel run, um")
parser.add_argument("--bottom", type=float, default=80.0, help="south edge of the first line, um")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rosarno_drx")
topmetal2 = layout.layer(134, 0)
boundary = layout.layer(189, 4)

top.shapes(boundary).insert(db.DBox(0, 0, 300, 300))
first = args.bottom
second = first + args.width + args.gap
top.shapes(topmetal2).insert(db.DBox(20, first, 20 + args.run, first + args.width))
top.shapes(topmetal2).insert(db.DBox(20, second, 20 + args.run, second + args.width))
layout.write(args.out)
