#!/usr/bin/env python3
# Hand-off view check and README
import argparse
import contextlib
import fnmatch
import gzip
import hashlib
import io
import json
import math
import os
import re
import sys
import tempfile
import zlib

from liberty import parse_liberty

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "bist")
GDS_HEADER = b"\x00\x06\x00\x02"
SCAN_INPUT = re.compile(r"scan_in(\[\d+\])?$")
SCAN_OUTPUT = re.compile(r"scan_out(\[\d+\])?$")


def level_files(level):
    """Return the hand-off files of one level as (name, kind, description)."""
    files = [
        (f"{level}.gds.gz", "gds", "layout, GDS"),
        (f"{level}.v.gz", "netlist", "final netlist"),
        (f"{level}_pg.v.gz", "netlist_pg", "final netlist with supply pins"),
        (f"{level}.lef", "lef", "abstract, LEF"),
    ]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", "lib", f"timing model, {corner} corner"))
    files.append((f"{level}.spef.gz", "spef", "parasitics of the final database, SPEF"))
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", "sdc", f"constraints, {mode} mode"))
    return files


def cell_pins(cell):
    """Map each pin of a cell to its direction and timing types."""
    pins = {}

    def add(pin, inherited, direction):
        timings = inherited + [timing.attributes.get("timing_type", "combinational")
                               for timing in pin.find("timing")]
        for name in pin.args:
            pins[name] = (pin.attributes.get("direction", direction), timings)

    for pin in cell.find("pin"):
        add(pin, [], "")
    for bus in cell.find("bus"):
        bus_timings = [timing.attributes.get("timing_type", "combinational") for timing in bus.find("timing")]
        for pin in bus.find("pin"):
            add(pin, bus_timings, bus.attributes.get("direction", ""))
    return pins


def check_model(path, level, corner):
    """Return the faults of one timing model."""
    with open(path) as handle:
        library = parse_liberty(handle.read(), ValueError, tail=" in Liberty")
    faults = []
    if library.args != [f"{level}_{corner}"]:
        faults.append(f"library is named {library.args}, not {level}_{corner}")
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[level]]:
        return faults + [f"cells {[cell.args for cell in cells]}, not [{level}]"]
    pins = cell_pins(cells[0])

    # Shift arcs: scan data into the chains, out of them, and the enable
    scan_inputs = sorted(name for name in pins if SCAN_INPUT.match(name))
    scan_outputs = sorted(name for name in pins if SCAN_OUTPUT.match(name))
    if not scan_inputs:
        faults.append("no scan_in pin")
    if not scan_outputs:
        faults.append("no scan_out pin")
    unchecked = [name for name in scan_inputs
                 if not any(kind.startswith("setup_") for kind in pins[name][1])
                 or not any(kind.startswith("hold_") for kind in pins[name][1])]
    if unchecked:
        faults.append(f"{len(unchecked)} of {len(scan_inputs)} scan_in pins have no setup and hold arc"
                      f" (first {unchecked[0]})")
    unlaunched = [name for name in scan_outputs
                  if not any(kind in ("rising_edge", "falling_edge") for kind in pins[name][1])]
    if unlaunched:
        faults.append(f"{len(unlaunched)} of {len(scan_outputs)} scan_out pins have no clock-to-output arc"
                      f" (first {unlaunched[0]})")
    if "scan_en" not in pins:
        faults.append("no scan_en pin")
    elif not any(kind.startswith("setup_") for kind in pins["scan_en"][1]):
        faults.append("scan_en has no setup arc")
    return faults


# File checks

def read_head(path, size=4096):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read(size)


def unzip_whole(path, needle=b""):
    """Unzip a file to its end, which checks its CRC, and tell whether it holds the bytes."""
    found = False
    tail = b""
    with gzip.open(path, "rb") as handle:
        while True:
            block = handle.read(1 << 22)
            if not block:
                break
            if needle and needle in tail + block:
                found = True
            tail = block[-len(needle):] if needle else b""
    return found


