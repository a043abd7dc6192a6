#!/usr/bin/env python3
"""Spread of a level's output paths against its timing model"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from liberty import parse_liberty  # noqa: E402

KINDS = ("view", "func", "shift", "bist")
MODES = ("func", "shift", "bist")
# Modes whose case analysis holds scan_mode and scan_en at 0
SCAN_OFF = ("func", "bist")
VALUE = r"(-|-?\d+(?:\.\d+)?)"
RECORDS = {
    "level": re.compile(r"LEVEL (\S+) (\S+)$"),
    "corners": re.compile(r"CORNERS (\S+(?: \S+)*)$"),
    "clock": re.compile(r"CLOCK (\S+) (\S*)$"),
    "constant": re.compile(r"CONSTANT (\S+) ([01])$"),
    "arrival": re.compile(rf"ARRIVAL (\S+) (\S+) (\S+) (rise|fall) (min|max) {VALUE} {VALUE}$"),
    "through": re.compile(rf"THROUGH (\S+) (\S+) (\S+) (min|max) {VALUE} {VALUE}$"),
    "check": re.compile(r"CHECK (\S+) (\S+) (rise|fall) (setup|hold)$"),
    "done": re.compile(r"DONE (\d+) (\d+) (\d+)$"),
}
CLOCKED = {"rising_edge": "rise", "falling_edge": "fall"}
CHECKS = {"setup_rising": ("rise", "setup"), "setup_falling": ("fall", "setup"),
          "hold_rising": ("rise", "hold"), "hold_falling": ("fall", "hold")}
SKIPPED = ("min_clock_tree_path", "max_clock_tree_path")


class CheckError(Exception):
    pass


# Liberty tables that the writer puts in each arc

def numbers(args, where):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise CheckError(f"{where}: a table holds a value that is not a number") from None


class Table:
    """A delay table of one arc, over the output load or scalar"""

    def __init__(self, group, templates, where):
        values = numbers(group.complex.get("values", []), where)
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            if len(values) != 1:
                raise CheckError(f"{where}: scalar table with {len(values)} values")
            self.loads, self.values = [], values
            return
        if template not in templates:
            raise CheckError(f"{where}: table template {template} is not defined")
        variables, template_index = templates[template]
        if variables != ["total_output_net_capacitance"]:
            raise CheckError(f"{where}: table over {variables}, not the output load alone")
        self.loads = numbers(group.complex["index_1"], where) if "index_1" in group.complex else template_index
        self.values = values
        if len(self.loads) != len(self.values) or len(self.loads) < 2:
            raise CheckError(f"{where}: {len(self.loads)} loads and {len(self.values)} values")

    def at(self, load):
        """The delay at one load, interpolated or extrapolated linearly as OpenSTA does"""
        if not self.loads:
            return self.values[0]
        index = 0
        while index < len(self.loads) - 2 and load > self.loads[index + 1]:
            index += 1
        x0, x1 = self.loads[index], self.loads[index + 1]
        y0, y1 = self.values[index], self.values[index + 1]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_model(path, level):
    """The delay arcs, check arcs and output loads of one timing model"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    library = parse_liberty(path.read_text(), CheckError, f"{path}: ")
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in sorted(template.attributes) if key.startswith("variable_")]
        index = numbers(template.complex["index_1"], path) if "index_1" in template.complex else []
        templates[template.args[0]] = (variables, index)
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[level]]:
        raise CheckError(f"{path}: cells {[cell.args for cell in cells]}, not [{level}]")
    pins = []
    for pin in cells[0].find("pin"):
        pins.append((pin, pin.attributes.get("direction", "")))
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins.append((pin, pin.attributes.get("direction", bus.attributes.get("direction", ""))))
    delays, checks, loads = {}, set(), {}
    for pin, direction in pins:
        for name in pin.args:
            if direction == "output":
                loads[name] = float(pin.attributes.get("capacitance", "0"))
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin", "").split()
                where = f"{path}: {name} {kind}"
                if kind in SKIPPED:
                    continue
                if len(related) != 1:
                    raise CheckError(f"{where}: related pins {related}, not one")
                if kind in CHECKS:
                    edge, role = CHECKS[kind]
                    checks.add((name, related[0], edge, role))
                    continue
                if kind in CLOCKED:
                    key = (name, related[0], CLOCKED[kind])
                elif kind == "combinational":
                    key = (name, related[0], "comb")
                else:
                    raise CheckError(f"{where}: timing type the spread does not read")
                tables = {}
                for rf in ("rise", "fall"):
                    groups = timing.find(f"cell_{rf}")
                    if len(groups) != 1:
                        raise CheckError(f"{where}: {len(groups)} cell_{rf} tables")
                    tables[rf] = Table(groups[0], templates, where)
                if key in delays:
                    raise CheckError(f"{where}: two arcs from {related[0]}")
                delays[key] = tables
    if not delays:
        raise CheckError(f"{path}: no delay arc")
    return delays, checks, loads


