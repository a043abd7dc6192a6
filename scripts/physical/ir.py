#!/usr/bin/env python3
"""Unit static IR drop."""

import argparse
import csv
import math
import os
import re
import sys
import tempfile

from layout_survey import Report, end_self_test, judge_case

HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
ENGINE_MASTER = "fme_engine"
LEVELS = ("fme_engine", "fme_top")
LOADS = ("func", "shift")


class TableError(Exception):
    pass


# Loads

def read_table(path, needs_end):
    """Read per-instance power in watts, in the sign-off power format."""
    rows = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise TableError(f"{path}: the first line is not the power table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if ended:
            raise TableError(f"{path} line {number}: text after the end record")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            if int(fields[1]) != len(rows):
                raise TableError(f"{path}: the end record gives {fields[1]} instances, the file holds {len(rows)}")
            ended = True
            continue
        try:
            if len(fields) != 6:
                raise ValueError
            watts = float(fields[5])
            if not math.isfinite(watts) or watts < 0:
                raise ValueError
        except ValueError:
            raise TableError(f"{path} line {number}: cannot read {line[:80]!r}")
        if fields[0] in rows:
            raise TableError(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], watts)
    if needs_end and not ended:
        raise TableError(f"{path}: no end record, so the table is incomplete")
    if not rows:
        raise TableError(f"{path}: no instances")
    return rows


def macro_power(master, macro_mw):
    for size, milliwatts in macro_mw.items():
        if size in master:
            return milliwatts / 1e3
    return None


def build_load(rows, macro_mw, macro_factor, engine_load):
    """Instance power with each macro's estimate added and, at the top, every engine expanded into its cells."""
    load = {}
    groups = {"cells": 0.0, "macros": 0.0, "engines": 0.0}
    counts = {"macros": 0, "engines": 0}
    for name, (master, watts) in rows.items():
        if master == ENGINE_MASTER:
            if engine_load is None:
                raise TableError(f"{name} is an engine, but no engine load is known")
            for child, child_watts in engine_load.items():
                load[f"{name}/{child}"] = child_watts
            watts = sum(engine_load.values())
            group = "engines"
        else:
            estimate = macro_power(master, macro_mw)
            if estimate is not None:
                watts += estimate * macro_factor
                group = "macros"
            else:
                group = "cells"
            load[name] = watts
        groups[group] += watts
        if group != "cells":
            counts[group] += 1
    return load, groups, counts


def write_load(path, load, scale):
    with open(path + ".partial", "w") as handle:
        for name, watts in load.items():
            handle.write(f"inst\t{name}\t{watts * scale:.6e}\n")
        handle.write(f"end\t{len(load)}\n")
    os.replace(path + ".partial", path)


def build_loads(arguments):
    macro_mw = dict(arguments.macro_mw)
    shift_factor = arguments.func_period / arguments.shift_period
    print(f"ir-loads: each macro draws its table figure plus {', '.join(f'{mw:g} mW per {size}' for size, mw in macro_mw.items())} "
          f"in the functional load and {shift_factor:.4f} of that in scan shift (clock {arguments.shift_period:g} ns "
          f"against {arguments.func_period:g} ns); every load is scaled by {arguments.scale:g}", flush=True)
    totals = {}
    engine_load = {}
    os.makedirs(arguments.out_dir, exist_ok=True)
    for level in LEVELS:
        for load_name in LOADS:
            path, kind = getattr(arguments, f"{level}_{load_name}"), getattr(arguments, f"{level}_{load_name}_kind")
            rows = read_table(path, needs_end=kind != "signoff")
            database = getattr(arguments, f"{level}_database")
            if kind == "signoff" and database and os.path.exists(database) and \
                    os.path.getmtime(path) < os.path.getmtime(database):
                print(f"ir-loads: note {path} is older than {database}, so sign-off's power may be from an "
                      f"earlier layout", flush=True)
            factor = 1.0 if load_name == "func" else shift_factor
            load, groups, counts = build_load(rows, macro_mw, factor,
                                              engine_load.get(load_name) if level == "fme_top" else None)
            if level == "fme_engine":
                engine_load[load_name] = load
            total = sum(load.values())
            totals[(level, load_name)] = total
            label = {"signoff": "sign-off workload power", "estimate": "ESTIMATE, vectorless"}[kind]
            if load_name == "shift":
                label = "ESTIMATE, scan shift"
            print(f"ir-loads: {level} {load_name}: {1e3 * total:.2f} mW before scaling ({label}, from {path}); "
                  f"cells {1e3 * groups['cells']:.2f} mW, {counts['macros']} macros {1e3 * groups['macros']:.2f} mW, "
                  f"{counts['engines']} engines {1e3 * groups['engines']:.2f} mW", flush=True)
            if level == "fme_top":
                write_load(os.path.join(arguments.out_dir, f"unit.{load_name}.load"), load, arguments.scale)
    heavier = max(LOADS, key=lambda name: totals[("fme_top", name)])
    print(f"ir-loads: unit power {1e3 * totals[('fme_top', 'func')]:.2f} mW functional and "
          f"{1e3 * totals[('fme_top', 'shift')]:.2f} mW in scan shift, so the heavier load is {heavier}; "
          f"both are solved", flush=True)


