#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_straps.py    Supply straps of a layer against a start layout
# ----------------------------------------------------------------------
"""Compare the vertical straps of one layer, net by net, in two DEF files.

A strap is matched by net, width and x. Its ends may differ by at most
--end-um, since the power grid extends a strap's end over the enclosure
of a via to the rail below where the rows reach it, and the rows follow
the macros. Exits 1 when a strap was added, removed, moved or widened,
when its ends differ by more, or when either file has no strap on the
layer.
"""

import argparse
import re
import sys

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)")


def straps(path, layer):
    text = open(path).read()
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        sys.exit(f"FAIL  {path}: no SPECIALNETS section")
    found = set()
    for entry in text[start:end].split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for match in WIRE.finditer(entry):
            if match.group(1) != layer:
                continue
            shape = re.search(r"\+\s*SHAPE\s+(\S+)", match.group(3))
            points = tuple(re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", match.group(4)))
            found.add((name.group(1), int(match.group(2)), shape.group(1) if shape else "", points))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the layout to check")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--end-um", type=float, default=0.5)
    args = parser.parse_args()

    before = straps(args.start, args.layer)
    after = straps(args.final, args.layer)
    failures = 0
    for label, wires in (("start", before), ("final", after)):
        if not wires:
            print(f"FAIL  no {args.layer} strap in the {label} layout")
            failures += 1

    def by_place(wires):
        placed = {}
        for net, width, shape, points in wires:
            xs = {point[0] for point in points if point[0] != "*"}
            ys = [int(point[1]) for point in points if point[1] != "*"]
            if len(xs) != 1 or len(ys) != 2:
                print(f"FAIL  {args.layer} wire of {net} is not one vertical strap: {points}")
                continue
            placed[(net, width, int(xs.pop()))] = (min(ys), max(ys))
        return placed

    start = by_place(before)
    final = by_place(after)
    if len(start) != len(before) or len(final) != len(after):
        failures += 1
    for key in sorted(set(start) - set(final)):
        print(f"FAIL  {args.layer} strap of {key[0]} at x {key[2] / 1000} um, {key[1] / 1000} um wide, missing")
        failures += 1
    for key in sorted(set(final) - set(start)):
        print(f"FAIL  {args.layer} strap of {key[0]} at x {key[2] / 1000} um, {key[1] / 1000} um wide, added")
        failures += 1
    largest = 0
    for key in sorted(set(start) & set(final)):
        shift = max(abs(start[key][0] - final[key][0]), abs(start[key][1] - final[key][1])) / 1000
        largest = max(largest, shift)
        if shift > args.end_um:
            print(f"FAIL  {args.layer} strap of {key[0]} at x {key[2] / 1000} um: ends {start[key]} against {final[key]}")
            failures += 1
    if failures == 0:
        nets = sorted({key[0] for key in final})
        print(f"pass  {len(final)} {args.layer} straps of {', '.join(nets)} at the start layout's places and widths, "
              f"ends within {largest:.2f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
