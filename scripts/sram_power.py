#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_power.py    SRAM power counted from accesses
# ----------------------------------------------------------------------
"""Count each SRAM macro's accesses on the power check's workload.

Reads a sign-off run's activity (activity/activity.tcl) and instance
power (power/instances.tsv), and the typical-corner Liberty of each
macro. Each port's enable gives its accesses (duty times the clock
frequency), split into writes and reads by the write enable; every other
edge on the port's clock pin is an idle edge. The energies are those of
the clock pin's state-dependent tables.

The committed addition of each master (power.macro_mw in the additions
file) is taken off every instance's figure before the comparison, so a
run with the addition in place gives the same new value as one without.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

AGREE_PCT = 1.0      # instances of one master, by access rate
KEEP_PCT = 2.0       # a master this close to its count adds nothing
COMMITTED_PCT = 1.0  # committed addition against the new one
CORRECTED_PCT = 1.0  # corrected instance figure against its count
DUTY_TOL = 1e-4      # pins that follow each other


class CountError(Exception):
    pass


# ======================================================================
# Sign-off run
# ======================================================================

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        # The table ends where the code that applies it begins.
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise CountError(f"{path}:{number}: unread line: {line[:80]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise CountError(f"{path}: no activity")
    return activity


def read_instances(path):
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"] or rows[0].split("\t")[-1] != "total_w":
        raise CountError(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(rows[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise CountError(f"{path}:{number}: unread line: {line[:80]}")
        try:
            instances[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            raise CountError(f"{path}:{number}: unread power: {line[:80]}")
    return instances


WINDOW_LINE = re.compile(r"^WINDOW from_ns (\S+) to_ns (\S+) shots (\d+) end_ns (\S+)$", re.M)


def read_window(log, committed_power):
    """Window of the workload run from the simulator's probe, against the committed one."""
    matches = WINDOW_LINE.findall(log.read_text())
    if len(matches) != 1:
        raise CountError(f"{log}: {len(matches)} WINDOW lines")
    start, end, shots, _ = matches[0]
    window = {"from_ns": float(start), "to_ns": float(end)}
    if window["from_ns"] <= 0 or window["to_ns"] <= window["from_ns"] or int(shots) < 1000:
        raise CountError(f"{log}: window {start} to {end} ns over {shots} shots")
    print(f"window {window['from_ns']:.3f} to {window['to_ns']:.3f} ns ({shots} shots in the run)")
    return window


# ======================================================================
# Liberty
# ======================================================================

