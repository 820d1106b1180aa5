#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_table.py    Power by class from instance power and classes
# ----------------------------------------------------------------------
"""Join a classes table (power_classes.tcl) with instance power.

The power comes from sign-off's power/instances.tsv, or from the screen
columns of the classes table itself where no power table is given.
"""

import argparse
import csv
import sys
from collections import defaultdict

CLASSES = [
    ("free_tree", "Tree cells ahead of the gates, below the taps"),
    ("spare_tree", "Tree cells of the spare flops' branches"),
    ("hand_tree", "Hand-built trunk, H-tree, branches and delay stages"),
    ("gate", "Clock gates"),
    ("spare_gate", "Spare region clock gates"),
    ("gated_tree", "Tree cells behind the gates"),
    ("flop", "Flip-flops"),
    ("spare_flop", "Spare flip-flops"),
    ("logic", "Logic"),
    ("data_buffer", "Data buffers and inverters"),
    ("spare_cell", "Spare gates, ties and diodes"),
    ("macro", "SRAM macros"),
    ("other", "Ties, diodes, taps and fill"),
]
TREE = {"free_tree", "spare_tree", "hand_tree", "gated_tree"}


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("classes")
    parser.add_argument("--power", help="sign-off power/instances.tsv")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # The database escapes brackets in names, and the power table does not.
    classes = {row["instance"].replace("\\", ""): row for row in read_tsv(args.classes)}
    if args.power:
        power = {}
        for row in read_tsv(args.power):
            power[row["instance"]] = row
        missing = [name for name in power if name not in classes and float(power[name]["total_w"]) > 1e-9]
        if missing:
            print(f"power_table: {len(missing)} powered instances have no class, such as {missing[:5]}", file=sys.stderr)
            return 1
    else:
        if "total_w" not in next(iter(classes.values())):
            print("power_table: the classes table has no power columns and no --power was given", file=sys.stderr)
            return 1
        power = classes

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    tree_internal = defaultdict(float)
    busiest = defaultdict(float)
    total = 0.0
    for name, row in power.items():
        if name not in classes:
            continue
        kind = classes[name]["class"]
        internal = float(row["internal_w"])
        switching = float(row["switching_w"])
        watts = float(row["total_w"])
        entry = sums[kind]
        entry[0] += 1
        entry[1] += watts
        entry[2] += internal
        entry[3] += switching
        total += watts
        if kind in TREE:
            cell = classes[name]["cell"]
            tree_internal[name] = internal
            busiest[cell] = max(busiest[cell], internal)

    # A tree cell toggles every cycle when its internal power is at
    # least 90% of the busiest cell of its size.
    every = defaultdict(lambda: [0, 0.0])
    for name, internal in tree_internal.items():
        cell = classes[name]["cell"]
        if busiest[cell] > 0 and internal >= 0.9 * busiest[cell]:
            kind = classes[name]["class"]
            every[kind][0] += 1
            every[kind][1] += float(power[name]["total_w"])

    cells_by_size = defaultdict(lambda: defaultdict(int))
    for name in tree_internal:
        cells_by_size[classes[name]["class"]][classes[name]["cell"].replace("sg13g2_", "")] += 1

    print(f"Power by class {args.label}: {total * 1e3:.2f} mW")
    print(f"{'Class':<52} {'Cells':>6} {'mW':>7} {'Share':>6} {'Int mW':>7} {'Sw mW':>7} {'Every-cycle':>14}")
    for kind, title in CLASSES:
        count, watts, internal, switching = sums.get(kind, [0, 0.0, 0.0, 0.0])
        if count == 0:
            continue
        share = 100.0 * watts / total if total else 0.0
        ec = ""
        if kind in TREE:
            ec = f"{every[kind][0]} {every[kind][1] * 1e3:.2f} mW"
        print(f"{title:<52} {count:>6} {watts * 1e3:>7.2f} {share:>5.1f}% {internal * 1e3:>7.2f} {switching * 1e3:>7.2f} {ec:>14}")
    for kind in ("free_tree", "spare_tree", "hand_tree", "gated_tree"):
        if cells_by_size.get(kind):
            sizes = ", ".join(f"{count} {cell}" for cell, count in sorted(cells_by_size[kind].items()))
            print(f"  {kind} sizes: {sizes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
