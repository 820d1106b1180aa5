# ----------------------------------------------------------------------
# a1_masks.py    Mask layers that revision A1 changes
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base_gds")
parser.add_argument("a1_gds")
parser.add_argument("--lyp", required=True, help="layer names of the kit")
parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may change")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# ======================================================================
# Layer names
# ======================================================================

names = {}
with open(args.lyp) as lyp:
    text = lyp.read()
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
    layer, datatype = (int(value) for value in source.split("/"))
    names[(layer, datatype)] = name


def layer_name(layer, datatype):
    return names.get((layer, datatype), f"{layer}/{datatype}")


base = db.Layout()
base.read(args.base_gds)
a1 = db.Layout()
a1.read(args.a1_gds)
if base.dbu != a1.dbu:
    sys.exit(f"database units differ: {base.dbu} and {a1.dbu}")

layers = sorted({(info.layer, info.datatype) for layout in (base, a1) for info in layout.layer_infos()})


def layer_index(layout, key):
    return layout.find_layer(db.LayerInfo(*key))


# ======================================================================
# Cells and their placements
# ======================================================================

# Every cell is compared by its own shapes and its own placements of
# other cells. The cells below the top come from the kit and must match.
# A cell that differs, or a placement that differs, changes every layer
# it draws.
base_top = base.top_cell()
a1_top = a1.top_cell()
if base_top.name != a1_top.name:
    sys.exit(f"top cells differ: {base_top.name} and {a1_top.name}")


def placements(cell):
    return Counter((inst.cell.name, str(inst.dcplx_trans), inst.size()) for inst in cell.each_inst())


def own_region(layout, cell, key):
    index = layer_index(layout, key)
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


before_top, after_top = placements(base_top), placements(a1_top)
placement_changes = (before_top - after_top) + (after_top - before_top)
changed_cells = {name for name, trans, size in placement_changes}

layout_changes = set()
for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    other = a1.cell(cell.name)
    if other is None or placements(cell) != placements(other):
        layout_changes.add(cell.name)
        continue
    for key in layers:
        if not (own_region(base, cell, key) ^ own_region(a1, other, key)).is_empty():
            layout_changes.add(cell.name)
            break
for cell in a1.each_cell():
    if base.cell(cell.name) is None:
        layout_changes.add(cell.name)
changed_cells |= layout_changes

# ======================================================================
# Layers
# ======================================================================

# A layer is a candidate if the top cell's own shapes or texts differ on
# it, or if a changed placement or cell draws on it. Candidates are then
# compared flat by XOR, since a moved via can leave its metal exactly as
# it was.
store = db.DeepShapeStore()
store.threads = args.threads

rows = []
changed_layers = set()
for key in layers:
    before = layer_index(base, key)
    after = layer_index(a1, key)
    texts_before = Counter(str(shape.text) for shape in base_top.shapes(before).each(db.Shapes.STexts)) if before is not None else Counter()
    texts_after = Counter(str(shape.text) for shape in a1_top.shapes(after).each(db.Shapes.STexts)) if after is not None else Counter()
    texts_changed = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
    drawn_by_changed = any(
        index is not None and layout.cell(name) is not None
        and not layout.cell(name).bbox_per_layer(index).empty()
        for name in changed_cells
        for layout, index in ((base, before), (a1, after))
    )
    own_changed = not (own_region(base, base_top, key) ^ own_region(a1, a1_top, key)).is_empty()
    area = 0.0
    count = 0
    if own_changed or drawn_by_changed:
        flat_before = db.Region(base_top.begin_shapes_rec(before), store) if before is not None else db.Region()
        flat_after = db.Region(a1_top.begin_shapes_rec(after), store) if after is not None else db.Region()
        difference = flat_before ^ flat_after
        area = difference.area() * base.dbu * base.dbu
        count = difference.count()
    changed = count > 0 or texts_changed > 0
    if changed:
        changed_layers.add(layer_name(*key))
    candidate = own_changed or drawn_by_changed
    rows.append((layer_name(*key), key, candidate, area, count, texts_changed, changed))

# ======================================================================
# Report
# ======================================================================

# Cells that draw nothing but metal and vias are the router's via cells.
routing_layers = {key for key in layers if layer_name(*key).split(".")[0] in set(args.allowed)}


def routing_only(name):
    cell = a1.cell(name) or base.cell(name)
    layout = a1 if a1.cell(name) else base
    return all(
        (info.layer, info.datatype) in routing_layers
        for index, info in zip(layout.layer_indexes(), layout.layer_infos())
        if not cell.bbox_per_layer(index).empty()
    )


via_moves = sum(count for (name, trans, size), count in placement_changes.items() if routing_only(name))
cell_moves = sum(placement_changes.values()) - via_moves

allowed = set(args.allowed)
masks = sorted({name.split(".")[0] for name in changed_layers})
forbidden = sorted(name for name in masks if name not in allowed)

with open(args.report, "w") as report:
    print(f"{'layer':<24} {'gds':>7} {'screen':>9} {'xor um2':>12} {'polygons':>9} {'texts':>6}  state", file=report)
    for name, key, candidate, area, count, texts, changed in rows:
        screen = "differs" if candidate else "same"
        state = "changed" if changed else "same"
        print(f"{name:<24} {key[0]:>3}/{key[1]:<3} {screen:>9} {area:>12.3f} {count:>9} {texts:>6}  {state}", file=report)
    print(f"via placements changed: {via_moves}", file=report)
    print(f"cell placements changed: {cell_moves}", file=report)
    print(f"cell layouts changed: {len(layout_changes)}", file=report)
    print(f"masks changed: {' '.join(masks) if masks else 'none'}", file=report)

with open(args.report) as report:
    print(report.read(), end="")

failures = 0
if cell_moves or layout_changes:
    print(f"FAIL  {cell_moves} cell placements and {len(layout_changes)} cell layouts differ from the base")
    failures += 1
if forbidden:
    print(f"FAIL  masks outside {' '.join(sorted(allowed))} changed: {' '.join(forbidden)}")
    failures += 1
if failures == 0:
    print(f"pass  only {' '.join(masks) if masks else 'no masks'} changed, all within the allowed metal and via layers")
sys.exit(1 if failures else 0)
