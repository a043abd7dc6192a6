#!/usr/bin/env python3
"""Final utilization and channel check."""

import argparse
import os
import sys
import tempfile

from layout_survey import (Instance, Report, SurveyError, area, category, end_self_test, judge_case, read_survey,
                           write_survey)

ENGINE_MASTER = "fme_engine"
EPSILON = 1e-4


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    """Area covered by a few rectangles, counted once where they overlap."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                total += (right - left) * (top - bottom)
    return total


def utilization(survey, halo):
    """Cell and tap area over the core less macros and their halos."""
    core = survey["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepouts = [clip((item.x0 - halo, item.y0 - halo, item.x1 + halo, item.y1 + halo), core)
                for item in survey["instances"] if category(item) == "macro"]
    cells = sum(area(item) for item in survey["instances"] if category(item) in ("logic", "tap"))
    free = core_area - union_area(keepouts)
    if free <= 0:
        raise SurveyError(f"{survey['source']}: no free core area")
    return cells / free, cells, free


def overlaps(first, second):
    return first[0] < second[1] - EPSILON and second[0] < first[1] - EPSILON


def find_channels(survey):
    """Every gap from an engine edge to the next engine or to the die edge."""
    die = survey["die"]
    engines = sorted((item for item in survey["instances"] if item.master == ENGINE_MASTER), key=lambda item: item.name)
    channels = {}
    for engine in engines:
        for side in ("west", "east", "south", "north"):
            horizontal = side in ("west", "east")
            span = (engine.y0, engine.y1) if horizontal else (engine.x0, engine.x1)
            facing = []
            for other in engines:
                if other is engine:
                    continue
                other_span = (other.y0, other.y1) if horizontal else (other.x0, other.x1)
                if not overlaps(span, other_span):
                    continue
                if side == "west" and other.x1 <= engine.x0 + EPSILON:
                    facing.append((engine.x0 - other.x1, other))
                elif side == "east" and other.x0 >= engine.x1 - EPSILON:
                    facing.append((other.x0 - engine.x1, other))
                elif side == "south" and other.y1 <= engine.y0 + EPSILON:
                    facing.append((engine.y0 - other.y1, other))
                elif side == "north" and other.y0 >= engine.y1 - EPSILON:
                    facing.append((other.y0 - engine.y1, other))
            if facing:
                width, other = min(facing, key=lambda pair: pair[0])
                other_span = (other.y0, other.y1) if horizontal else (other.x0, other.x1)
                low, high = max(span[0], other_span[0]), min(span[1], other_span[1])
                key = tuple(sorted((engine.name, other.name)))
                label = f"{key[0]} to {key[1]}"
            else:
                edge = {"west": engine.x0 - die[0], "east": die[2] - engine.x1,
                        "south": engine.y0 - die[1], "north": die[3] - engine.y1}
                width = edge[side]
                low, high = span
                key = (engine.name, side)
                label = f"{engine.name} to the {side} die edge"
            if side == "west":
                box = (engine.x0 - width, low, engine.x0, high)
            elif side == "east":
                box = (engine.x1, low, engine.x1 + width, high)
            elif side == "south":
                box = (low, engine.y0 - width, high, engine.y0)
            else:
                box = (low, engine.y1, high, engine.y1 + width)
            channels.setdefault(key, (label, width, box, high - low))
    return engines, [channels[key] for key in sorted(channels)]


def inside(item, box):
    x, y = (item.x0 + item.x1) / 2, (item.y0 + item.y1) / 2
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def touches(item, box):
    return item.x0 < box[2] - EPSILON and box[0] < item.x1 - EPSILON and \
        item.y0 < box[3] - EPSILON and box[1] < item.y1 - EPSILON


def check_utilization(report, paths, target, tolerance, halo):
    figures = {}
    for stage in ("start", "placed", "final"):
        print(f"check-floorplan-final: reading the {stage} engine survey {paths[stage]}", flush=True)
        try:
            survey = read_survey(paths[stage])
            figures[stage] = utilization(survey, halo)
        except SurveyError as error:
            report.check(False, f"{stage} utilization unreadable: {error}")
    if "start" in figures:
        start = 100 * figures["start"][0]
        report.check(abs(start - target) <= tolerance,
                     f"engine start utilization {start:.1f}%, target {target:g}% within {tolerance:g} points")
    for stage, (share, cells, free) in figures.items():
        print(f"     engine {stage:6s} {100 * share:5.1f}%  ({cells:.0f} um2 of cells and taps in {free:.0f} um2)", flush=True)
    if "placed" in figures and "final" in figures:
        report.note(f"engine final {100 * figures['final'][0]:.1f}% against placed {100 * figures['placed'][0]:.1f}% "
                    f"({100 * (figures['final'][0] - figures['placed'][0]):+.1f} points)")


def check_channels(report, path, limit, copies):
    print(f"check-floorplan-final: reading the top survey {path}", flush=True)
    try:
        survey = read_survey(path)
    except SurveyError as error:
        report.check(False, f"top survey unreadable: {error}")
        return
    engines, channels = find_channels(survey)
    report.check(len(engines) == copies, f"{len(engines)} {ENGINE_MASTER} instances in {survey['design']}, expected {copies}")
    if not engines:
        return
    macros = [item for item in survey["instances"] if category(item) == "macro" and item.master != ENGINE_MASTER]
    logic = [item for item in survey["instances"] if category(item) == "logic"]
    print(f"check-floorplan-final: a gap that holds a macro of the top is the top's logic region and is not "
          f"a plain channel; every other gap is a plain channel, limit {limit:g} um", flush=True)
    plain = 0
    for label, width, box, length in channels:
        held = [item.name for item in macros if touches(item, box)]
        cells = sum(1 for item in logic if inside(item, box))
        where = f"x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}"
        if held:
            report.note(f"logic region {label}: {width:.2f} um wide over {length:.2f} um ({where}), "
                        f"{len(held)} macros, {cells} cells")
            continue
        plain += 1
        report.check(width <= limit + EPSILON,
                     f"channel {label}: {width:.2f} um wide over {length:.2f} um ({where}), {cells} cells, limit {limit:g} um")
    report.check(plain > 0, f"{plain} plain channels measured")


def run(arguments, report):
    print(f"check-floorplan-final: utilization is cell and tap area over the core less macros and "
          f"{arguments.halo:g} um halos; fill and decap are not counted", flush=True)
    check_utilization(report, {"start": arguments.start, "placed": arguments.placed, "final": arguments.final},
                      arguments.target, arguments.tolerance, arguments.halo)
    check_channels(report, arguments.top, arguments.channel_limit, arguments.copies)


def engine_level(cell_count):
    """A 100 x 200 um engine with one macro and cells of 1 um2 each."""
    instances = [Instance("bank", "fakeregfile_128x64", "BLOCK", "FIRM", "R0", 1.0, 1.0, 21.0, 41.0)]
    for index in range(cell_count):
        instances.append(Instance(f"cell{index}", "INVx1_ASAP7_75t_R", "CORE", "PLACED", "R0",
                                  30.0, 30.0, 31.0, 31.0))
    return instances


def top_level(gap):
    """Four 100 x 200 um engines around a 60 um spine, the west pair gap um apart."""
    height = 200.0
    south = 1.0
    north = south + height + gap
    die = (0.0, 0.0, 262.0, north + height + 1.0)
    instances = [
        Instance("u_engine0", ENGINE_MASTER, "BLOCK", "FIRM", "R0", 1.0, north, 101.0, north + height),
        Instance("u_engine1", ENGINE_MASTER, "BLOCK", "FIRM", "R0", 1.0, south, 101.0, south + height),
        Instance("u_engine2", ENGINE_MASTER, "BLOCK", "FIRM", "MY", 161.0, 205.0, 261.0, 405.0),
        Instance("u_engine3", ENGINE_MASTER, "BLOCK", "FIRM", "MY", 161.0, 1.0, 261.0, 201.0),
        Instance("u_bank0", "fakeram_256x128", "BLOCK", "FIRM", "R0", 120.0, 100.0, 140.0, 300.0),
        Instance("spine_cell", "INVx1_ASAP7_75t_R", "CORE", "PLACED", "R0", 110.0, 50.0, 110.2, 50.3),
    ]
    return die, instances


def self_test():
    """Pass a compliant layout, then expect failure on a low start and on a 12 um channel."""
    print("self-test: check-floorplan-final on synthetic layouts", flush=True)
    engine_core = (1.0, 1.0, 99.0, 199.0)
    free = (98.0 * 198.0) - 22.0 * 42.0
    cases = [
        ("compliant layout", round(0.54 * free), 4.0, [], True),
        ("engine that starts at 40%", round(0.40 * free), 4.0, ["start utilization"], False),
        ("12 um channel between the west engines", round(0.54 * free), 12.0, ["u_engine0 to u_engine1"], False),
    ]
    wrong = []
    with tempfile.TemporaryDirectory() as folder:
        for label, cells, gap, expected, passes in cases:
            print(f"self-test: case '{label}'", flush=True)
            paths = {}
            for stage in ("start", "placed", "final"):
                paths[stage] = os.path.join(folder, f"{stage}.tsv")
                write_survey(paths[stage], "engine", (0.0, 0.0, 100.0, 200.0), engine_core, engine_level(cells))
            die, instances = top_level(gap)
            paths["top"] = os.path.join(folder, "top.tsv")
            write_survey(paths["top"], "top", die, (1.0, 1.0, die[2] - 1.0, die[3] - 1.0), instances)
            arguments = argparse.Namespace(halo=1.0, target=54.0, tolerance=1.0, channel_limit=10.0, copies=4, **paths)
            report = Report()
            run(arguments, report)
            judge_case(report, label, passes, expected, wrong)
    return end_self_test(wrong, "the compliant layout passed and both bad layouts were rejected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="survey of the engine floorplan database")
    parser.add_argument("--placed", help="survey of the placed engine database")
    parser.add_argument("--final", help="survey of the final engine database")
    parser.add_argument("--top", help="survey of the final top database")
    parser.add_argument("--target", type=float, default=54.0, help="start utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target in points")
    parser.add_argument("--halo", type=float, default=1.0, help="macro halo in um")
    parser.add_argument("--channel-limit", type=float, default=10.0, help="widest plain channel in um")
    parser.add_argument("--copies", type=int, default=4, help="engine instances expected in the top")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not all((arguments.start, arguments.placed, arguments.final, arguments.top)):
        parser.error("give --start, --placed, --final and --top")
    report = Report()
    run(arguments, report)
    print(f"check-floorplan-final: {len(report.failures)} failures", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
