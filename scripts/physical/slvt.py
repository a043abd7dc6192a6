#!/usr/bin/env python3
"""SLVT share check."""

import argparse
import os
import sys
import tempfile
from collections import Counter

from layout_survey import (Instance, Report, SurveyError, category, end_self_test, judge_case, read_survey,
                           write_survey)

SLVT_SUFFIX = "_ASAP7_75t_SL"
ENGINE_MASTER = "fme_engine"


def census(survey):
    """Count instances by group, and the SLVT masters within each group."""
    totals = Counter()
    slvt = Counter()
    for instance in survey["instances"]:
        group = category(instance)
        totals[group] += 1
        if instance.master.endswith(SLVT_SUFFIX):
            slvt[group] += 1
    return totals, slvt


def describe(name, totals, slvt):
    logic = totals["logic"]
    share = 100.0 * slvt["logic"] / logic if logic else float("nan")
    print(f"{name}: {logic} logic instances, {slvt['logic']} SLVT ({share:.2f}%); not counted: "
          f"{totals['tap']} taps and end caps, {totals['fill']} fill and decap, "
          f"{totals['macro']} macros, {totals['other']} other", flush=True)
    for group in ("tap", "fill", "other"):
        if slvt[group]:
            print(f"{name}: note {slvt[group]} SLVT {group} instances are left out of the share", flush=True)
    return share


def run(engine_path, top_path, limit, copies, report):
    print(f"check-slvt: an instance is a standard cell with a logic function (LEF class CORE, "
          f"tie cells and clock tree cells included); taps, end caps, fill, decap and macros are "
          f"not counted; SLVT is a master ending in {SLVT_SUFFIX}; limit {limit:g}% at each level "
          f"and over the unit", flush=True)
    try:
        print(f"check-slvt: reading {engine_path}", flush=True)
        engine = read_survey(engine_path)
        print(f"check-slvt: reading {top_path}", flush=True)
        top = read_survey(top_path)
    except SurveyError as error:
        report.check(False, f"survey unreadable: {error}")
        return

    engine_totals, engine_slvt = census(engine)
    top_totals, top_slvt = census(top)
    found_copies = sum(1 for instance in top["instances"] if instance.master == ENGINE_MASTER)
    report.check(found_copies == copies, f"{found_copies} {ENGINE_MASTER} instances in {top['design']}, expected {copies}")

    # Each level alone
    for name, totals, slvt in ((engine["design"], engine_totals, engine_slvt), (top["design"], top_totals, top_slvt)):
        share = describe(name, totals, slvt)
        if not report.check(totals["logic"] > 0, f"{name} has logic instances"):
            continue
        report.check(share <= limit, f"{name} SLVT share {share:.2f}%, limit {limit:g}%")

    # Unit: the top's own cells and every engine copy
    logic = top_totals["logic"] + found_copies * engine_totals["logic"]
    slvt = top_slvt["logic"] + found_copies * engine_slvt["logic"]
    if report.check(logic > 0 and found_copies > 0, f"unit has {logic} logic instances ({found_copies} engines)"):
        share = 100.0 * slvt / logic
        report.check(share <= limit, f"unit SLVT share {share:.2f}% ({slvt} of {logic}), limit {limit:g}%")


def make_level(design, logic, slvt, taps, engines=0):
    instances = []
    for index in range(logic):
        flavour = "SL" if index < slvt else "R"
        instances.append(Instance(f"cell{index}", f"INVx1_ASAP7_75t_{flavour}", "CORE", "PLACED", "R0",
                                  0.0, 0.0, 0.162, 0.27))
    for index in range(taps):
        instances.append(Instance(f"tap{index}", "TAPCELL_ASAP7_75t_SL", "CORE_WELLTAP", "PLACED", "R0",
                                  0.0, 0.0, 0.108, 0.27))
    for index in range(engines):
        instances.append(Instance(f"u_engine{index}", ENGINE_MASTER, "BLOCK", "FIRM", "R0",
                                  0.0, 0.0, 70.0, 140.0))
    return instances


def self_test():
    """Pass a compliant unit, then expect failure on an SLVT-heavy engine and on a cut-off survey."""
    print("self-test: check-slvt on three synthetic units", flush=True)
    box = (0.0, 0.0, 100.0, 100.0)
    cases = [
        ("compliant unit", 20, [], True),
        ("engine at 40% SLVT", 40, ["engine SLVT share"], False),
        ("survey without its end record", 20, ["survey unreadable"], False),
    ]
    wrong = []
    with tempfile.TemporaryDirectory() as folder:
        for label, engine_slvt, expected, passes in cases:
            print(f"self-test: case '{label}'", flush=True)
            engine_path = os.path.join(folder, "engine.tsv")
            top_path = os.path.join(folder, "top.tsv")
            write_survey(engine_path, "engine", box, box, make_level("engine", 100, engine_slvt, 10))
            write_survey(top_path, "top", box, box, make_level("top", 100, 10, 10, engines=4))
            if label.startswith("survey without"):
                with open(top_path) as handle:
                    lines = handle.readlines()
                with open(top_path, "w") as handle:
                    handle.writelines(lines[:-1])
            report = Report()
            run(engine_path, top_path, 28.0, 4, report)
            judge_case(report, label, passes, expected, wrong)
    return end_self_test(wrong, "the compliant unit passed and both bad inputs were rejected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="survey of the engine database")
    parser.add_argument("--top", help="survey of the top database")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share limit in percent")
    parser.add_argument("--copies", type=int, default=4, help="engine instances expected in the top")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.engine or not arguments.top:
        parser.error("give --engine and --top")
    report = Report()
    run(arguments.engine, arguments.top, arguments.limit, arguments.copies, report)
    print(f"check-slvt: {len(report.failures)} failures", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