def check_file(folder, level, name, kind, constraints):
    """Return the faults of one hand-off file."""
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return ["missing"]
    if os.path.getsize(path) == 0:
        return ["empty"]
    try:
        if name.endswith(".gz") and not read_head(path, 1):
            return ["empty once unzipped"]
        if kind == "gds":
            if read_head(path, 4) != GDS_HEADER:
                return ["does not begin with a GDS header record"]
            unzip_whole(path)
        elif kind in ("netlist", "netlist_pg"):
            head = read_head(path, 1 << 16).decode(errors="replace")
            if not re.search(rf"^module {re.escape(level)}\b", head, re.M):
                return [f"does not begin with module {level}"]
            supplies = unzip_whole(path, b".VDD(")
            if kind == "netlist" and supplies:
                return ["has supply pins (.VDD)"]
            if kind == "netlist_pg" and not supplies:
                return ["has no supply pins (.VDD)"]
        elif kind == "spef":
            head = read_head(path).decode(errors="replace")
            if not head.startswith("*SPEF") or f'*DESIGN "{level}"' not in head:
                return [f"is not a SPEF of {level}"]
            unzip_whole(path)
        elif kind == "lef":
            with open(path) as handle:
                text = handle.read()
            if f"MACRO {level}\n" not in text or f"END {level}\n" not in text:
                return [f"has no MACRO {level}"]
        elif kind == "lib":
            corner = name[len(level) + 1:-len(".lib")]
            return check_model(path, level, corner)
        elif kind == "sdc":
            mode = name[len(level) + 1:-len(".sdc")]
            source = os.path.join(constraints, f"{level}_{mode}.sdc")
            with open(path) as handle:
                header = handle.readline()
                body = handle.read()
            if source not in header:
                return [f"header does not name {source}"]
            with open(source) as handle:
                if handle.read() != body:
                    return [f"differs from {source}"]
    except (OSError, EOFError, ValueError, UnicodeDecodeError, zlib.error) as error:
        return [f"unreadable: {error}"]
    return []


# Rows of a README that this script wrote: file, contents, run, commit, sha256, checks
README_ROW = re.compile(r"^\| ([^|]+?) \| ([^|]+?) \| (\d+) \| ([0-9a-f]{40}) \| ([0-9a-f]{64}) \| ([^|]+?) \|$")


def previous_rows(path):
    """The file rows of a README that this script wrote, by file name."""
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            match = README_ROW.match(line.rstrip("\n"))
            if match:
                rows[match.group(1)] = {"run": match.group(3), "commit": match.group(4),
                                        "sha256": match.group(5), "checks": match.group(6)}
    if not rows:
        raise ValueError(f"{path} has no file rows")
    return rows


def check(folder, levels, constraints, previous=None):
    """Check every file of the levels and return the number of faults. A file
    that is absent from the folder and has a row in the previous README is
    not checked: its row is carried over as that README gives it."""
    previous = previous or {}
    faults = 0
    for level in levels:
        for name, kind, _ in level_files(level):
            if f"{level}/{name}" in previous and not os.path.exists(os.path.join(folder, level, name)):
                print(f"kept {level}/{name}: not in the folder, its row carried from the previous README")
                continue
            found = check_file(os.path.join(folder, level), level, name, kind, constraints)
            for fault in found:
                print(f"FAIL {level}/{name}: {fault}")
            if not found:
                print(f"ok   {level}/{name}")
            faults += len(found)
    return faults


# README

def sha256(path, unzip=False, skip_title=False):
    digest = hashlib.sha256()
    opener = gzip.open if unzip else open
    with opener(path, "rb") as handle:
        if skip_title:
            handle.readline()
        while True:
            block = handle.read(1 << 22)
            if not block:
                break
            digest.update(block)
    return digest.hexdigest()


