#!/usr/bin/env python3
# ----------------------------------------------------------------------
# record_signoff.py    Main figures of a sign-off run into runs/signoff.csv
# ----------------------------------------------------------------------

import csv
import json
import pathlib
import sys

FIGURES = (
    "bench_cycles_per_shot", "bench_empty_latency_cycles", "cell_area_um2",
    "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
    "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record_signoff.py REPORT.json RECORD.csv")
    report = json.loads(pathlib.Path(sys.argv[1]).read_text())
    record = pathlib.Path(sys.argv[2])
    name = report["name"]
    if report.get("verdict") not in ("PASS", "FAIL", "OPEN"):
        sys.exit(f"{sys.argv[1]}: no verdict")
    missing = [figure for figure in FIGURES if figure not in report["figures"]]
    if missing:
        sys.exit(f"{sys.argv[1]}: figures missing: {', '.join(missing)}")

    rows = []
    if record.exists():
        with record.open(newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row["name"] != name]
    rows += [{"name": name, "figure": figure, "value": f"{report['figures'][figure]:.6g}"}
             for figure in FIGURES]
    rows.sort(key=lambda row: (row["name"], row["figure"]))

    with record.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=("name", "figure", "value"), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{record}: {len(FIGURES)} figures of {name} ({report['verdict']})")


if __name__ == "__main__":
    main()
