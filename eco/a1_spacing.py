# ----------------------------------------------------------------------
# a1_spacing.py    Changed nets' spacing to non-default rule wires
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("changed_nets")
parser.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
parser.add_argument("--grid", type=float, default=10.0, help="bucket size (um)")
args = parser.parse_args()

# ======================================================================
# Layers and rules
# ======================================================================

widths = {}
with open(args.lef) as lef:
    for layer, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", lef.read(), re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            widths[layer] = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M).group(1))

with open(args.def_file) as def_file:
    text = def_file.read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
default_width = {layer: round(width * dbu) for layer, width in widths.items()}

rules = {}
section = re.search(r"^NONDEFAULTRULES .*?^END NONDEFAULTRULES", text, re.M | re.S)
if section:
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(0), re.S):
        rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing
                       in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body)}

with open(args.changed_nets) as names:
    changed = {line.strip() for line in names if line.strip()}

# ======================================================================
# Wire segments
# ======================================================================

# Each segment becomes its rectangle, with the half-width extension at
# both ends. Tapers near the pins are routed with the default rule.
point_pattern = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")

def segments(wiring, rule):
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", wiring)[1:]:
        statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
        layer = statement.split()[0]
        if layer not in default_width:
            continue
        taper = re.match(r"\S+\s+TAPER", statement) is not None
        width, spacing = default_width[layer], 0
        if rule and not taper and layer in rule:
            width, spacing = rule[layer]
        points = []
        x = y = None
        for px, py in point_pattern.findall(statement):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            half = width // 2
            yield layer, spacing, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)

nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
grid = round(args.grid * dbu)
ruled = defaultdict(lambda: defaultdict(list))
ruled_count = 0
ruled_nets = 0
own = []
found = set()
for entry in re.split(r"\n\s*-\s+", nets_text)[1:]:
    name = entry.split()[0]
    cut = entry.find(" +")
    wiring = entry[cut:] if cut >= 0 else ""
    rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", wiring)
    if name in changed:
        found.add(name)
        own.extend((name, layer, box) for layer, spacing, box in segments(wiring, None))
    elif rule_name:
        ruled_nets += 1
        for layer, spacing, box in segments(wiring, rules[rule_name.group(1)]):
            if spacing == 0:
                continue
            ruled_count += 1
            for column in range(box[0] // grid, box[2] // grid + 1):
                for row in range(box[1] // grid, box[3] // grid + 1):
                    ruled[layer][(column, row)].append((name, spacing, box))

# ======================================================================
# Spacing
# ======================================================================

# A changed segment fails where it runs beside a ruled segment, the two
# overlapping along the run, closer than the rule's spacing.
stretches = {}
for name, layer, box in own:
    for column in range(box[0] // grid - 1, box[2] // grid + 2):
        for row in range(box[1] // grid - 1, box[3] // grid + 2):
            for ruled_name, spacing, other in ruled[layer].get((column, row), []):
                gap_x = max(box[0], other[0]) - min(box[2], other[2])
                gap_y = max(box[1], other[1]) - min(box[3], other[3])
                if gap_x >= 0 and gap_y >= 0:
                    continue
                gap, run = (max(gap_x, 0), -gap_y) if gap_y < 0 else (max(gap_y, 0), -gap_x)
                if gap < spacing:
                    stretches[(name, layer, box, ruled_name, other)] = (gap, spacing, run)

print(f"{'changed nets':<28} {len(changed):8d}")
print(f"{'  found':<28} {len(found):8d}")
print(f"{'  segments':<28} {len(own):8d}")
print(f"{'nets with a rule':<28} {ruled_nets:8d}")
print(f"{'  ruled segments':<28} {ruled_count:8d}")
print(f"{'stretches under spacing':<28} {len(stretches):8d}")
print(f"{'  changed nets in them':<28} {len({key[0] for key in stretches}):8d}")
print(f"{'  run length (um)':<28} {sum(run for gap, spacing, run in stretches.values()) / dbu:8.1f}")
for (name, layer, box, ruled_name, other), (gap, spacing, run) in sorted(stretches.items(), key=lambda item: -item[1][2])[:20]:
    print(f"  {layer:<7} {name} beside {ruled_name}: {gap / dbu:.3f} um of {spacing / dbu:.2f}, "
          f"run {run / dbu:.1f} um at ({box[0] / dbu:.2f} {box[1] / dbu:.2f})")

if ruled_nets == 0 or len(found) != len(changed):
    print(f"FAIL  spacing audit could not run: {ruled_nets} ruled nets, {len(found)} of {len(changed)} changed nets found")
    sys.exit(1)
if stretches:
    print(f"FAIL  {len(stretches)} changed-net segments within the non-default spacing of a ruled wire")
    sys.exit(1)
print("pass  no changed-net segment within the non-default spacing of a ruled wire")