def has_title(path):
    if path.endswith(".gz") or not os.path.isfile(path):
        return False
    with open(path, "rb") as handle:
        first = handle.readline()
    return b"Generated by" in first or b"Copied by" in first


def content_digest(path):
    """Digest of a file's content: unzipped, and without a title line that the hand-off added."""
    if path.endswith(".gz"):
        return sha256(path, unzip=True)
    return sha256(path, skip_title=has_title(path))


def matching_inputs(report, digest):
    """Inputs of a sign-off report whose content the digest matches."""
    found = []
    for path, recorded in report["inputs"].items():
        if recorded == digest:
            found.append(path)
        elif has_title(path) and sha256(path) == recorded and sha256(path, skip_title=True) == digest:
            found.append(path)
    return found


def item_status(check, patterns):
    statuses = [item["status"] for item in check["items"]
                if any(fnmatch.fnmatchcase(item["name"], pattern) for pattern in patterns)]
    if not statuses:
        return None
    for status in ("fail", "open", "pass"):
        if status in statuses:
            return status
    return statuses[0]


def checked_with(level, name, kind, digest, reports):
    """Name the sign-off checks that read this content, with their status."""
    mode = name[len(level) + 1:-len(".sdc")] if kind == "sdc" else ""
    found = []
    for report in reports:
        inputs = matching_inputs(report, digest)
        if not inputs:
            continue
        checks = report["checks"]
        entries = []
        if kind == "gds" and report["name"] == level:
            for check_name in ("drc", "lvs"):
                if check_name in checks:
                    entries.append(f"{check_name} {checks[check_name]['status']}")
        elif kind in ("lef", "lib"):
            view = "lef" if kind == "lef" else "liberty"
            if "macros" in checks:
                status = item_status(checks["macros"], [f"{view}/{level}"])
                if status:
                    entries.append(f"macros {view}/{level} {status}")
            if "rebuilt" in checks:
                for path in inputs:
                    status = item_status(checks["rebuilt"], [path])
                    if status:
                        entries.append(f"rebuilt {path} {status}")
        elif kind == "sdc" and report["name"] == level:
            for check_name in ("sdc", "constrained"):
                if check_name in checks:
                    status = item_status(checks[check_name], [f"*/{mode}"])
                    if status:
                        entries.append(f"{check_name} {mode} {status}")
        if entries:
            found.append(f"signoff {report['name']}: {', '.join(entries)}")
    return "; ".join(found) if found else "not checked"


SPREAD_MODEL = re.compile(r"^# Model (slow|typical|fast) (\S+) sha256 ([0-9a-f]{64})$")
SPREAD_ROW = re.compile(r"^\| (slow|typical|fast) \| (\d+) \| (\d+) \| ([0-9.]+) \| ([^|]+) \| ([0-9.]+) \| ([^|]+) \|$")
SCAN_ONLY_ROW = re.compile(r"^\| (delay|check) \| ([^|]+) \| (yes|no) \| (yes|no) \|$")
# The first run whose models were written without the output load
FIRST_UNLOADED_RUN = 55


class SpreadError(Exception):
    pass


