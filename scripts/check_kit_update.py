#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_kit_update.py    Banned cells and updated RC of a grade
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import pathlib
import re
import sys
import tomllib

# The kit update: banned cells, and 10% more capacitance on Metal2 to Metal5
BANNED = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
          "sg13g2_buf_1", "sg13g2_inv_1")
RAISED = (2, 3, 4, 5)
SCALE = 1.10
ROLES = ("slow", "typical", "fast")

failures = 0


def check(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def close(value, reference):
    return abs(value - reference) <= 1e-4 * max(abs(reference), 1e-12)


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# ======================================================================
# Banned cells in the final layout
# ======================================================================

def banned_cells(def_path):
    counts = dict.fromkeys(BANNED, 0)
    components = 0
    inside = False
    for line in def_path.read_text().splitlines():
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            continue
        match = re.match(r"\s*-\s+\S+\s+(\S+)", line) if inside else None
        if match:
            components += 1
            if match.group(1) in counts:
                counts[match.group(1)] += 1
    check(components > 0, f"{components} components read from {def_path}")
    text = ", ".join(f"{cell} {count}" for cell, count in counts.items())
    check(sum(counts.values()) == 0, f"no instance of a banned cell ({text})")


# ======================================================================
# Extraction rules
# ======================================================================

def rule_rows(path):
    """Pattern rows by table, with each table's layer and kind."""
    rows = []
    layer = kind = None
    for line in path.read_text().splitlines():
        match = re.match(r"Metal (\d+) (\S+)", line)
        if match:
            layer, kind = int(match.group(1)), match.group(2)
        fields = line.split()
        numbers = None
        if len(fields) == 4:
            try:
                numbers = [float(field) for field in fields]
            except ValueError:
                numbers = None
        rows.append((layer, kind, line, numbers))
    return rows


def updated_rules(installed, updated):
    old = rule_rows(installed)
    new = rule_rows(updated)
    check(len(old) == len(new), f"{updated.name} has the installed rules' {len(old)} lines ({len(new)})")
    if len(old) != len(new):
        return
    scaled = kept = wrong = 0
    for (layer, kind, old_line, old_numbers), (_, _, new_line, new_numbers) in zip(old, new):
        raised = layer in RAISED and kind != "RESOVER" and old_numbers is not None
        if raised and new_numbers is not None:
            spacing, coupling, fringe, resistance = old_numbers
            expected = (spacing, coupling * SCALE, fringe * SCALE, resistance)
            if all(close(value, want) for value, want in zip(new_numbers, expected)):
                scaled += 1
            else:
                wrong += 1
        elif old_line == new_line:
            kept += 1
        else:
            wrong += 1
    check(scaled > 0 and wrong == 0,
          f"{updated}: {scaled} pattern rows on Metal2 to Metal5 at {SCALE:.2f} times the installed "
          f"capacitance, {kept} lines as installed, {wrong} otherwise")


def sign_off_corners(config_path, installed, report_path, root):
    config = tomllib.loads(config_path.read_text())
    corners = config.get("corner", [])
    roles = sorted(corner.get("role", "") for corner in corners)
    check(roles == sorted(ROLES), f"{config_path} gives a slow, a typical and a fast corner ({roles})")
    report = {}
    if report_path.exists():
        report = __import__("json").loads(report_path.read_text())
    check(bool(report), f"sign-off report {report_path} read")
    inputs = report.get("inputs", {})
    checked = set()
    for corner in corners:
        rules = corner.get("rcx", "")
        path = root / rules
        check(bool(rules) and path.exists(), f"corner {corner.get('name')} reads the rules {rules}")
        if not path.exists():
            continue
        if rules not in checked:
            updated_rules(installed, path)
            checked.add(rules)
        check(inputs.get(rules) == sha256(path),
              f"corner {corner.get('name')}: the sign-off run read {rules} as it stands "
              f"(sha256 {inputs.get(rules, 'absent')[:12]})")

    # The run extracts once with the rules and scales to the other corners.
    logs = sorted((report_path.parent / "parasitics").glob("*.log"))
    read = set()
    for log in logs:
        for match in re.finditer(r"Reading extraction model file (\S+) ", log.read_text()):
            read.add(pathlib.Path(match.group(1)).resolve())
    wanted = {(root / rules).resolve() for rules in checked}
    check(bool(logs) and read == wanted,
          f"sign-off extraction read {sorted(str(path) for path in read)} in {len(logs)} logs")


# ======================================================================
# Placement RC of the flow
# ======================================================================

def placement_rc(installed, updated, flow_logs):
    def values(path):
        found = {}
        for line in path.read_text().splitlines():
            match = re.match(r"set_layer_rc -layer (Metal\d)\s.*-capacitance (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            match = re.match(r"set_wire_rc -(signal|clock)\s.*-capacitance (\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
        return found

    old = values(installed)
    new = values(updated)
    raised = [f"Metal{number}" for number in RAISED] + ["signal", "clock"]
    wrong = [name for name in old
             if not close(new.get(name, 0.0), old[name] * (SCALE if name in raised else 1.0))]
    check(bool(old) and not wrong and set(new) == set(old),
          f"{updated}: capacitance of {', '.join(raised)} at {SCALE:.2f} times the installed ({wrong})")

    # Every stage after synthesis loads the design with the updated RC.
    logs = sorted(flow_logs.glob("[2-6]_*.log"))
    names = {str(updated), str(updated.resolve())}
    missing = [log.name for log in logs
               if log.name != "6_1_merge.log" and not any(name in log.read_text() for name in names)]
    check(bool(logs) and not missing, f"{len(logs)} flow stages read {updated.name} ({missing})")

    # The flow scales it per corner as sign-off scales the rules.
    unscaled = [log.name for log in logs
                if log.name != "6_1_merge.log" and "1.12 at slow, 0.88 at fast" not in log.read_text()]
    check(bool(logs) and not unscaled,
          f"{len(logs)} flow stages time 1.12 and 0.88 times its capacitance at slow and fast ({unscaled})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the grade")
    parser.add_argument("--report", required=True, help="report.json of its sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--kit", required=True, help="folder of the kit update's files")
    parser.add_argument("--flow-logs", required=True, help="flow log folder of the grade")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    banned_cells(pathlib.Path(args.def_path))
    sign_off_corners(pathlib.Path(args.config), platform / "IHP_rcx_patterns.rules",
                     pathlib.Path(args.report), root)
    placement_rc(platform / "setRC.tcl", pathlib.Path(args.kit).absolute() / "setRC.tcl",
                 pathlib.Path(args.flow_logs))

    print(f"Kit update check: {'all passed' if failures == 0 else f'{failures} failed'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
