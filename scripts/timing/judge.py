#!/usr/bin/env python3
"""Flat timing checks"""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"SLACK (\S+) (\S+) (setup|hold) (\S+) (\S+) (\d+)$")
LIMIT = re.compile(r"LIMIT (\S+) (\S+) (sdc|default)$")
PIN = re.compile(r"PIN (\S+) (\S+) (\S+) (\S+) (\S+)$")
REGISTER = re.compile(r"REGISTER (\S+) (\S+) (\S+) (block|top) (\S+) (\S+) (\S+)$")
NOTE = re.compile(r"NOTE (\S+) (.+)$")
FANOUT_END = re.compile(r"END (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$")
FANOUT_PORT = re.compile(r"PORT (\S+) (\S+) (\S+) (\d+)$")


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


def read_records(path, patterns):
    """Every line of a record file, each matched by one of the patterns."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = []
    for count, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in patterns.items():
            match = pattern.match(line)
            if match:
                found.append((kind, match.groups(), f"{path}:{count}"))
                break
        else:
            raise CheckError(f"{path}:{count}: unparsed line '{line}'")
    if not found:
        raise CheckError(f"{path} is empty")
    return found


def session_folder(runs, mode, corner):
    """The folder of one session, once its log shows that it finished."""
    folder = runs / mode / corner
    log = folder / "session.log"
    if not log.is_file():
        raise CheckError(f"{log} is missing")
    if f"SESSION DONE {mode} {corner}" not in log.read_text(errors="replace"):
        raise CheckError(f"{log} did not finish")
    return folder


def flat_timing(args):
    rows, failures = [], []

    # Read both checks of every session
    for mode in args.modes:
        for corner in args.corners:
            folder = session_folder(args.runs, mode, corner)
            seen = set()
            for _, fields, where in read_records(folder / "slack.txt", {"slack": SLACK}):
                record_mode, record_corner, check, worst, total, violators = fields
                if (record_mode, record_corner) != (mode, corner):
                    raise CheckError(f"{where}: record of {record_mode} {record_corner} in the folder of {mode} {corner}")
                if worst.upper() in ("INF", "-INF", "NAN"):
                    raise CheckError(f"{where}: no {check} path is constrained")
                worst, total = number(worst, where), number(total, where)
                seen.add(check)
                rows.append((mode, corner, check, worst, total, int(violators)))
                print(f"flat timing: {mode} {corner} {check}: worst {worst:.1f} ps, total {total:.1f} ps")
                if worst < 0 or total < 0:
                    failures.append(f"{mode} {corner} {check}: worst {worst:.1f} ps over {violators} endpoints")
            if seen != {"setup", "hold"}:
                raise CheckError(f"{folder / 'slack.txt'} lacks {' and '.join(sorted({'setup', 'hold'} - seen))}")

    # Tabulate
    lines = [f"{'mode':6} {'corner':6} {'check':5} {'WNS (ps)':>11} {'TNS (ps)':>15} {'failing':>8}"]
    lines += [f"{mode:6} {corner:6} {check:5} {worst:11.1f} {total:15.1f} {violators:8d}"
              for mode, corner, check, worst, total, violators in rows]
    return lines, failures, [], len(failures)


def classify(master):
    kinds = [("ICG", "clock gate"), ("DHL", "latch"), ("DLL", "latch"), ("DFF", "register"), ("SDF", "register"),
             ("ASYNC_DFF", "register"), ("fake", "macro"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
             ("CKINV", "inverter")]
    for prefix, kind in kinds:
        if master.startswith(prefix):
            return kind
    return "logic"


def clock_slew(args):
    rows, failures, notes, count = [], [], [], 0
    for mode in args.modes:
        for corner in args.corners:
            folder = session_folder(args.runs, mode, corner)
            limits, worst, over, idle = {}, {}, {}, 0

            # Read the limits, then judge each pin by the tightest of its clocks
            for kind, fields, where in read_records(folder / "clock_slew.txt", {"limit": LIMIT, "pin": PIN}):
                if kind == "limit":
                    clock, value, source = fields
                    limits[clock] = args.default_limit if source == "default" else number(value, where)
                    if source == "default":
                        notes.append(f"{mode}: the SDC sets no clock path slew limit on {clock}, so the default "
                                     f"of {args.default_limit:g} ps is used")
                    continue
                level, pin, master, slew, clocks = fields
                if not limits:
                    raise CheckError(f"{where}: pin before the clocks' limits")
                if clocks == "-":
                    idle += 1
                    continue
                unknown = [clock for clock in clocks.split(",") if clock not in limits]
                if unknown:
                    raise CheckError(f"{where}: {pin} is reached by {unknown[0]}, which has no limit record")
                limit = min(limits[clock] for clock in clocks.split(","))
                slew = number(slew, where)
                key = (level, classify(master))
                if slew > worst.get(key, (-1.0,))[0]:
                    worst[key] = (slew, pin, limit)
                if slew > limit:
                    over.setdefault(key, []).append((slew, pin, limit))
            if not worst:
                raise CheckError(f"{folder / 'clock_slew.txt'} holds no clocked pin")
            if idle:
                notes.append(f"{mode} {corner}: {idle} clock network pins carry no clock in this mode and are left out")

            # Report the worst pin of each level and kind of cell
            for key in sorted(worst):
                slew, pin, limit = worst[key]
                failing = sorted(over.get(key, []), reverse=True)
                count += len(failing)
                rows.append((mode, corner, *key, slew, limit, len(failing), pin))
                print(f"clock slew: {mode} {corner} {key[0]} {key[1]}: worst {slew:.1f} ps (limit {limit:g}) "
                      f"at {pin}, {len(failing)} over")
                for slew, pin, limit in failing[:args.show]:
                    failures.append(f"{mode} {corner} {pin}: {slew:.1f} ps over {limit:g} ps")
                if len(failing) > args.show:
                    failures.append(f"{mode} {corner} {key[0]} {key[1]}: {len(failing) - args.show} more pins over the limit")

    # Tabulate
    lines = [f"{'mode':6} {'corner':6} {'level':10} {'kind':10} {'worst (ps)':>10} {'limit':>6} {'over':>6}  worst pin"]
    lines += [f"{mode:6} {corner:6} {level:10} {kind:10} {slew:10.1f} {limit:6g} {pins:6d}  {pin}"
              for mode, corner, level, kind, slew, limit, pins, pin in rows]
    return lines, failures, sorted(set(notes)), count


def port_skew(args):
    rows, failures, notes = [], [], []
    for mode in args.modes:
        for corner in args.corners:
            folder = session_folder(args.runs, mode, corner)
            arrivals, lonely = {}, {}

            # Collect the arrivals of each engine's registers by side
            patterns = {"register": REGISTER, "note": NOTE}
            for kind, fields, where in read_records(folder / "port_skew.txt", patterns):
                if kind == "note":
                    lonely[fields[0]] = lonely.get(fields[0], 0) + 1
                    continue
                record_mode, record_corner, instance, side, pin, arrival, port = fields
                if (record_mode, record_corner) != (mode, corner):
                    raise CheckError(f"{where}: record of {record_mode} {record_corner} in the folder of {mode} {corner}")
                if arrival == "-":
                    failures.append(f"{mode} {corner} {instance}: no clock arrives at {pin}")
                    continue
                arrivals.setdefault(instance, {}).setdefault(side, []).append((number(arrival, where), f"{pin} ({side})"))
            if not arrivals:
                raise CheckError(f"{folder / 'port_skew.txt'} holds no register")
            for instance, count in sorted(lonely.items()):
                notes.append(f"{mode} {corner} {instance}: {count} ports or trace ends without a register on both sides "
                             f"(NOTE lines in {folder / 'port_skew.txt'})")

            # Judge the spread over both sides of each engine
            for instance in sorted(arrivals):
                sides = arrivals[instance]
                if set(sides) != {"block", "top"}:
                    raise CheckError(f"{mode} {corner} {instance}: registers found on the {' and '.join(sides)} side only")
                every = sides["block"] + sides["top"]
                early, late = min(every), max(every)
                spread = late[0] - early[0]
                rows.append((mode, corner, instance, len(sides["top"]), len(sides["block"]),
                             min(sides["top"])[0], max(sides["top"])[0], min(sides["block"])[0], max(sides["block"])[0], spread))
                print(f"port skew: {mode} {corner} {instance}: {len(every)} registers, spread {spread:.1f} ps")
                if spread > args.limit:
                    failures.append(f"{mode} {corner} {instance}: spread {spread:.1f} ps over {args.limit:g} ps, "
                                    f"earliest {early[0]:.1f} ps at {early[1]}, latest {late[0]:.1f} ps at {late[1]}")

    # Tabulate
    lines = [f"{'mode':6} {'corner':6} {'instance':10} {'top':>5} {'block':>6} {'top min':>8} {'top max':>8} "
             f"{'blk min':>8} {'blk max':>8} {'spread':>7}"]
    lines += [f"{mode:6} {corner:6} {instance:10} {top:5d} {block:6d} {a:8.1f} {b:8.1f} {c:8.1f} {d:8.1f} {spread:7.1f}"
              for mode, corner, instance, top, block, a, b, c, d, spread in rows]
    return lines, failures, sorted(set(notes)), len(failures)


def scan_in_fanout(args):
    """Every endpoint that a scan input reaches is the scan input of a flop
    whose scan enable the mode holds at 0, so that no flop takes its value:
    the proof of the scan inputs' multicycle path in func and bist."""
    rows, failures = [], []
    for mode in args.modes:
        for corner in args.corners:
            folder = session_folder(args.runs, mode, corner)
            ports, ends = {}, 0
            records = read_records(folder / "scan_in_fanout.txt", {"end": FANOUT_END, "port": FANOUT_PORT})
            for kind, fields, where in records:
                if (fields[0], fields[1]) != (mode, corner):
                    raise CheckError(f"{where}: record of {fields[0]} {fields[1]} in the folder of {mode} {corner}")
                if kind == "port":
                    ports[fields[2]] = int(fields[3])
                    continue
                _, _, port, pin, lib_pin, enable = fields
                ends += 1
                if lib_pin != "SI":
                    failures.append(f"{mode} {corner}: {port} reaches {pin}, not a scan input")
                elif enable != "0":
                    failures.append(f"{mode} {corner}: {port} reaches {pin}, whose scan enable is {enable}")
            if not ports:
                raise CheckError(f"{folder / 'scan_in_fanout.txt'} names no scan input")
            for port, count in sorted(ports.items()):
                if count == 0:
                    failures.append(f"{mode} {corner}: {port} reaches no endpoint")
            rows.append((mode, corner, len(ports), ends))
            print(f"scan-in fanout: {mode} {corner}: {len(ports)} scan inputs, {ends} endpoints")
    lines = [f"{'mode':6} {'corner':6} {'inputs':>6} {'endpoints':>9}"]
    lines += [f"{mode:6} {corner:6} {inputs:6d} {ends:9d}" for mode, corner, inputs, ends in rows]
    shown = failures[:args.show] + ([f"and {len(failures) - args.show} more"] if len(failures) > args.show else [])
    return lines, shown, [], len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["flat-timing", "clock-slew", "port-skew", "scan-in-fanout"])
    parser.add_argument("--runs", type=Path, required=True, help="folder of the sessions, one MODE/CORNER each")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--default-limit", type=float, default=60.0, help="clock slew limit in ps where the SDC sets none")
    parser.add_argument("--limit", type=float, default=25.0, help="port register spread in ps")
    parser.add_argument("--show", type=int, default=20, help="failing pins listed per group")
    args = parser.parse_args()

    checks = {"flat-timing": flat_timing, "clock-slew": clock_slew, "port-skew": port_skew,
              "scan-in-fanout": scan_in_fanout}
    try:
        lines, failures, notes, count = checks[args.check](args)
    except CheckError as error:
        print(f"{args.check}: FAIL, {error}")
        return 1

    # Write the table, then list what failed
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines + [f"note: {note}" for note in notes]) + "\n")
    for note in notes:
        print(f"{args.check}: note: {note}")
    print(f"{args.check}: table in {args.table}")
    for failure in failures:
        print(f"{args.check}: {failure}")
    if failures:
        print(f"{args.check}: FAIL, {count} failures")
        return 1
    print(f"{args.check}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