def spread_text(folder, level, run):
    """Say what the model spread report of a level gives for its models."""
    models = {corner: os.path.join(folder, level, f"{level}_{corner}.lib") for corner in CORNERS}
    loaded = ""
    if run.isdigit() and int(run) < FIRST_UNLOADED_RUN:
        loaded = (f" These models are run {run}'s, written with the constraints' output load, so each"
                  " clocked arc is the latest path with that load counted twice.")
    path = os.path.join(folder, level, f"{level}_model_spread.txt")
    if not os.path.isfile(path):
        return (f"These models of {level} have no measured hold margin and no list of their scan-only arcs:"
                f" their spread has not been measured (no `{level}_model_spread.txt`).{loaded}")
    hashes, rows, scan_only = {}, {}, []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SPREAD_MODEL.match(line)
            if match:
                hashes[match.group(1)] = match.group(3)
            match = SPREAD_ROW.match(line)
            if match:
                rows[match.group(1)] = (float(match.group(4)), match.group(5).strip(), float(match.group(6)))
            match = SCAN_ONLY_ROW.match(line)
            if match:
                scan_only.append(match.group(4))
    if set(hashes) != set(CORNERS):
        raise SpreadError(f"{path} names models of {sorted(hashes)}, not of every corner")
    if any(hashes[corner] != sha256(models[corner]) for corner in CORNERS):
        return (f"These models of {level} have no measured hold margin and no list of their scan-only arcs:"
                f" their spread has not been measured, as `{level}_model_spread.txt` was written for other"
                f" models.{loaded}")
    if set(rows) != set(CORNERS):
        raise SpreadError(f"{path} has hold margin rows for {sorted(rows)}, not for every corner")
    lowest = min(ratio for ratio, _, _ in rows.values())
    derate = math.ceil(100 * (1 - lowest) - 1e-9)
    shares = ", ".join(f"{100 * rows[corner][0]:.1f}% at {corner} ({rows[corner][1]})" for corner in CORNERS)
    kept = scan_only.count("no")
    return (f"On run {run}'s {level}, every arc of these models matched the level's latest path within"
            f" the check's tolerance (`make model-spread`), and the earliest path to an output came at {shares} of its arc,"
            f" up to {max(margin for _, _, margin in rows.values()):.1f} ps sooner. A hold check across"
            f" these models must derate their arcs early by {derate}% beyond your own derates. The report"
            f" lists {len(scan_only)} scan-only arcs, of which case analysis on scan_mode and scan_en"
            f" removes {len(scan_only) - kept}.{loaded}")


def signed_text(level, report_paths, reports, carried=False):
    """Name the sign-off report of a level that the README reads, or say that there is none."""
    for path, report in zip(report_paths, reports):
        if report["name"] == level:
            return f" The last column reads the sign-off report {path} ({report['verdict']})."
    if carried:
        return (f" No sign-off report of {level} was given to the generator: the checks named below are those of"
                " the README before this one, for files unchanged since it.")
    return f" No sign-off report of {level} was given to the generator, so no file below is marked as checked."