# Judgement

def worst_points(path, net, supply):
    """The terminals with the largest drop in a solver voltage file: overall, in the top's own cells and in the engines."""
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if net == "VSS" else supply - voltage
            name = row["Instance"].replace("\\", "")
            group = "engines" if "/" in name else "top"
            for key in ("unit", group):
                if key not in worst or drop > worst[key][0]:
                    worst[key] = (drop, name, row["X location"], row["Y location"], row["Layer"])
    return worst


def parse_log(path):
    """Collect the merge, grid, bump and solver records of one ir.tcl log."""
    result = {"merged": {}, "grid": {}, "bumps": {}, "runs": {}, "floating": {}, "resistance": {}, "ended": False,
              "errors": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    current = None
    for line in lines:
        fields = line.split("\t")
        if line.startswith("IR-ERROR"):
            result["errors"].append(line)
        elif fields[0] == "IR-MERGE" and len(fields) == 5:
            result["merged"][fields[2]] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "IR-GRID" and len(fields) == 5:
            result["grid"][fields[2]] = {"top": fields[3], "pins": [value for value in fields[4].split(",") if value]}
        elif fields[0] == "IR-BUMPS" and len(fields) == 6:
            result["bumps"][fields[2]] = {"layers": fields[3], "placed": int(fields[4]), "landed": int(fields[5])}
        elif fields[0] == "IR-FLOAT" and len(fields) == 6:
            result["floating"][(fields[2], fields[3])] = (int(fields[4]), float(fields[5]))
        elif fields[0] == "IR-RUN" and len(fields) == 5:
            current = (fields[2], fields[3])
            result["runs"][current] = {"table_w": float(fields[4]), "report": {}, "done": False}
        elif fields[0] == "IR-DONE" and current:
            result["runs"][current]["done"] = True
            current = None
        elif fields[0] == "IR-END":
            result["ended"] = True
        elif current:
            match = re.match(r"\s*(Total power|Worstcase IR drop|Average IR drop|Worstcase voltage)\s*:\s*(\S+)", line)
            if match:
                report = result["runs"][current]["report"]
                if match.group(1) in report:
                    result["errors"].append(f"two solver reports for {current}")
                report[match.group(1)] = float(match.group(2))
        match = re.match(r"\s+(M\d+): (\S+) Ohm per square", line)
        if match:
            result["resistance"][match.group(1)] = float(match.group(2))
    return result


def judge(arguments, report):
    supply = arguments.supply
    budget = arguments.budget_pct / 100 * supply
    print(f"check-ir: budget {arguments.budget_pct:g}% of {supply:g} V = {1e3 * budget:.2f} mV per rail, from the "
          f"bumps to every cell of the flat unit, each load scaled by {arguments.scale:g}", flush=True)
    try:
        log = parse_log(arguments.log)
    except TableError as error:
        report.check(False, f"solver log unreadable: {error}")
        return
    for error in log["errors"]:
        report.check(False, error)
    report.check(log["ended"], "solver session ran to its end")
    for layer, target in arguments.layer_rc:
        found = log["resistance"].get(layer)
        report.check(found is not None and abs(found - target) <= 0.01 * target,
                     f"solved with {layer} at {found} ohm/sq, set {target:g}")

    # Engines merged into the top
    merged = log["merged"]
    report.check(len(merged) == arguments.copies,
                 f"{len(merged)} engines merged into the top ({', '.join(sorted(merged)) or 'none'}), "
                 f"expected {arguments.copies}")
    for name, (cells, shapes) in sorted(merged.items()):
        report.check(cells > 0 and shapes > 0, f"{name}: {cells} cells and {shapes} supply shapes merged")

    # Feed points
    for net in arguments.nets:
        grid = log["grid"].get(net)
        bumps = log["bumps"].get(net)
        top = grid["top"] if grid else "nothing"
        report.check(top == arguments.bump_layer, f"{net} grid reaches {top}, bump layer {arguments.bump_layer}")
        report.check(bumps is not None and bumps["placed"] > 0 and bumps["layers"] == arguments.bump_layer,
                     f"{net}: {bumps['placed'] if bumps else 0} bumps on {bumps['layers'] if bumps else 'none'}")
        if bumps and bumps["placed"]:
            report.check(bumps["landed"] == bumps["placed"],
                         f"{net}: {bumps['landed']} of {bumps['placed']} bumps land on a {net} shape "
                         f"on {arguments.bump_layer}")

    # Drops from the bumps to the cells
    rows = []
    for load in LOADS:
        for net in arguments.nets:
            run = log["runs"].get((load, net))
            if not report.check(run is not None and run["done"] and "Worstcase IR drop" in run["report"],
                                f"{load} {net} solved"):
                continue
            count, lost = log["floating"].get((load, net), (None, 0.0))
            report.check(count == 0, f"{load} {net}: {count} instances ({1e3 * lost:.2f} mW) have "
                         f"their {net} pin off the net, so the solver draws nothing for them" +
                         ("; run global_connect after the last cell is added" if count else ""))
            drawn = run["report"].get("Total power", float("nan"))
            report.check(abs(drawn - run["table_w"]) <= 0.01 * run["table_w"],
                         f"{load} {net}: the solver drew {1e3 * drawn:.2f} mW of the "
                         f"{1e3 * run['table_w']:.2f} mW in its table")
            drop = run["report"]["Worstcase IR drop"]
            split = {"top": float("nan"), "engines": float("nan")}
            voltages = os.path.join(os.path.dirname(arguments.log), f"{arguments.level}.{load}.{net}.voltage.csv")
            if os.path.exists(voltages):
                points = worst_points(voltages, net, supply)
                for group in split:
                    if group in points:
                        split[group] = points[group][0]
                if "unit" in points:
                    point = points["unit"]
                    report.note(f"{load} {net}: worst terminal {point[1]} at ({point[2]}, {point[3]}) "
                                f"on {point[4]}, {1e3 * point[0]:.2f} mV")
            rows.append((load, net, drop, split))
            report.check(drop <= budget, f"{load} {net}: {100 * drop / supply:.2f}% from the bumps, "
                         f"budget {arguments.budget_pct:g}%")
    print(f"{'load':6s} {'net':4s} {'worst mV':>9s} {'worst %':>8s} {'top cells':>10s} {'engines':>8s} "
          f"{'budget mV':>10s}", flush=True)
    for load, net, drop, split in rows:
        top, engines = (f"{1e3 * split[group]:.2f}" if math.isfinite(split[group]) else "-" for group in ("top", "engines"))
        print(f"{load:6s} {net:4s} {1e3 * drop:9.2f} {100 * drop / supply:8.2f} {top:>10s} {engines:>8s} "
              f"{1e3 * budget:10.2f}", flush=True)
    for level, kind in (("fme_engine", arguments.engine_func_kind), ("fme_top", arguments.top_func_kind)):
        if kind == "estimate":
            report.note(f"{level}: the functional load is a vectorless ESTIMATE, not sign-off's workload power")
    report.note("both levels: the scan shift load is an ESTIMATE (every register output at half the shift "
                "clock, the clock tree at the shift clock)")


# Self-test

def fake_log(path, drop_mv, top_layer="M9", landed=None, floating=0, copies=4, drawn_w=0.1, m9=0.356, cut=False):
    lines = ["IR: M8 set to 0.336 ohm/sq", "  M8: 0.336 Ohm per square", f"  M9: {m9} Ohm per square"]
    for copy in range(copies):
        lines.append(f"IR-MERGE\tunit\tu_engine{copy}\t169560\t55140")
    for net in ("VDD", "VSS"):
        lines.append(f"IR-GRID\tunit\t{net}\t{top_layer}\tM9")
        lines.append(f"IR-BUMPS\tunit\t{net}\tM9\t12\t{12 if landed is None else landed}")
    for load in LOADS:
        for net in ("VDD", "VSS"):
            lines += [f"IR-FLOAT\tunit\t{load}\t{net}\t{floating}\t1.0e-3",
                      f"IR-RUN\tunit\t{load}\t{net}\t1.000000e-01", f"Total power      : {drawn_w:.2e} W",
                      f"Worstcase IR drop: {drop_mv / 1e3:.2e} V", f"IR-DONE\tunit\t{load}\t{net}\t3"]
    if not cut:
        lines.append("IR-END\tunit")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def self_test():
    """Pass a compliant log, then expect failure on each kind of bad log."""
    print("self-test: check-ir on synthetic solver logs", flush=True)
    cases = [
        ("compliant unit", {"drop_mv": 14.0}, [], True),
        ("drop over budget", {"drop_mv": 19.5}, ["budget 3%"], False),
        ("grid without M9", {"drop_mv": 14.0, "top_layer": "M7"}, ["bump layer M9"], False),
        ("bump off its net", {"drop_mv": 14.0, "landed": 11}, ["11 of 12 bumps"], False),
        ("log cut off", {"drop_mv": 14.0, "cut": True}, ["ran to its end"], False),
        ("cells off the supply net", {"drop_mv": 14.0, "floating": 7}, ["pin off the net"], False),
        ("an engine left out of the merge", {"drop_mv": 14.0, "copies": 3}, ["3 engines merged"], False),
        ("solver drew too little", {"drop_mv": 14.0, "drawn_w": 0.09}, ["the solver drew"], False),
        ("M9 at the old sheet resistance", {"drop_mv": 14.0, "m9": 0.0089}, ["M9 at 0.0089"], False),
    ]
    wrong = []
    with tempfile.TemporaryDirectory() as folder:
        for label, settings, expected, passes in cases:
            print(f"self-test: case '{label}'", flush=True)
            log = os.path.join(folder, "unit.log")
            fake_log(log, **settings)
            arguments = argparse.Namespace(log=log, level="unit", supply=0.63, budget_pct=3.0, scale=1.25,
                                           nets=["VDD", "VSS"], layer_rc=[("M8", 0.336), ("M9", 0.356)],
                                           bump_layer="M9", copies=4, engine_func_kind="signoff",
                                           top_func_kind="signoff")
            report = Report()
            judge(arguments, report)
            judge_case(report, label, passes, expected, wrong)
    return end_self_test(wrong, "the compliant unit passed and every bad input was rejected")


def pair(text, kind=float):
    key, _, value = text.partition("=")
    return key, kind(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    commands = parser.add_subparsers(dest="command")

    loads = commands.add_parser("loads", help="build the scaled instance loads of the flat unit")
    for level in LEVELS:
        for load in LOADS:
            loads.add_argument(f"--{level}-{load}", required=True, dest=f"{level}_{load}")
            loads.add_argument(f"--{level}-{load}-kind", choices=("signoff", "estimate"), default="estimate",
                               dest=f"{level}_{load}_kind")
    for level in LEVELS:
        loads.add_argument(f"--{level}-database", dest=f"{level}_database", help="the database the table should match")
    loads.add_argument("--macro-mw", type=pair, action="append", required=True, help="SIZE=MW, as 128x64=1.5")
    loads.add_argument("--func-period", type=float, required=True, help="ns")
    loads.add_argument("--shift-period", type=float, required=True, help="ns")
    loads.add_argument("--scale", type=float, required=True)
    loads.add_argument("--out-dir", required=True)

    check = commands.add_parser("judge", help="judge the solver log of the flat unit")
    check.add_argument("--log", required=True)
    check.add_argument("--level", default="unit")
    check.add_argument("--supply", type=float, required=True, help="V")
    check.add_argument("--budget-pct", type=float, required=True)
    check.add_argument("--scale", type=float, required=True)
    check.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    check.add_argument("--layer-rc", type=pair, action="append", default=[], help="LAYER=OHMS_PER_SQUARE")
    check.add_argument("--bump-layer", default="M9")
    check.add_argument("--copies", type=int, required=True, help="engines the top must hold")
    check.add_argument("--engine-func-kind", choices=("signoff", "estimate"), default="estimate")
    check.add_argument("--top-func-kind", choices=("signoff", "estimate"), default="estimate")

    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    try:
        if arguments.command == "loads":
            build_loads(arguments)
            return 0
    except TableError as error:
        print(f"FAIL {error}", flush=True)
        return 1
    if arguments.command == "judge":
        report = Report()
        judge(arguments, report)
        print(f"check-ir: {len(report.failures)} failures", flush=True)
        return 1 if report.failures else 0
    parser.error("give a command or --self-test")


if __name__ == "__main__":
    sys.exit(main())
