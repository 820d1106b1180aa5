#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compact_pins.py    Pin placement of the compact slot from a routed DEF
# ----------------------------------------------------------------------
"""Write pin placement commands for the compact outline.

Each pin keeps its edge and its place in the order along that edge. The
stretch that each group of pins takes is set by the macros, as in the
released outline: shot inputs on the west edge from the core's south
edge up to the input queue's halo, shot outputs on the east edge from
the output queue's halo upward, host and test pins on the south edge
from the core's west edge to the output queue's halo.

- West and south: positions are scaled from the released stretch to the
  compact one.
- East: the 66 output pins keep their spacing and move with the output
  queue's halo.

Every position is snapped to the pin layer's track grid and kept at
least two tracks from its neighbour, so the order along an edge never
changes.
"""

import argparse
import pathlib
import re
import sys

SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)

# Track pitch of the pin layers (flow/make_tracks.tcl): vertical Metal2
# pins step in x, horizontal Metal3 pins in y.
PITCH = {"Metal2": 0.48, "Metal3": 0.42}


def read_pins(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in DIE.search(text).groups()]
    pins_text = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if pins_text is None:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in re.split(r"^\s*-\s+", pins_text.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s+USE\s+(?:POWER|GROUND)", entry):
            continue
        shapes = SHAPE.findall(entry)
        points = POINT.findall(entry)
        if len(shapes) != 1 or len(points) != 1:
            sys.exit(f"{name}: {len(shapes)} shapes and {len(points)} points, one of each expected")
        layer, x1, y1, x2, y2 = shapes[0][0], *(int(value) for value in shapes[0][1:])
        x, y = int(points[0][0]) / units, int(points[0][1]) / units
        pins.append({"name": name, "layer": layer, "x": x, "y": y,
                     "w": (x2 - x1) / units, "h": (y2 - y1) / units})
    return die, pins


def edge_of(pin, die):
    gaps = {"S": pin["y"] - die[1], "N": die[3] - pin["y"], "W": pin["x"] - die[0], "E": die[2] - pin["x"]}
    return min(gaps, key=gaps.get)


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def place_edge(pins, along, mapping, pitch, end):
    """Map one edge's pins in order, snapped and two tracks apart.

    Where pins that stood two tracks apart are drawn closer by the scale,
    they are pushed apart forward, and back again from the stretch's end
    if that takes the last one past it."""
    pins = sorted(pins, key=lambda pin: pin[along])
    last = None
    for pin in pins:
        value = snap(mapping(pin[along]), pitch)
        if last is not None and value < last + 2 * pitch - 1e-6:
            value = snap(last + 2 * pitch, pitch)
        pin["new"] = value
        last = value
    limit = snap(end - pitch / 2, pitch) if snap(end, pitch) > end else snap(end, pitch)
    for pin in reversed(pins):
        if pin["new"] > limit + 1e-6:
            pin["new"] = limit
        limit = snap(pin["new"] - 2 * pitch, pitch)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF whose pins are kept in edge and order")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    parser.add_argument("--released", required=True, type=float, nargs=3, metavar=("WEST_TOP", "EAST_FLOOR", "SOUTH_END"),
                        help="pin stretch ends of the DEF's outline (um)")
    parser.add_argument("--compact", required=True, type=float, nargs=3, metavar=("WEST_TOP", "EAST_FLOOR", "SOUTH_END"),
                        help="pin stretch ends of the compact outline (um)")
    parser.add_argument("--core", required=True, type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="core of the compact outline (um)")
    parser.add_argument("--die", required=True, type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die of the compact outline (um)")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    core_x1, core_y1, _, _ = args.core
    width, height = args.die
    released_top, released_floor, released_end = args.released
    compact_top, compact_floor, compact_end = args.compact

    edges = {}
    for pin in pins:
        edges.setdefault(edge_of(pin, die), []).append(pin)
    if "N" in edges:
        sys.exit(f"{len(edges['N'])} pins on the north edge, which the compact outline has none on")

    west_scale = (compact_top - core_y1) / (released_top - core_y1)
    south_scale = (compact_end - core_x1) / (released_end - core_x1)
    shift = compact_floor - released_floor
    lines = []
    counts = {}
    for side, edge_pins in sorted(edges.items()):
        layers = {pin["layer"] for pin in edge_pins}
        if len(layers) != 1:
            sys.exit(f"edge {side}: pins on {sorted(layers)}, one layer expected")
        pitch = PITCH[layers.pop()]
        if side == "W":
            placed = place_edge(edge_pins, "y", lambda y: core_y1 + (y - core_y1) * west_scale, pitch,
                                compact_top)
            stretch = (core_y1, compact_top)
        elif side == "E":
            placed = place_edge(edge_pins, "y", lambda y: y + shift, pitch, height)
            stretch = (compact_floor, height)
        else:
            placed = place_edge(edge_pins, "x", lambda x: core_x1 + (x - core_x1) * south_scale, pitch,
                                compact_end)
            stretch = (core_x1, compact_end)
        first, last = placed[0]["new"], placed[-1]["new"]
        if first < stretch[0] - 1e-6 or last > stretch[1] + 1e-6:
            sys.exit(f"edge {side}: pins from {first} to {last} leave the stretch {stretch[0]:.2f} to {stretch[1]:.2f}")
        counts[side] = (len(placed), first, last)
        for pin in placed:
            if side == "W":
                x, y = pin["w"] / 2, pin["new"]
            elif side == "E":
                x, y = width - pin["w"] / 2, pin["new"]
            else:
                x, y = pin["new"], pin["h"] / 2
            lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
                         f"-location {{{x:g} {y:g}}} -pin_size {{{pin['w']:g} {pin['h']:g}}}")

    header = [
        "# " + "-" * 70,
        f"# {pathlib.Path(args.output).name}    Pin placement of the compact slot",
        "# " + "-" * 70,
        "",
        f"# Generated by scripts/compact_pins.py from {args.source}.",
        "# Each pin keeps its edge and its order along it; see the generator.",
        "# Do not edit: write it again with the generator.",
    ]
    for side, (count, first, last) in sorted(counts.items()):
        header.append(f"# Edge {side}: {count} pins from {first:g} to {last:g} um")
    header.append("")
    pathlib.Path(args.output).write_text("\n".join(header + sorted(lines)) + "\n")
    print(f"{args.output}: {len(lines)} signal pins; " +
          ", ".join(f"{side} {count} from {first:g} to {last:g}" for side, (count, first, last) in sorted(counts.items())))


if __name__ == "__main__":
    main()