def group_body(text, start):
    """Text inside the braces of the group whose header starts at start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise CountError("unbalanced braces")


def when_function(expression):
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if not re.fullmatch(r"[\w\s()]*", python):
        raise CountError(f"unread when: {expression}")
    pins = set(re.findall(r"[A-Z]_\w+", python))
    try:
        code = compile(python.strip(), "<when>", "eval")
    except SyntaxError:
        raise CountError(f"unread when: {expression}")
    return lambda state: bool(eval(code, {}, {pin: state[pin] for pin in pins}))


def read_clock_tables(lib_path, port):
    """(when function, energy per cycle in pJ) of the port's clock pin."""
    text = lib_path.read_text()
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise CountError(f"{lib_path}: energy unit is not pF x V^2")
    match = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)", text)
    if not match:
        return None
    body = group_body(text, match.start())
    tables = []
    for power in re.finditer(r"\binternal_power\s*\(\s*\)", body):
        group = group_body(body, power.start())
        when = re.search(r'when\s*:\s*"([^"]+)"', group)
        rise = re.search(r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', group)
        fall = re.search(r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', group)
        if not (when and rise and fall):
            raise CountError(f"{lib_path}: unread internal_power of {port}_CLK")
        tables.append((when.group(1), when_function(when.group(1)), float(rise.group(1)) + float(fall.group(1))))
    if not tables:
        raise CountError(f"{lib_path}: {port}_CLK has no internal_power")
    return tables


def energy(tables, state, where):
    found = [value for _, function, value in tables if function(state)]
    if len(found) != 1:
        raise CountError(f"{where}: {len(found)} clock tables match {state}")
    return found[0]


# ======================================================================
# Counting
# ======================================================================

def pin_kind(activity, pin, men, wen):
    """How a write or read enable follows the macro enable."""
    rate, duty = activity[pin]
    if rate == 0 and duty in (0.0, 1.0):
        return "high" if duty == 1.0 else "low"
    if men and abs(duty - men[1]) < DUTY_TOL and abs(rate - men[0]) <= DUTY_TOL * max(rate, 1):
        return "enable"
    if wen and abs(duty + wen[1] - 1) < DUTY_TOL and abs(rate - wen[0]) <= DUTY_TOL * max(rate, 1):
        return "not write"
    if men and duty <= men[1] + DUTY_TOL:
        return "within enable"
    raise CountError(f"{pin}: duty {duty} does not follow the macro enable")


def count_port(instance, port, tables, activity, frequency):
    pins = {name: f"{instance}.{port}_{name}" for name in ("CLK", "MEN", "WEN", "REN")}
    for pin in pins.values():
        if pin not in activity:
            raise CountError(f"{pin}: no activity")
    clock_edges = activity[pins["CLK"]][0] / 2
    men = activity[pins["MEN"]]
    wen = activity[pins["WEN"]]
    write_kind = pin_kind(activity, pins["WEN"], men, None)
    read_kind = pin_kind(activity, pins["REN"], men, wen)
    if write_kind in ("high", "not write"):
        raise CountError(f"{pins['WEN']}: write enable high outside the macro enable")

    accesses = men[1] * frequency
    writes = {"low": 0.0, "enable": accesses, "within enable": wen[1] * frequency}[write_kind]
    reads = accesses - writes
    idle = clock_edges - accesses
    if idle < -0.01 * accesses:
        raise CountError(f"{pins['CLK']}: {clock_edges:.4g} edges for {accesses:.4g} accesses")
    idle = max(idle, 0.0)

    def read_enable(write, enable):
        return {"low": 0, "high": 1, "enable": enable, "not write": 1 - write, "within enable": None}[read_kind]

    if read_kind == "within enable":
        raise CountError(f"{pins['REN']}: read enable pulses within the macro enable")
    state = lambda enable, write: {f"{port}_MEN": enable, f"{port}_WEN": write,
                                   f"{port}_REN": read_enable(write, enable)}
    write_pj = energy(tables, state(1, 1), instance) if writes else 0.0
    read_pj = energy(tables, state(1, 0), instance) if reads else 0.0
    idle_pj = energy(tables, state(0, 0), instance)
    power_w = (writes * write_pj + reads * read_pj + idle * idle_pj) * 1e-12
    return {"writes": writes, "reads": reads, "idle": idle, "mw": power_w * 1e3,
            "write_pj": write_pj, "read_pj": read_pj, "idle_pj": idle_pj}


def within(value, reference, pct):
    if reference == 0:
        return value == 0
    return abs(value - reference) <= pct / 100 * abs(reference)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="sign-off run folder (activity/, power/)")
    parser.add_argument("additions", type=Path, help="committed additions file (TOML, [power] macro_mw)")
    parser.add_argument("--lib-dir", type=Path, required=True, help="folder of the macros' Liberty")
    parser.add_argument("--corner", required=True, help="typical corner's suffix, e.g. typ_1p20V_25C")
    parser.add_argument("--clock", default="core_clk", help="clock port of the macros")
    parser.add_argument("--window-log", type=Path, help="simulator log with the window of a windowed run")
    parser.add_argument("--write", type=Path, help="write the new additions here")
    parser.add_argument("--label", default="", help="run named in a written file")
    parser.add_argument("--summary", type=Path, help="figures as JSON")
    args = parser.parse_args()

    try:
        activity = read_activity(args.run / "activity" / "activity.tcl")
        instances = read_instances(args.run / "power" / "instances.tsv")
        if not args.additions.exists():
            raise CountError(f"{args.additions}: no additions file")
        committed_power = tomllib.loads(args.additions.read_text()).get("power", {})
        committed = committed_power.get("macro_mw", {})
        window = read_window(args.window_log, committed_power) if args.window_log else {}
        if args.clock not in activity:
            raise CountError(f"{args.clock}: no activity")
        frequency = activity[args.clock][0] / 2

        macros = {name: cell for name, (cell, _) in instances.items() if cell.startswith("RM_IHPSG13_")}
        if not macros:
            raise CountError("no SRAM macro in the instance table")
        unknown = set(committed) - set(macros.values())
        if unknown:
            raise CountError(f"committed additions for masters not in the layout: {sorted(unknown)}")

        tables = {}
        for cell in sorted(set(macros.values())):
            lib = args.lib_dir / f"{cell}_{args.corner}.lib"
            if not lib.exists():
                raise CountError(f"{lib}: no Liberty")
            tables[cell] = {port: read_clock_tables(lib, port) for port in ("A", "B")}
            if tables[cell]["A"] is None:
                raise CountError(f"{lib}: no A_CLK")

        # The command adds the committed values to its macro total and not
        # to its instance table, which holds its own figure for each
        # instance. A run made with other values than the committed ones
        # cannot be compared.
        report = json.loads((args.run / "report.json").read_text())
        macro_mw = report["figures"]["macro_power_mw"]
        table_mw = sum(instances[name][1] for name in macros) * 1e3
        expected_mw = sum(float(committed.get(cell, 0.0)) for cell in macros.values())
        print(f"run's macro power {macro_mw:.4f} mW, instance table {table_mw:.4f} mW, "
              f"committed additions {expected_mw:.4f} mW")
        run_error = None
        if abs(macro_mw - table_mw - expected_mw) > max(1e-4, 0.001 * expected_mw):
            run_error = (f"the run added {macro_mw - table_mw:.4f} mW to its macros, the committed "
                         f"file {expected_mw:.4f} mW: run it again with the committed file")

        rows = []
        for name in sorted(macros):
            cell = macros[name]
            ports = {port: count_port(name, port, table, activity, frequency)
                     for port, table in tables[cell].items() if table is not None}
            count_mw = sum(port["mw"] for port in ports.values())
            added = float(committed.get(cell, 0.0))
            check_mw = instances[name][1] * 1e3
            rows.append({"instance": name, "cell": cell, "ports": ports,
                         "writes": sum(p["writes"] for p in ports.values()),
                         "reads": sum(p["reads"] for p in ports.values()),
                         "count_mw": count_mw, "check_mw": check_mw, "own_mw": check_mw,
                         "committed_mw": added})
    except (CountError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = [run_error] if run_error else []
    for key, value in window.items():
        if key not in committed_power or abs(float(committed_power[key]) - value) > 0.0005:
            failures.append(f"{key}: committed {committed_power.get(key, 'none')}, simulated {value:.3f}")
    if not window and ("from_ns" in committed_power or "to_ns" in committed_power):
        failures.append("a windowed additions file needs --window-log")
    print(f"clock {args.clock} {frequency / 1e6:.3f} MHz, run {args.run}")
    print(f"{'instance':<34} {'writes/s':>10} {'reads/s':>10} {'count':>8} {'own':>8} "
          f"{'added':>8} {'corrected':>9}  (mW)")
    for row in rows:
        corrected = row["own_mw"] + row["committed_mw"]
        print(f"{row['instance']:<34} {row['writes']:>10.4g} {row['reads']:>10.4g} {row['count_mw']:>8.4f} "
              f"{row['own_mw']:>8.4f} {row['committed_mw']:>8.4f} {corrected:>9.4f}")

    masters = {}
    for cell in sorted(set(macros.values())):
        group = [row for row in rows if row["cell"] == cell]
        rates = [row["writes"] + row["reads"] for row in group]
        spread = ", ".join(f"{rate:.4g}" for rate in rates)
        agree = all(within(rate, max(rates), AGREE_PCT) for rate in rates)
        if not agree and not window:
            failures.append(f"{cell}: access rates differ by more than {AGREE_PCT}%: {spread}")
        elif not agree:
            # Over the window the input queue has filled before it starts,
            # so its banks see fewer accesses than the output queue's. The
            # master's total is compared instead of each instance.
            print(f"note: {cell}: access rates differ over the window ({spread}), so the master's "
                  f"total is compared, not each instance")
        count_mean = sum(row["count_mw"] for row in group) / len(group)
        own_mean = sum(row["own_mw"] for row in group) / len(group)
        # The count holds the clock pin's access and idle-edge energy only.
        # A macro that is never enabled draws mostly through its data and
        # address pins, which the check's own figure holds, so it stands.
        idle = max(rates) == 0
        if idle:
            print(f"note: {cell}: no access in the run, so the check's own figure stands "
                  f"({own_mean:.4f} mW, idle edges {count_mean:.4f} mW)")
        keep = idle or within(own_mean, count_mean, KEEP_PCT)
        new = 0.0 if keep else round(count_mean - own_mean, 4)
        old = float(committed.get(cell, 0.0))
        masters[cell] = {"instances": len(group), "count_mw": count_mean, "own_mw": own_mean,
                         "new_mw": new, "committed_mw": old, "access_rate": max(rates)}
        print(f"master {cell}: {len(group)} instances, count {count_mean:.4f}, own {own_mean:.4f}, "
              f"addition new {new:.4f}, committed {old:.4f} mW")
        if not within(old, new, COMMITTED_PCT):
            failures.append(f"{cell}: committed addition {old:.4f} mW, new {new:.4f} mW")
        tolerance = KEEP_PCT if new == 0.0 else CORRECTED_PCT
        if idle:
            continue
        if not agree:
            corrected = sum(row["own_mw"] for row in group) + old * len(group)
            counted = sum(row["count_mw"] for row in group)
            if not within(corrected, counted, tolerance):
                failures.append(f"{cell}: corrected {corrected:.4f} mW over its instances, count "
                                f"{counted:.4f} mW (more than {tolerance}% apart)")
            continue
        for row in group:
            corrected = row["own_mw"] + old
            if not within(corrected, row["count_mw"], tolerance):
                failures.append(f"{row['instance']}: corrected {corrected:.4f} mW, count "
                                f"{row['count_mw']:.4f} mW (more than {tolerance}% apart)")

    if args.write:
        lines = ["# ----------------------------------------------------------------------",
                 f"# {args.write.name}    SRAM power additions (generated)",
                 "# ----------------------------------------------------------------------",
                 "",
                 "# Written by scripts/sram_power.py; regenerate, do not edit. Counted on",
                 f"# {args.label or args.run}.",
                 "[power]"]
        for key, value in window.items():
            lines.append(f"{key} = {value:.3f}")
        for cell, master in masters.items():
            if master["new_mw"]:
                lines.append(f"macro_mw.{cell} = {master['new_mw']:.4f}")
        args.write.write_text("\n".join(lines) + "\n")
        print(f"wrote {args.write}")

    if args.summary:
        args.summary.write_text(json.dumps({"clock_hz": frequency, "instances": rows, "masters": masters},
                                           indent=1) + "\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"pass  SRAM power of {len(rows)} macros within {CORRECTED_PCT}% of their counted accesses "
          f"({len(masters)} masters, additions as committed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