def read_records(path, level, kind, corners):
    """The arrivals, checks, clocks and held inputs of one session"""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    found = {"clock": {}, "constant": {}, "arrival": {}, "through": {}, "check": set()}
    counts = {"arrival": 0, "check": 0, "through": 0}
    done = None
    header = []
    for count, line in enumerate(lines, 1):
        where = f"{path}:{count}"
        if line.startswith("#"):
            continue
        if done is not None:
            raise CheckError(f"{where}: line after DONE")
        for name, pattern in RECORDS.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{where}: unparsed line '{line}'")
        fields = match.groups()
        if name == "level":
            if fields != (level, kind):
                raise CheckError(f"{where}: records of {' '.join(fields)}, not {level} {kind}")
            header.append(name)
        elif name == "corners":
            if fields[0].split() != corners:
                raise CheckError(f"{where}: corners {fields[0]}, not {' '.join(corners)}")
            header.append(name)
        elif name == "clock":
            found["clock"][fields[0]] = [port for port in fields[1].split(",") if port]
        elif name == "constant":
            found["constant"][fields[0]] = fields[1]
        elif name == "check":
            found["check"].add(fields)
            counts["check"] += 1
        elif name == "done":
            done = tuple(int(field) for field in fields)
        else:
            corner, start, end, *rest = fields if name == "through" else (fields[0], fields[2], fields[1], *fields[3:])
            if name == "arrival":
                edge, side, rise, fall = rest
                if start not in found["clock"]:
                    raise CheckError(f"{where}: clock {start} is not listed")
            else:
                edge = "comb"
                side, rise, fall = rest
            if corner not in corners:
                raise CheckError(f"{where}: corner {corner} is not listed")
            if rise == "-" and fall == "-":
                raise CheckError(f"{where}: no arrival at either edge")
            key = (corner, start, end, edge, side)
            if key in found[name]:
                raise CheckError(f"{where}: a second record of {' '.join(key)}")
            found[name][key] = tuple(None if value == "-" else float(value) for value in (rise, fall))
            counts[name] += 1
    if header != ["level", "corners"]:
        raise CheckError(f"{path}: no LEVEL and CORNERS lines at the head")
    if done is None:
        raise CheckError(f"{path}: no DONE line, so the session did not finish")
    if done != (counts["arrival"], counts["check"], counts["through"]):
        raise CheckError(f"{path}: DONE counts {done}, records {counts}")
    if not counts["arrival"]:
        raise CheckError(f"{path}: no clocked arrival at any output")
    return found


def arcs_of(records, corner):
    """Map each delay arc (output, pin, edge) of one corner to its (min, max) arrivals"""
    arcs = {}
    for (record_corner, clock, output, edge, side), values in records["arrival"].items():
        if record_corner != corner:
            continue
        for port in records["clock"][clock]:
            arcs.setdefault((output, port, edge), {})[side] = values
    for (record_corner, start, output, edge, side), values in records["through"].items():
        if record_corner == corner:
            arcs.setdefault((output, start, edge), {})[side] = values
    return arcs


def checks_of(records):
    """The check arcs (input, clock pin, edge, role) that a session's paths make"""
    found = set()
    for start, clock, edge, role in records["check"]:
        for port in records["clock"].get(clock, []):
            found.add((start, port, edge, role))
    return found


def arc_name(key):
    output, start, edge = key
    return f"{start} -> {output} (combinational)" if edge == "comb" else f"{start} {edge} -> {output}"


