#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_picture.py    Spare clusters and lag unit cells of a DEF, as SVG
# ----------------------------------------------------------------------

import argparse
import pathlib
import re

COLOURS = {"spare": "#d62728", "lag": "#1f77b4", "other": "#c8c8c8"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("svg_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = pathlib.Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)

    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    shapes = [f'<rect width="{args.width}" height="{height}" fill="white"/>']
    dots = {"other": [], "lag": [], "spare": []}
    for name, master, x, y, orient in placed:
        x = float(x) / units
        y = float(y) / units
        width, tall = sizes.get(master, (0.0, 0.0))
        if master.startswith("sg13g2_fill") or width == 0.0:
            continue
        if width > 100:
            left = (x - die[0]) * scale
            top = height - (y + tall - die[1]) * scale
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" '
                          f'height="{tall * scale:.1f}" fill="#e8f0c8" stroke="#708040"/>')
            continue
        kind = "spare" if name.startswith("spare_") else "lag" if name.startswith("u_lag") else "other"
        dots[kind].append(((x + width / 2 - die[0]) * scale, height - (y + tall / 2 - die[1]) * scale))
    for kind in ("other", "lag", "spare"):
        radius = 2.0 if kind == "spare" else 0.6
        for cx, cy in dots[kind]:
            shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="{radius}" fill="{COLOURS[kind]}"/>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n'
           + "\n".join(shapes) + "\n</svg>\n")
    pathlib.Path(args.svg_file).write_text(svg)
    print(f"{args.svg_file}: {len(dots['spare'])} spares, {len(dots['lag'])} lag unit cells, "
          f"{len(dots['other'])} other cells")


if __name__ == "__main__":
    main()
