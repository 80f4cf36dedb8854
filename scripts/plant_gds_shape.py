#!/usr/bin/env python3
"""Copies a GDS with one extra box on a layer of the top cell, as a planted bad input."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layer", required=True, help="LAYER/DATATYPE")
parser.add_argument("--out", required=True)
args = parser.parse_args()
layout = db.Layout()
layout.read(args.gds)
number, datatype = (int(value) for value in args.layer.split("/"))
layout.cell(args.top).shapes(layout.layer(number, datatype)).insert(db.Box(0, 0, 2000, 2000))
layout.write(args.out)
print(f"plant: one box on {args.layer} in {args.out}")
