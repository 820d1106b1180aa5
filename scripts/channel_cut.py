#!/usr/bin/env python3
# ----------------------------------------------------------------------
# channel_cut.py    Nets across north to south cuts of the residual channel
# ----------------------------------------------------------------------
"""Count the nets whose global-route guides cross north to south cuts
through the residual channel, by layer.

Reads the guides (write_guides) and the channel's box between the banks'
pin rows (channel.txt, written by scripts/trial_screen.tcl), and cuts at
the channel's west mouth, middle and east mouth and at every tenth of
its length between. A net counts on a cut where one of its guides spans
the cut's x and lies within the channel's height.
"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("channel", help="channel.txt: channel x1 y1 x2 y2 (um)")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    args = parser.parse_args()

    line = open(args.channel).read().split()
    if len(line) != 5 or line[0] != "channel":
        sys.exit(f"{args.channel}: no channel line")
    x1, y1, x2, y2 = (float(value) * args.units for value in line[1:])
    cuts = [x1 + (x2 - x1) * step / 10 for step in range(11)]
    # Mouths just inside the channel
    cuts[0] += 2 * args.units
    cuts[-1] -= 2 * args.units

    crossing = [collections.defaultdict(set) for _ in cuts]
    net = None
    guides = 0
    with open(args.guides) as source:
        for text in source:
            text = text.strip()
            if not text:
                continue
            if text == "(":
                continue
            if text == ")":
                net = None
                continue
            fields = text.split()
            if len(fields) == 1:
                net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"{args.guides}: unread line {text!r}")
            gx1, gy1, gx2, gy2 = (int(value) for value in fields[:4])
            layer = fields[4]
            guides += 1
            if gy2 <= y1 or gy1 >= y2:
                continue
            for index, cut in enumerate(cuts):
                if gx1 < cut < gx2:
                    crossing[index][layer].add(net)
    if guides == 0:
        sys.exit(f"{args.guides}: no guide read")

    layers = sorted({layer for cut in crossing for layer in cut})
    print(f"channel x {x1 / args.units:.1f} to {x2 / args.units:.1f} um, y {y1 / args.units:.1f} to {y2 / args.units:.1f} um")
    print("cut_um    nets  " + "  ".join(f"{layer:>7}" for layer in layers))
    for cut, by_layer in zip(cuts, crossing):
        nets = set().union(*by_layer.values()) if by_layer else set()
        print(f"{cut / args.units:8.1f}  {len(nets):5d}  " + "  ".join(f"{len(by_layer[layer]):7d}" for layer in layers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
