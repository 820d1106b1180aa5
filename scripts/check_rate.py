#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_rate.py    Rate and latency figures at each section count
# ----------------------------------------------------------------------

"""Check the bench's rate and latency figures at several section counts.

The goals come from the sign-off limits. A missing log, exit code, count
line or figure fails, so a run that stopped early never passes.
"""

import argparse
import math
import pathlib
import re
import sys
import tomllib

ROOT   = pathlib.Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "dcu.limits.toml"

# Run, printed figure and its kind
RUNS = (
    ("workload", "cycles_per_shot",      float),
    ("latency",  "empty_latency_cycles", int),
)


def goal_limits(path):
    goals = tomllib.loads(path.read_text()).get("goal", [])
    limits = {}
    for goal in goals:
        name = goal.get("figure", "")
        if name.startswith("bench_") and "max" in goal:
            limits[name[len("bench_"):]] = goal["max"]
    return limits


def judge_run(log_path, count, figure, kind, limit):
    """Return the figure (or None) and a list of faults."""
    faults = []
    if limit is None:
        return None, [f"no goal for {figure} in the limits"]
    if not log_path.is_file():
        return None, [f"{log_path.name} is missing"]
    text = log_path.read_text(errors="replace")

    status = re.findall(r"^Simulator exit code (\d+)\s*$", text, re.M)
    if status != ["0"]:
        faults.append("simulator exit code " + (status[-1] if status else "missing"))
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        faults.append("no BENCH PASS")

    sections = re.findall(r"^lag sections (\d+), reference (\d+)\s*$", text, re.M)
    if sections != [(str(count), str(count))]:
        seen = ", ".join(f"RTL {rtl} reference {ref}" for rtl, ref in sections) or "none"
        faults.append(f"section count {count} not confirmed ({seen})")

    values = re.findall(rf"^FIGURE {figure}\s+(\S+)\s*$", text, re.M)
    value = None
    if len(values) != 1:
        faults.append(f"{len(values)} {figure} figures, one expected")
    else:
        try:
            value = kind(values[0])
        except ValueError:
            faults.append(f"{figure} '{values[0]}' is not a number")
        if value is not None and not math.isfinite(value):
            faults.append(f"{figure} '{values[0]}' is not finite")
            value = None
        if value is not None and value > limit:
            faults.append(f"{figure} {value} above {limit}")
    return value, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dir", type=pathlib.Path, help="folder of the run logs")
    parser.add_argument("counts", type=int, nargs="+", help="section counts")
    parser.add_argument("--limits", type=pathlib.Path, default=LIMITS)
    args = parser.parse_args()

    limits = goal_limits(args.limits)
    rows = []
    faults = []
    for count in args.counts:
        row = [str(count)]
        for run, figure, kind in RUNS:
            log_path = args.dir / f"lag{count}_{run}.log"
            value, run_faults = judge_run(log_path, count, figure, kind, limits.get(figure))
            if value is None:
                row.append("missing")
            else:
                row.append(f"{value:.3f}" if kind is float else str(value))
            faults += [f"{count} sections, {run}: {fault}" for fault in run_faults]
        rows.append(row)

    # Table
    header = ["Sections", "Cycles per shot", "Empty-queue latency (cycles)"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(f"Goals: at most {limits.get('cycles_per_shot')} cycles per shot, "
          f"at most {limits.get('empty_latency_cycles')} cycles of latency")

    for fault in faults:
        print(f"ERROR {fault}")
    print("RATE FAIL" if faults else "RATE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