def write_readme(folder, runs, commit, report_paths, previous=None):
    previous = previous or {}
    reports = []
    for path in report_paths:
        with open(path) as handle:
            report = json.load(handle)
        print(f"handoff: read sign-off report {path} ({report['name']}, {report['verdict']})")
        reports.append(report)

    lines = [
        "<!-- Generated by scripts/handoff_views.py for 'make handoff-views'. Edit the generator, not this file. -->",
        "# Hand-off views",
        "",
        "Each folder below holds one level of Bittern-FME as its final stage left it: the layout, the"
        " netlists, the abstract, a timing model at each corner, the parasitics and the constraints of"
        " every mode. The files beside this one are not listed here: the engine's views that the top's"
        " own flow reads, which `make handoff` copies, and the scan chains of `make scan-handoff`.",
        "",
        "Every timing model is written at one corner from the level's func constraints, with the input"
        " drivers dropped and scan_mode and scan_en left free. It carries the arcs of"
        " func, shift and bist, because bist has the functional constraints. The arcs carry no conditions, so case"
        " analysis on scan_mode and scan_en does not remove the arcs that exist only through the scan"
        " clock and reset multiplexers. You must disable such arcs (set_disable_timing) in func and"
        " bist. Each level's `<level>_model_spread.txt`, written by `make model-spread` from its final"
        " database and these models, lists every arc that has no path while scan_mode and scan_en are"
        " 0, and whether case analysis on its start pin removes it.",
        "",
        "Each output arc is the latest path to that output, written without the constraints' derates."
        " Since 789c26a (the views of run 055 on) the view constraints also drop set_load, because the"
        " model writer on a routed database times each output with that load still on it while the"
        " model's pin takes the net's capacitance alone, so that each clocked arc would carry the load"
        " twice. Each level's section below gives the spread of its earliest paths against its arcs,"
        " read from its `<level>_model_spread.txt` where that report was written for these models."
        " The gzipped files are written with `gzip -n`, so they repeat byte for byte.",
        "",
        "Every file passed the target's own check when its row was written: present, not empty, readable, and every model with"
        " setup and hold arcs on scan_in, a clock-to-output arc on scan_out and a setup arc on scan_en."
        " The last column names the sign-off checks that read the same content (a title line added on"
        " hand-off aside), with their status in that report. 'not checked' means that no sign-off report"
        " given to the generator read it."
        " The commit is the one checked out when the file's row was written.",
    ]
    for level, run in runs:
        lines += [
            "",
            f"## {level}",
            "",
            spread_text(folder, level, run)
            + signed_text(level, report_paths, reports, any(key.startswith(f"{level}/") for key in previous)),
            "",
            "| File | Contents | Run | Commit | sha256 | Checked with |",
            "| --- | --- | --- | --- | --- | --- |",
        ]
        for name, kind, description in level_files(level):
            path = os.path.join(folder, level, name)
            row = previous.get(f"{level}/{name}")
            if not os.path.exists(path):
                # check() let it pass only with a previous row
                lines.append(f"| {level}/{name} | {description} | {row['run']} | {row['commit']} | {row['sha256']}"
                             f" | {row['checks']} |")
                continue
            print(f"handoff: hashing {level}/{name}")
            digest = sha256(path)
            checks = checked_with(level, name, kind, content_digest(path), reports)
            if row and row["sha256"] == digest and row["run"] == run and checks == "not checked":
                # The same file as the previous README's row: its commit and checks stand
                lines.append(f"| {level}/{name} | {description} | {run} | {row['commit']} | {digest} | {row['checks']} |")
                continue
            lines.append(f"| {level}/{name} | {description} | {run} | {commit} | {digest} | {checks} |")
    lines += [
        "",
        "## Writing the views",
        "",
        "You write the views with `make handoff-views HANDOFF_RUN=NNN` once both levels are built. Where"
        " the levels come from different runs, HANDOFF_RUN_fme_engine and HANDOFF_RUN_fme_top name them"
        " apart. The target writes only what is older than its final database, then checks every file and"
        " writes this README again. A missing or empty file, or a model without its shift arcs, stops it"
        " before the README is written. The gzipped GDS and SPEF are not in the repository; `make"
        " handoff-readme` writes this README again from a checkout, taking the row of each file that is"
        " not there, and the commit and checks of each file that is unchanged, from the README before it.",
    ]
    with open(os.path.join(folder, "README.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {os.path.join(folder, 'README.md')}")


# Self-test

def demo_liberty(level, corner, scan_in_arcs=True, scan_out_arcs=True, scan_en_arcs=True):
    def pin(name, direction, timings):
        groups = "".join(f'      timing() {{\n        related_pin : "clk";\n        timing_type : {kind};\n      }}\n'
                         for kind in timings)
        return f'    pin("{name}") {{\n      direction : {direction};\n{groups}    }}\n'

    shift_in = ["hold_rising", "setup_rising"] if scan_in_arcs else []
    shift_out = ["rising_edge"] if scan_out_arcs else ["combinational"]
    pins = (pin("clk", "input", []) + pin("scan_en", "input", ["setup_rising", "hold_rising"] if scan_en_arcs else [])
            + pin("data_in", "input", ["setup_rising", "hold_rising"]) + pin("data_out", "output", ["rising_edge"]))
    bus = ('    bus("scan_in") {\n      bus_type : scan_in;\n      direction : input;\n'
           + "".join(pin(f"scan_in[{index}]", "input", shift_in) for index in range(2)) + "    }\n")
    outputs = "".join(pin(f"scan_out[{index}]", "output", shift_out) for index in range(2))
    return (f"/* Generated by the self-test */\nlibrary ({level}_{corner}) {{\n  delay_model : table_lookup;\n"
            f'  cell ("{level}") {{\n{pins}{bus}{outputs}  }}\n}}\n')


def write_demo(folder, level, constraints):
    """Write a good set of hand-off files for a small level."""
    os.makedirs(os.path.join(folder, level), exist_ok=True)
    os.makedirs(constraints, exist_ok=True)

    def write(name, data, zipped=False):
        path = os.path.join(folder, level, name)
        if zipped:
            with gzip.GzipFile(path, "wb", mtime=0) as handle:
                handle.write(data)
        else:
            with open(path, "wb") as handle:
                handle.write(data)

    write(f"{level}.gds.gz", GDS_HEADER + b"\x02\x58\x00\x1c" * 64, zipped=True)
    write(f"{level}.v.gz", f"module {level} (clk);\n  BUF u0 (.A(clk));\nendmodule\n".encode(), zipped=True)
    write(f"{level}_pg.v.gz", f"module {level} (clk);\n  BUF u0 (.VDD(VDD), .A(clk));\nendmodule\n".encode(),
          zipped=True)
    write(f"{level}.lef", f"# Generated by the self-test\nMACRO {level}\nEND {level}\nEND LIBRARY\n".encode())
    for corner in CORNERS:
        write(f"{level}_{corner}.lib", demo_liberty(level, corner).encode())
    write(f"{level}.spef.gz", f'*SPEF "ieee 1481-1999"\n*DESIGN "{level}"\n'.encode(), zipped=True)
    for mode in MODES:
        source = os.path.join(constraints, f"{level}_{mode}.sdc")
        with open(source, "w") as handle:
            handle.write(f"# {mode}\ncreate_clock -name clk -period 888 [get_ports clk]\n")
        write(f"{level}_{mode}.sdc", f"# Copied by the self-test from {source}\n".encode()
              + open(source, "rb").read())


def self_test():
    level = "demo_block"
    good_gds = gzip.compress(GDS_HEADER + b"\x02\x58\x00\x1c" * 64, mtime=0)
    cases = [
        ("good files", None, None, None),
        ("missing LEF", f"{level}.lef", None, "missing"),
        ("empty SPEF", f"{level}.spef.gz", b"", "empty"),
        ("truncated GDS", f"{level}.gds.gz", good_gds[:-12], "unreadable"),
        ("model written with scan held", f"{level}_slow.lib",
         demo_liberty(level, "slow", scan_out_arcs=False, scan_en_arcs=False).encode(), "no clock-to-output arc"),
        ("model without scan_in checks", f"{level}_slow.lib",
         demo_liberty(level, "slow", scan_in_arcs=False).encode(), "scan_in pins have no setup"),
        ("model without scan_out launch", f"{level}_fast.lib",
         demo_liberty(level, "fast", scan_out_arcs=False).encode(), "no clock-to-output arc"),
        ("model of another corner", f"{level}_fast.lib", demo_liberty(level, "slow").encode(), "not demo_block_fast"),
        ("truncated Liberty", f"{level}_typical.lib", demo_liberty(level, "typical").encode()[:-40], "unreadable"),
        ("netlist with supply pins", f"{level}.v.gz",
         gzip.compress(f"module {level} (clk);\n  BUF u0 (.VDD(VDD));\nendmodule\n".encode(), mtime=0),
         "has supply pins"),
        ("edited SDC", f"{level}_shift.sdc", b"# Copied by the self-test from nowhere\n", "header does not name"),
    ]
    failures = 0
    for label, name, data, expected in cases:
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, "handoff")
            constraints = os.path.join(scratch, "constraints")
            write_demo(folder, level, constraints)
            if name and data is None:
                os.remove(os.path.join(folder, level, name))
            elif name:
                with open(os.path.join(folder, level, name), "wb") as handle:
                    handle.write(data)
            faults = []
            for file_name, kind, _ in level_files(level):
                faults += [f"{file_name}: {fault}"
                           for fault in check_file(os.path.join(folder, level), level, file_name, kind, constraints)]
        if expected is None:
            good = not faults
            outcome = "passes" if good else f"fails: {faults[0]}"
        else:
            good = len(faults) > 0 and any(expected in fault for fault in faults)
            outcome = f"fails: {faults[0]}" if faults else "passes"
        if good:
            print(f"self-test: {label} {outcome}")
        else:
            print(f"self-test: FAIL {label} {outcome}, expected {expected or 'a pass'}")
        failures += 0 if good else 1
    failures += spread_self_test(level)
    failures += previous_self_test(level)
    total = len(cases) + len(SPREAD_CASES) + len(PREVIOUS_CASES)
    print(f"{total - failures} passed, {failures} failed")
    return failures