def check_name(key):
    start, clock, edge, role = key
    return f"{role} {start} to {clock} {edge}"


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def shown(path):
    """A path as the reader knows it, from the repository root where it lies there"""
    path = Path(path).resolve()
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def judge(args):
    level = args.level
    corners = [corner for corner, _ in args.model]
    models = {corner: read_model(Path(path), level) for corner, path in args.model}
    records = {kind: read_records(args.records / f"{kind}.txt", level, kind, corners) for kind in KINDS}
    faults = []
    lines = []
    summary = []

    # Every arc of each model against the level's own latest path. The
    # writer reads each arc off the latest arrival at the pin's own load.
    for corner in corners:
        delays, model_checks, loads = models[corner]
        latest = arcs_of(records["view"], corner)
        earliest = {mode: arcs_of(records[mode], corner) for mode in MODES}
        for key in sorted(set(latest) - set(delays)):
            if "max" in latest[key]:
                faults.append(f"{corner}: the level has a path {arc_name(key)} that the model lacks")
        rows = []
        for key in sorted(delays):
            output = key[0]
            if output not in loads:
                raise CheckError(f"{corner} model: arc to {output}, which is no output")
            model = tuple(delays[key][rf].at(loads[output]) for rf in ("rise", "fall"))
            late = latest.get(key, {}).get("max")
            if late is None:
                faults.append(f"{corner}: the model has an arc {arc_name(key)} that the level has no path for")
                continue
            for rf, model_value, late_value in zip(("rise", "fall"), model, late):
                if late_value is None:
                    faults.append(f"{corner}: the model has a {rf} arc {arc_name(key)} that the level has no path for")
                    continue
                off = model_value - late_value
                if abs(off) > args.tolerance_ps + args.tolerance_share * abs(late_value):
                    side = "earlier" if off < 0 else "later"
                    faults.append(f"{corner}: the model's {rf} arc {arc_name(key)} is {abs(off):.1f} ps {side}"
                                  f" than the level's latest path ({model_value:.1f} against {late_value:.1f} ps)")

            # The earliest arrival of each transition over the modes
            early, modes = [None, None], [None, None]
            for mode in MODES:
                values = earliest[mode].get(key, {}).get("min")
                for index in (0, 1):
                    if values and values[index] is not None and (early[index] is None or values[index] < early[index]):
                        early[index], modes[index] = values[index], mode
            ratios = [early[index] / model[index] for index in (0, 1) if early[index] is not None and model[index] > 0]
            margins = [model[index] - early[index] for index in (0, 1) if early[index] is not None]
            rows.append((key, model, late, early, modes,
                         min(ratios) if ratios else None, max(margins) if margins else None))
        measured = [row for row in rows if row[5] is not None]
        if not measured:
            faults.append(f"{corner}: no arc of the model has a path in any mode")
            continue
        low = min(measured, key=lambda row: row[5])
        high = max(measured, key=lambda row: row[6])
        summary.append((corner, len(rows), len(measured), low, high))
        print(f"model spread: {level} {corner}: {len(measured)} of {len(rows)} arcs timed, lowest ratio"
              f" {low[5]:.4f} at {arc_name(low[0])}, largest margin {high[6]:.1f} ps at {arc_name(high[0])}")

        # Rows of the corner
        lines.append("")
        lines.append(f"## Delay arcs, {corner} corner")
        lines.append("")
        lines.append("| From | Edge | To | Load (fF) | Model rise | Model fall | Latest rise | Latest fall"
                     " | Earliest rise | Earliest fall | Modes | Ratio | Margin (ps) |")
        lines.append("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")

        def cell(value, digits=1):
            return "-" if value is None else f"{value:.{digits}f}"

        for key, model, late, early, modes, ratio, margin in rows:
            output, start, edge = key
            late = late or (None, None)
            mode_names = "/".join(dict.fromkeys(mode for mode in modes if mode)) or "none"
            lines.append(f"| {start} | {edge} | {output} | {loads[output]:.3f} | {cell(model[0])} | {cell(model[1])}"
                         f" | {cell(late[0])} | {cell(late[1])} | {cell(early[0])} | {cell(early[1])}"
                         f" | {mode_names} | {cell(ratio, 4)} | {cell(margin)} |")

        # Check arcs of the model against the level's own checks
        view_checks = checks_of(records["view"])
        for key in sorted(model_checks - view_checks):
            faults.append(f"{corner}: the model has a check arc, {check_name(key)}, that the level does not check")
        for key in sorted(view_checks - model_checks):
            faults.append(f"{corner}: the level checks {check_name(key)}, which the model lacks")

    # Arcs without a path while scan_mode and scan_en are 0
    delays, model_checks, _ = models[corners[0]]
    held = set(records["func"]["constant"]) & set(records["bist"]["constant"])
    scan_only = []
    for key in sorted(delays):
        present = [mode for mode in MODES if any(key in arcs_of(records[mode], corner) for corner in corners)]
        if not any(mode in present for mode in SCAN_OFF):
            scan_only.append(("delay", arc_name(key), key[1], "shift" if "shift" in present else "none"))
    mode_checks = {mode: checks_of(records[mode]) for mode in MODES}
    for key in sorted(model_checks):
        if not any(key in mode_checks[mode] for mode in SCAN_OFF):
            scan_only.append(("check", check_name(key), key[0], "shift" if key in mode_checks["shift"] else "none"))

    # Report, written only when every arc fits
    for fault in faults:
        print(f"model spread: FAIL {fault}")
    if faults:
        return 1
    report = [f"# Generated by scripts/timing/model_spread.py from the records of scripts/timing/model_spread.tcl"
              f" ({shown(args.records)}) and the models below"]
    report.append(f"# Level {level}, {args.run}")
    report.append(f"# Database {shown(args.database)} sha256 {sha256(args.database)}")
    for corner, path in args.model:
        report.append(f"# Model {corner} {shown(path)} sha256 {sha256(path)}")
    report.append("")
    report.append("## Hold margin")
    report.append("")
    report.append("Each delay arc of the model is read at its output's load in the model, the load that the model"
                  " was written at. Latest is the level's latest arrival under the view constraints, which the arc"
                  f" must match within {args.tolerance_ps:.1f} ps and {100 * args.tolerance_share:.1f}%. Earliest is"
                  " the level's earliest arrival under the func, shift and bist constraints. Both are timed without"
                  " derates, port delays, port loads and input drivers, as the model writer times them. Ratio is"
                  " the lower of earliest over model for rise and fall, margin the larger of model minus earliest.")
    report.append("")
    report.append("| Corner | Arcs | Timed in a mode | Lowest ratio | At | Largest margin (ps) | At |")
    report.append("| --- | --- | --- | --- | --- | --- | --- |")
    for corner, total, measured, low, high in summary:
        report.append(f"| {corner} | {total} | {measured} | {low[5]:.4f} | {arc_name(low[0])} | {high[6]:.1f}"
                      f" | {arc_name(high[0])} |")
    report.append("")
    report.append("## Scan-only arcs")
    report.append("")
    report.append("These arcs of the model have no path while scan_mode and scan_en are 0 (func and bist)."
                  " Case analysis at the level above removes only those whose start pin it holds.")
    report.append("")
    report.append("| Kind | Arc | Path in shift | Removed by case analysis |")
    report.append("| --- | --- | --- | --- |")
    for kind, name, start, shift in scan_only:
        removed = "yes" if start in held else "no"
        report.append(f"| {kind} | {name} | {'yes' if shift == 'shift' else 'no'} | {removed} |")
    if not scan_only:
        report.append("| none | | | |")
    report.extend(lines)
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    kept = sum(1 for row in scan_only if row[2] not in held)
    print(f"model spread: {level}: {len(scan_only)} scan-only arcs, {kept} not removed by case analysis")
    print(f"model spread: wrote {args.report}")
    return 0


def corner_path(text):
    corner, separator, path = text.partition("=")
    if not separator or not corner or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=PATH")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--records", type=Path, required=True, help="folder of the sessions' records")
    parser.add_argument("--model", type=corner_path, action="append", required=True, help="CORNER=LIB")
    parser.add_argument("--database", required=True, help="the level's database, named in the report")
    parser.add_argument("--run", default="run not named")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-share", type=float, default=0.005)
    args = parser.parse_args()
    try:
        return judge(args)
    except CheckError as error:
        print(f"model spread: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
