#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_access.py    Spare pins that a metal-only change can still reach
# ----------------------------------------------------------------------
"""Count the spare cells of a routed DEF whose every signal pin is open.

A pin counts as open when a Via1 can land on its Metal1 shape at a
Metal2 track with its Metal2 pad at Metal2 spacing from every wire, pad
and patch of another net, and its cut at Via1 spacing from every other
net's Via1. The pin's own net (a tie) does not block it, since a change
takes that wire off. This is a geometric estimate of the router's pin
access, not the router itself.
"""

import argparse
import collections
import re
import sys

CUT_HALF = 95          # Via1 cut, half of 0.19 um
PAD_HALF = 150         # Metal2 pad of Via1 and Via2, about 0.30 um square
WIRE_HALF = 100        # Metal2 width 0.20 um
METAL2_SPACE = 210
VIA1_SPACE = 220
BIN = 5000             # spatial bins of 5 um


def parse_lef(path, masters):
    pins = collections.defaultdict(dict)
    sizes = {}
    macro = pin = layer = None
    signal = False
    for raw in open(path):
        words = raw.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
            continue
        if macro is None:
            continue
        if words[0] == "SIZE":
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin, signal = words[1], True
        elif words[0] == "USE" and pin:
            signal = words[1].rstrip(";") == "SIGNAL"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and pin and signal and layer == "Metal1":
            values = [round(float(value) * 1000) for value in words[1:] if value != ";"]
            if words[0] == "RECT":
                x0, y0, x1, y1 = values
                values = [x0, y0, x1, y0, x1, y1, x0, y1]
            points = list(zip(values[0::2], values[1::2]))
            pins[macro].setdefault(pin, []).append(points)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins, sizes


def inside(point, polygon):
    x, y = point
    result = False
    count = len(polygon)
    for index in range(count):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % count]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def place(points, origin, orient, size):
    ox, oy = origin
    width, height = size
    moved = []
    for x, y in points:
        if orient == "N":
            moved.append((ox + x, oy + y))
        elif orient == "S":
            moved.append((ox + width - x, oy + height - y))
        elif orient == "FN":
            moved.append((ox + width - x, oy + y))
        elif orient == "FS":
            moved.append((ox + x, oy + height - y))
        else:
            raise ValueError(f"orientation {orient}")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    track = re.search(r"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER Metal2 ;", text, re.M)
    if not track:
        print("spare_access: no Metal2 tracks in the DEF", file=sys.stderr)
        return 1
    track_origin, track_step = int(track.group(1)), int(track.group(2))

    components = {}
    for match in re.finditer(r"^\s*- (spare_c\d+_\S+) (\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             text, re.M):
        components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    if not components:
        print("spare_access: no spare cells in the DEF", file=sys.stderr)
        return 1
    pins, sizes = parse_lef(args.lef, {master for master, _, _ in components.values()})

    # Other nets' Metal2 shapes and Via1 cuts, binned, with their net
    nets_start = text.index("\nNETS ")
    nets_text = text[nets_start:text.index("\nEND NETS", nets_start)]
    metal2 = collections.defaultdict(list)
    via1 = collections.defaultdict(list)
    pin_net = {}

    def add(bins, box, net):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                bins[(bx, by)].append((box, net))

    for block in nets_text.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0]):
            if inst in components:
                pin_net[(inst, pin)] = name
        for line in block.split("\n"):
            match = re.search(r"(?:ROUTED|NEW) (Metal\d) (.*)", line)
            if not match:
                continue
            layer, rest = match.groups()
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                px = last[0] if x == "*" else int(x)
                py = last[1] if y == "*" else int(y)
                last = (px, py)
                points.append(last)
            tail = rest.split(")")[-1].strip()
            patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
            if layer == "Metal2":
                if patch and points:
                    x, y = points[0]
                    dx0, dy0, dx1, dy1 = map(int, patch.groups())
                    add(metal2, (x + dx0, y + dy0, x + dx1, y + dy1), name)
                elif len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    add(metal2, (min(x0, x1) - WIRE_HALF, min(y0, y1) - WIRE_HALF,
                                 max(x0, x1) + WIRE_HALF, max(y0, y1) + WIRE_HALF), name)
                if len(points) == 1 and tail.startswith("Via2"):
                    x, y = points[0]
                    add(metal2, (x - PAD_HALF, y - PAD_HALF, x + PAD_HALF, y + PAD_HALF), name)
            if layer == "Metal1" and len(points) == 1 and tail.startswith("Via1"):
                x, y = points[0]
                add(metal2, (x - PAD_HALF, y - PAD_HALF, x + PAD_HALF, y + PAD_HALF), name)
                add(via1, (x - CUT_HALF, y - CUT_HALF, x + CUT_HALF, y + CUT_HALF), name)

    def clear(bins, box, space, own):
        x0, y0, x1, y1 = box[0] - space, box[1] - space, box[2] + space, box[3] + space
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for other, net in bins.get((bx, by), ()):
                    if net != own and other[0] < x1 and other[2] > x0 and other[1] < y1 and other[3] > y0:
                        return False
        return True

    def open_pin(inst, pin):
        master, origin, orient = components[inst]
        own = pin_net.get((inst, pin))
        for shape in pins[master][pin]:
            polygon = place(shape, origin, orient, sizes[master])
            xs = [x for x, _ in polygon]
            ys = [y for _, y in polygon]
            first = track_origin + ((min(xs) - track_origin) // track_step + 1) * track_step
            for x in range(first, max(xs) + 1, track_step):
                for y in range(min(ys), max(ys) + 1, 50):
                    corners = [(x + sx * CUT_HALF, y + sy * CUT_HALF) for sx in (-1, 1) for sy in (-1, 1)]
                    if not all(inside(corner, polygon) for corner in corners):
                        continue
                    pad = (x - PAD_HALF, y - PAD_HALF, x + PAD_HALF, y + PAD_HALF)
                    cut = (x - CUT_HALF, y - CUT_HALF, x + CUT_HALF, y + CUT_HALF)
                    if clear(metal2, pad, METAL2_SPACE, own) and clear(via1, cut, VIA1_SPACE, own):
                        return True
        return False

    kinds = collections.defaultdict(lambda: [0, 0])
    shut = []
    for inst in sorted(components):
        master = components[inst][0]
        if master not in pins or not pins[master]:
            continue
        closed = [pin for pin in sorted(pins[master]) if not open_pin(inst, pin)]
        kinds[master][0] += 1
        kinds[master][1] += not closed
        if closed:
            shut.append(f"{inst} ({', '.join(closed)})")

    print(f"{'Spare kind':<20} {'Cells':>6} {'All pins open':>14}")
    total = [0, 0]
    for master in sorted(kinds):
        cells, good = kinds[master]
        total[0] += cells
        total[1] += good
        print(f"{master:<20} {cells:>6} {good:>14}")
    print(f"{'all kinds':<20} {total[0]:>6} {total[1]:>14}")
    for line in shut:
        print(f"shut in: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