def demo_spread(folder, level, hashes, corners=CORNERS):
    lines = [f"# Model {corner} {level}_{corner}.lib sha256 {hashes[corner]}" for corner in hashes]
    lines += ["", "| Corner | Arcs | Timed in a mode | Lowest ratio | At | Largest margin (ps) | At |",
              "| --- | --- | --- | --- | --- | --- | --- |"]
    lines += [f"| {corner} | 4 | 3 | 0.9{index}40 | clk rise -> data_out | 2{index}.0 | clk rise -> data_out |"
              for index, corner in enumerate(corners)]
    lines += ["", "| Kind | Arc | Path in shift | Removed by case analysis |", "| --- | --- | --- | --- |",
              "| delay | clk rise -> scan_out[0] | yes | no |",
              "| delay | scan_mode -> scan_out[0] (combinational) | no | yes |"]
    with open(os.path.join(folder, level, f"{level}_model_spread.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Model spread reports: label, what is wrong, text the result must show
SPREAD_CASES = [
    ("spread report of these models", None, "at slow (clk rise -> data_out)"),
    ("spread report of other models", "other", "written for other models"),
    ("spread report without a corner's row", "row", "not for every corner"),
    ("no spread report", "missing", "has not been measured"),
    ("models of an older run", "old", "load counted twice"),
]


def spread_self_test(level):
    failures = 0
    for label, fault, expected in SPREAD_CASES:
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, "handoff")
            write_demo(folder, level, os.path.join(scratch, "constraints"))
            hashes = {corner: sha256(os.path.join(folder, level, f"{level}_{corner}.lib")) for corner in CORNERS}
            if fault == "other":
                hashes["fast"] = "0" * 64
            if fault != "missing":
                demo_spread(folder, level, hashes, CORNERS[:2] if fault == "row" else CORNERS)
            try:
                text = spread_text(folder, level, "012" if fault in ("missing", "old") else "099")
            except SpreadError as error:
                text = f"error: {error}"
        good = expected in text and (fault != "old" or "load counted twice" in text) \
            and (fault is not None or ("90.4% at slow" in text and "derate their arcs early by 10%" in text))
        print(f"self-test: {'' if good else 'FAIL '}{label}: {text[:120]}")
        failures += 0 if good else 1
    return failures


# README written again from a checkout: label, what is done to the files, text the rows must show
PREVIOUS_CASES = [
    ("GDS and SPEF absent, rows in the previous README", "absent", "carried"),
    ("GDS absent, no row for it in the previous README", "no-row", "missing"),
    ("LEF changed since the previous README", "changed", "new row"),
]


def previous_self_test(level):
    failures = 0
    old_commit, new_commit = "a" * 40, "b" * 40
    for label, fault, expected in PREVIOUS_CASES:
        with tempfile.TemporaryDirectory() as scratch:
            folder = os.path.join(scratch, "handoff")
            constraints = os.path.join(scratch, "constraints")
            write_demo(folder, level, constraints)
            with contextlib.redirect_stdout(io.StringIO()):
                write_readme(folder, [(level, "012")], old_commit, [])
            old_readme = os.path.join(scratch, "README.before")
            os.rename(os.path.join(folder, "README.md"), old_readme)
            previous = previous_rows(old_readme)
            old_gds = previous[f"{level}/{level}.gds.gz"]["sha256"]
            if fault == "no-row":
                del previous[f"{level}/{level}.gds.gz"]
            if fault == "changed":
                with open(os.path.join(folder, level, f"{level}.lef"), "a") as handle:
                    handle.write("# changed\n")
            else:
                os.remove(os.path.join(folder, level, f"{level}.gds.gz"))
                os.remove(os.path.join(folder, level, f"{level}.spef.gz"))
            with contextlib.redirect_stdout(io.StringIO()):
                faults = check(folder, [level], constraints, previous)
                if not faults:
                    write_readme(folder, [(level, "012")], new_commit, [], previous)
            rows = {} if faults else previous_rows(os.path.join(folder, "README.md"))
        if fault == "absent":
            good = (not faults and rows[f"{level}/{level}.gds.gz"] == {"run": "012", "commit": old_commit,
                                                                      "sha256": old_gds, "checks": "not checked"}
                    and rows[f"{level}/{level}.lef"]["commit"] == old_commit)
            outcome = f"{faults} faults, GDS row {rows.get(f'{level}/{level}.gds.gz')}"
        elif fault == "no-row":
            good = faults == 1
            outcome = f"{faults} faults"
        else:
            good = (not faults and rows[f"{level}/{level}.lef"]["commit"] == new_commit
                    and rows[f"{level}/{level}.gds.gz"]["commit"] == old_commit)
            outcome = f"{faults} faults, LEF row {rows.get(f'{level}/{level}.lef')}"
        print(f"self-test: {'' if good else 'FAIL '}{label} ({expected}): {outcome}")
        failures += 0 if good else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their README")
    parser.add_argument("--self-test", action="store_true", help="run the check on good and bad demo files")
    parser.add_argument("--dir", help="hand-off folder, with a folder for each level")
    parser.add_argument("--level", action="append", default=[], help="level, or LEVEL=RUN for the README")
    parser.add_argument("--constraints", default="constraints", help="folder of the source SDCs")
    parser.add_argument("--readme", action="store_true", help="write DIR/README.md after the check")
    parser.add_argument("--commit", help="commit of the views, for the README")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json to match files against")
    parser.add_argument("--previous", help="README written before: rows of files absent from DIR are carried from it")
    args = parser.parse_args()

    if args.self_test:
        return 1 if self_test() else 0
    if not args.dir or not args.level:
        parser.error("--dir and --level are needed")

    levels = [entry.split("=", 1)[0] for entry in args.level]
    try:
        previous = previous_rows(args.previous)
    except (OSError, ValueError) as error:
        print(f"handoff: FAIL, previous README: {error}")
        return 1
    print(f"handoff: checking {', '.join(levels)} in {args.dir}")
    faults = check(args.dir, levels, args.constraints, previous)
    if faults:
        print(f"handoff: FAIL, {faults} faults in {args.dir}")
        return 1
    print(f"handoff: every file of {', '.join(levels)} passed")
    if not args.readme:
        return 0

    runs = []
    for entry in args.level:
        level, _, run = entry.partition("=")
        if not run:
            print(f"handoff: FAIL, no run is given for {level} (set HANDOFF_RUN)")
            return 1
        runs.append((level, run))
    if not args.commit or not re.fullmatch(r"[0-9a-f]{40}", args.commit):
        print(f"handoff: FAIL, '{args.commit}' is not a commit")
        return 1
    missing = [path for path in args.report if not os.path.isfile(path)]
    if missing:
        print(f"handoff: FAIL, no sign-off report at {', '.join(missing)}")
        return 1
    try:
        write_readme(args.dir, runs, args.commit, args.report, previous)
    except SpreadError as error:
        print(f"handoff: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
