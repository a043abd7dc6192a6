#!/usr/bin/env python3
"""Cells and flops by instance"""

# Generates the size tables of the specification (Floorplan, Planned size).

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.abspath(__file__)
BOXES = {"fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x128", "fme_engine"}

# Rows of each level: label, instances, and the RTL files that only those instances use.
# The last row is the level's own logic.
ROWS = {
    "fme_engine": [
        ("``u_ctrl`` (descent control)", ["u_ctrl"], ["engine_ctrl.sv"]),
        ("``u_ctrl.u_pos_x``, ``u_pos_y`` (start positions)", ["u_ctrl.u_pos_x", "u_ctrl.u_pos_y"], ["engine_pos.sv"]),
        ("``u_fetch`` (window fetch)", ["u_fetch"], ["engine_fetch.sv"]),
        ("``u_rotate`` (tap rotation)", ["u_rotate"], ["engine_rotate.sv"]),
        ("``u_hfilt`` (horizontal filter)", ["u_hfilt"], ["engine_hfilt.sv"]),
        ("``u_rowbuf`` (row buffer)", ["u_rowbuf"], ["engine_rowbuf.sv"]),
        ("``u_vfilt`` (vertical filter)", ["u_vfilt"], ["engine_vfilt.sv"]),
        ("``u_satd`` (cost)", ["u_satd"], ["engine_satd.sv"]),
        ("``u_source`` (source registers)", ["u_source"], ["engine_source.sv", "sram_sp_128x64.sv"]),
        ("``u_window`` (bank wrappers)", ["u_window"], ["engine_window.sv", "sram_1r1w_128x64.sv"]),
        ("``u_mbist`` (memory BIST)", ["u_mbist"], ["engine_mbist.sv"]),
        ("``fme_engine`` itself (port registers)", [], ["fme_engine.sv"]),
    ],
    "fme_top": [
        ("``u_dispatch`` (dispatch)", ["u_dispatch"], ["top_dispatch.sv"]),
        ("``u_result`` (results)", ["u_result"], ["top_result.sv"]),
        ("``u_axi_read`` (AXI master)", ["u_axi_read"], ["top_axi_read.sv"]),
        ("``u_cache`` (tile cache)", ["u_cache"], ["top_tile_cache.sv", "sram_sp_256x128.sv"]),
        ("``g_fill[0:3].u_fill`` (four window fills)", [f"g_fill[{engine}].u_fill" for engine in range(4)],
         ["top_window_fill.sv"]),
        ("``u_regs``, ``u_cdc`` (registers and crossing)", ["u_regs", "u_cdc"], ["top_regs.sv", "top_cdc.sv"]),
        ("``u_tap``, ``u_mbist`` (TAP and BIST)", ["u_tap", "u_mbist"], ["top_tap.sv", "top_mbist.sv"]),
        ("``u_reset``, ``u_clocks`` (resets, clock muxes)", ["u_reset", "u_clocks"],
         ["top_reset.sv", "top_clocks.sv", "cell_clock_mux.sv"]),
        ("``fme_top`` itself (spine port registers)", [], ["fme_top.sv"]),
    ],
}


def level_rtl(level, source):
    """The RTL list of the Makefile's ENGINE_RTL or TOP_RTL, in its order."""
    def pick(*patterns):
        return sorted({os.path.relpath(path, source) for pattern in patterns
                       for path in glob.glob(os.path.join(source, pattern))})
    if level == "fme_engine":
        return ["rtl/fme_pkg.sv", *pick("rtl/cell_*.sv", "rtl/sram_*.sv", "rtl/engine_*.sv"), "rtl/fme_engine.sv"]
    return ["rtl/fme_pkg.sv", *[path for path in pick("rtl/*.sv") if path != "rtl/fme_pkg.sv"]]


def export(commit, build):
    """A copy of the commit's rtl/ and flow/, so that edits in the working tree stay out."""
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", commit], capture_output=True, text=True,
                            check=True).stdout.strip()
    source = os.path.join(build, "src", commit)
    if not os.path.isdir(source):
        print(f"size_table: exporting rtl/ and flow/ of commit {commit}", flush=True)
        os.makedirs(source)
        archive = subprocess.Popen(["git", "-C", ROOT, "archive", commit, "rtl", "flow"], stdout=subprocess.PIPE)
        subprocess.run(["tar", "-x", "-C", source], stdin=archive.stdout, check=True)
        if archive.wait():
            sys.exit(f"size_table: git archive of {commit} failed")
    return commit, source


def row_of_name(level, name):
    """The row of a public cell or net name, by its longest instance prefix."""
    best, length = len(ROWS[level]) - 1, 0
    for index, (_, paths, _) in enumerate(ROWS[level]):
        for path in paths:
            if name.startswith(path + ".") and len(path) > length:
                best, length = index, len(path)
    return best


def read_netlist(path, level):
    """Cells, the cells that drive and load each net bit, and the output port bits of a JSON netlist."""
    with open(path) as handle:
        module = json.load(handle)["modules"][level]
    drivers, loads = {}, {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            table = drivers if directions.get(pin) == "output" else loads
            for bit in bits:
                if isinstance(bit, int):
                    table.setdefault(bit, []).append(name)
    outputs = {bit for port in module["ports"].values() if port["direction"] != "input"
               for bit in port["bits"] if isinstance(bit, int)}
    return module, drivers, loads, outputs


def bit_names(module):
    """Every name of every net bit, as NAME[INDEX]."""
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append(f"{name}[{index}]")
    return names


def output_bits(cell):
    return [bit for pin, bits in cell["connections"].items() if cell.get("port_directions", {}).get(pin) == "output"
            for bit in bits if isinstance(bit, int)]


def input_bits(cell):
    return [bit for pin, bits in cell["connections"].items() if cell.get("port_directions", {}).get(pin) != "output"
            for bit in bits if isinstance(bit, int)]


def users_of(cell, loads, outputs):
    """Each load of each output bit, with None for an output port."""
    bits = output_bits(cell)
    return [(bit, other) for bit in bits for other in loads.get(bit, [])] + [(bit, None) for bit in bits if bit in outputs]


def walk(cells, rows, step):
    """Give unlabelled cells the row of the labelled cell that step() reaches them from, nearest first."""
    queue, count = deque(name for name in cells if name in rows), 0
    while queue:
        name = queue.popleft()
        for other in step(name):
            if other not in rows:
                rows[other] = rows[name]
                count += 1
                queue.append(other)
    return count


def topological(cells, gates, drivers, loads, reverse=False):
    """The gates, each after the gates that drive it (or, reversed, after the gates it drives)."""
    def after(name):
        bits = output_bits(cells[name]) if reverse else input_bits(cells[name])
        table = loads if reverse else drivers
        return {other for bit in bits for other in table.get(bit, []) if other in gates}

    waiting, followers = {}, {}
    for name in gates:
        before = after(name)
        waiting[name] = len(before)
        for other in before:
            followers.setdefault(other, []).append(name)
    ready = deque(sorted(name for name, count in waiting.items() if count == 0))
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        for other in followers.get(name, []):
            waiting[other] -= 1
            if waiting[other] == 0:
                ready.append(other)
    if len(order) != len(gates):
        sys.exit("size_table: the gates form a loop")
    return order


def write_selections(out, level, stage, rows):
    """One Yosys selection file a row."""
    folder = os.path.join(out, "rows")
    os.makedirs(folder, exist_ok=True)
    for old in glob.glob(os.path.join(folder, f"{stage}_*.sel")):
        os.remove(old)
    for index in range(len(ROWS[level])):
        names = [name for name, row in rows.items() if row == index]
        if names:
            with open(os.path.join(folder, f"{stage}_{index:02d}.sel"), "w") as handle:
                handle.writelines(f"{level}/{name}\n" for name in names)


def partition(out, level):
    """Give every cell before ABC a row, and keep the rows of the logic that reaches each net ABC will keep."""
    module, drivers, loads, outputs = read_netlist(os.path.join(out, "pre_abc.json"), level)
    cells = module["cells"]
    own = len(ROWS[level]) - 1
    file_rows = {name: index for index, (_, _, files) in enumerate(ROWS[level]) for name in files}

    # Only names inside an instance say where a net belongs. The level's own
    # names are mostly the wires between instances.
    public_rows = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name") and not name.startswith("$") and row_of_name(level, name) != own:
            for bit in net["bits"]:
                public_rows.setdefault(bit, set()).add(row_of_name(level, name))

    # Name each cell by its own name, its RTL file or the public net it drives
    rows, found = {}, {}
    for name, cell in cells.items():
        by_file = {file_rows.get(path) for path in re.findall(r"(\w+\.sv):", cell.get("attributes", {}).get("src", ""))}
        by_file.discard(None)
        driven = set().union(*(public_rows.get(bit, set()) for bit in output_bits(cell)))
        if not name.startswith("$"):
            rows[name], how = row_of_name(level, name), "name"
        elif len(by_file) == 1:
            rows[name], how = by_file.pop(), "file"
        elif len(driven) == 1:
            rows[name], how = driven.pop(), "net"
        else:
            continue
        found[how] = found.get(how, 0) + 1

    # Give the rest the row of the logic they feed, or failing that of the logic that feeds them
    found["load"] = walk(cells, rows, lambda name: [other for bit in input_bits(cells[name])
                                                    for other in drivers.get(bit, [])])
    found["driver"] = walk(cells, rows, lambda name: [other for bit in output_bits(cells[name])
                                                      for other in loads.get(bit, [])])
    found["none"] = 0
    for name in cells:
        if name not in rows:
            rows[name] = own
            found["none"] += 1
    write_selections(out, level, "partition", rows)

    # Push a unit of each gate, in its row, through the gates to the nets that ABC keeps.
    # The inverters that dfflibmap put behind each flop carry none, because ABC folds
    # them into the logic that reads the flop.
    gates = {name for name, cell in cells.items() if cell["type"].startswith("$_")}
    mass = {}
    for name in topological(cells, gates, drivers, loads):
        carried = mass.pop(name, [0.0] * len(ROWS[level]))
        if not name.startswith("$auto$dfflibmap"):
            carried[rows[name]] += 1.0
        users = users_of(cells[name], loads, outputs)
        for bit, other in users:
            target = mass.setdefault(other if other in gates else ("bit", bit), [0.0] * len(ROWS[level]))
            for index, value in enumerate(carried):
                target[index] += value / len(users)
    names = bit_names(module)
    kept = {net: vector for key, vector in mass.items() if isinstance(key, tuple) for net in names.get(key[1], [])}
    with open(os.path.join(out, "kept_nets.json"), "w") as handle:
        json.dump(kept, handle)
    print("size_table: cells before ABC given a row by " + ", ".join(f"{key} {value:,}" for key, value in found.items()),
          flush=True)


def attribute(out, level):
    """Share each cell that ABC made among the rows of the logic it replaced, in whole cells."""
    module, drivers, loads, outputs = read_netlist(os.path.join(out, "post_abc.json"), level)
    cells = module["cells"]
    own = len(ROWS[level]) - 1
    with open(os.path.join(out, "kept_nets.json")) as handle:
        kept = json.load(handle)
    names = bit_names(module)

    # Rows of a kept net: of the logic that reached it before ABC, else of the cell it feeds
    def kept_share(bit, reader):
        for net in names.get(bit, []):
            vector = kept.get(net)
            if vector and sum(vector) > 0:
                return [value / sum(vector) for value in vector]
        vector = [0.0] * len(ROWS[level])
        tag = cells[reader]["attributes"].get("size_row") if reader else None
        vector[int(tag, 2) if tag else own] = 1.0
        return vector

    # Give each gate the mean share of what it feeds, from the kept nets back
    gates = {name for name, cell in cells.items() if "size_row" not in cell["attributes"]}
    shares = {}
    for name in topological(cells, gates, drivers, loads, reverse=True):
        users = users_of(cells[name], loads, outputs)
        vector = [0.0] * len(ROWS[level])
        for bit, other in users:
            part = shares[other] if other in gates else kept_share(bit, other)
            for index, value in enumerate(part):
                vector[index] += value / len(users)
        if not users:
            vector[own] = 1.0
        shares[name] = vector

    # Round to whole cells, carrying each row's remainder to the next gate
    rows, carried = {}, [0.0] * len(ROWS[level])
    for name in sorted(gates):
        carried = [total + part for total, part in zip(carried, shares[name])]
        row = max((index for index, part in enumerate(shares[name]) if part > 0), key=lambda index: carried[index])
        carried[row] -= 1.0
        rows[name] = row
    write_selections(out, level, "attribute", rows)
    print(f"size_table: {len(gates):,} cells from ABC shared among the rows", flush=True)


def read_liberty(paths):
    """Sort the cells of the Liberty files into buffers, ties, registers and logic, as signoff does."""
    kinds = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.end(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        ends = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)][1:] + [len(text)]
        for (start, name), end in zip(starts, ends):
            body = text[start:end]
            functions = re.findall(r"(?m)^\s*function\s*:\s*\"([^\"]*)\"", body)
            if "clock_gating_integrated_cell" in body:
                kinds[name] = "logic"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kinds[name] = "register"
            elif functions and all(re.fullmatch(r"\s*[01]\s*", function) for function in functions):
                kinds[name] = "tie"
            elif len(functions) == 1 and re.fullmatch(r"\s*\(?\s*\w+\s*\)?\s*", functions[0]):
                kinds[name] = "buffer"
            else:
                kinds[name] = "logic"
    return kinds


def tally(by_type, kinds, skipped):
    """Cells of each kind; cells counts logic and registers, which is what signoff counts."""
    counts = {"cells": 0, "register": 0, "logic": 0, "buffer": 0, "tie": 0}
    for name, number in by_type.items():
        name = name.lstrip("\\")
        if name in skipped:
            continue
        if name not in kinds:
            sys.exit(f"size_table: cell type {name} has no Liberty and is no macro or block")
        counts[kinds[name]] += number
    counts["cells"] = counts["logic"] + counts["register"]
    return counts


def stat_types(report):
    """Cell types of the top module in a Yosys stat report."""
    by_type, reading = {}, False
    with open(report) as handle:
        for line in handle:
            if re.match(r"\s*\d+\s+\S+\s+cells\s*$", line):
                reading = True
                continue
            match = re.match(r"\s*(\d+)\s+\S+\s+(\S+)\s*$", line)
            if reading and match:
                by_type[match.group(2)] = by_type.get(match.group(2), 0) + int(match.group(1))
            elif reading:
                break
    if not by_type:
        sys.exit(f"size_table: no cell list in {report}")
    return by_type


def synthesize(level, out, source, mode):
    """Run the flow's synthesis as it is (flat), with each cell tagged by its row (tagged),
    or with the RTL hierarchy kept at the rows (hierarchy)."""
    with open(os.path.join(source, "flow/synth.tcl")) as handle:
        script = handle.read()

    edits = []
    if mode == "hierarchy":
        paths = [path for _, group, _ in ROWS[level] for path in group]
        patterns = " ".join("{*$" + level + "." + re.sub(r"[\[\]]", "?", path) + "}" for path in paths)
        edits = [
            ("set slang_args [list --top $design ", "set slang_args [list --top $design --keep-hierarchy "),
            ("hierarchy -check -top $design\n",
             "hierarchy -check -top $design\nsetattr -mod -set keep_hierarchy 1 " + patterns + "\n"),
        ]
    elif mode == "tagged":
        tag = "\n".join([
            "proc tag_rows {stage} {",
            "    global out block",
            f"    puts [exec python3 {SCRIPT} --$stage $out $block]",
            "    foreach selection [lsort [glob -nocomplain $out/rows/${stage}_*.sel]] {",
            "        select -read $selection",
            "        setattr -set size_row [scan [lindex [split [file rootname $selection] _] end] %d]",
            "        select -clear",
            "    }",
            "}",
            "",
        ])
        # Write from a saved copy: write_json sorts the design, and ABC maps the
        # sorted engine to 2.4% more cells
        copy = "design -save size_rows\nwrite_json $out/{}.json\ndesign -load size_rows\n"
        edits = [
            ("abc -script ", tag + copy.format("pre_abc") + "tag_rows partition\nabc -script "),
            ("\nsplitnets\n", "\n" + copy.format("post_abc") + "tag_rows attribute\nsplitnets\n"),
            ("write_verilog -noexpr", "write_json $out/rows.json\nwrite_verilog -noexpr"),
        ]
    if mode != "flat":
        edits.append(("tee -o $out/synth_stat.rpt stat {*}$liberty_args\n",
                      "tee -o $out/synth_stat.rpt stat {*}$liberty_args\ntee -q -o $out/synth_stat.json stat -json\n"))
    for old, new in edits:
        if script.count(old) != 1:
            sys.exit(f"size_table: flow/synth.tcl no longer has '{old.strip()}' once")
        script = script.replace(old, new)
    os.makedirs(out, exist_ok=True)
    tcl = os.path.join(out, "synth.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)

    print(f"size_table: {level} {mode} synthesis, log in {os.path.relpath(out, ROOT)}/synth.log", flush=True)
    environment = dict(os.environ, BLOCK=level, OUT=out, RTL_FILES=" ".join(level_rtl(level, source)))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(out, "synth.log"), "w") as log:
        status = subprocess.run([os.environ.get("YOSYS", "yosys"), "-c", tcl], cwd=source, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"size_table: {level} {mode} synthesis failed, see {out}/synth.log")


def count_rows(level, out, kinds, mode):
    """Cells and flops of each row."""
    counts = [dict.fromkeys(["cells", "register", "logic", "buffer", "tie"], 0) for _ in ROWS[level]]
    if mode == "tagged":
        with open(os.path.join(out, "rows.json")) as handle:
            cells = json.load(handle)["modules"][level]["cells"]
        for name, cell in cells.items():
            kind = kinds.get(cell["type"])
            if cell["type"] in BOXES or kind in ("buffer", "tie"):
                continue
            if kind is None or "size_row" not in cell["attributes"]:
                sys.exit(f"size_table: cell {name} ({cell['type']}) has no Liberty or no row")
            counts[int(cell["attributes"]["size_row"], 2)][kind] += 1
        for row in counts:
            row["cells"] = row["logic"] + row["register"]
        return counts

    with open(os.path.join(out, "synth_stat.json")) as handle:
        modules = {name.lstrip("\\"): module for name, module in json.load(handle)["modules"].items()}
    owner = {f"{level}.{path}": index for index, (_, paths, _) in enumerate(ROWS[level]) for path in paths}
    for name, module in modules.items():
        if name == level:
            index = len(ROWS[level]) - 1
        elif name.split("$", 1)[-1] in owner:
            index = owner[name.split("$", 1)[-1]]
        else:
            sys.exit(f"size_table: module {name} belongs to no row")
        for key, number in tally(module["num_cells_by_type"], kinds, BOXES | set(modules)).items():
            counts[index][key] += number
    return counts


def table(level, commit, counts, total, flat):
    """The RST table of one level, largest row first and the level's own logic last."""
    order = sorted(range(len(ROWS[level]) - 1), key=lambda index: -counts[index]["cells"]) + [len(ROWS[level]) - 1]
    lines = [
        f".. Generated by scripts/size_table.py from the flat synthesis of {level} at commit {commit}:",
        f"   {flat['cells']:,} cells and {flat['register']:,} flops, with {flat['buffer']:,} buffers"
        f" and {flat['tie']} ties aside",
        "",
        f".. list-table:: ``{level}`` by instance at synthesis",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Cells",
        "     - Flops",
        "     - Share of cells",
    ]
    for label, row in [(ROWS[level][index][0], counts[index]) for index in order] + [("Sum", total)]:
        lines += [f"   * - {label}", f"     - {row['cells']:,}", f"     - {row['register']:,}",
                  f"     - {100.0 * row['cells'] / total['cells']:.1f}%"]
    return "\n".join(lines) + "\n"


def main():
    # Steps that the tagged synthesis runs between its own commands
    if len(sys.argv) == 4 and sys.argv[1] in ("--partition", "--attribute"):
        (partition if sys.argv[1] == "--partition" else attribute)(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help="fme_engine, fme_top or both (default)")
    parser.add_argument("--commit", default="HEAD", help="commit whose rtl/ and flow/ are synthesized")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "size_tables"), help="build folder")
    parser.add_argument("--hierarchy", action="store_true",
                        help="also synthesize with the RTL hierarchy kept at the rows, to show cross-boundary optimization")
    parser.add_argument("--reuse", action="store_true", help="read the last synthesis results and run none")
    arguments = parser.parse_args()
    commit, source = export(arguments.commit, os.path.abspath(arguments.build))

    failed = False
    for level in arguments.levels or list(ROWS):
        if level not in ROWS:
            sys.exit(f"size_table: no rows for {level}")
        folder = os.path.join(os.path.abspath(arguments.build), commit, level)
        modes = ["flat", "tagged"] + (["hierarchy"] if arguments.hierarchy else [])
        if not arguments.reuse:
            for mode in modes:
                synthesize(level, os.path.join(folder, mode), source, mode)

        # Count the flow's flat netlist and the tagged one, which must be the same netlist
        kinds = read_liberty(sorted(glob.glob(os.path.join(folder, "flat", "lib", "*.lib"))))
        flat_types = stat_types(os.path.join(folder, "flat", "synth_stat.rpt"))
        flat = tally(flat_types, kinds, BOXES)
        if stat_types(os.path.join(folder, "tagged", "synth_stat.rpt")) != flat_types:
            print(f"size_table: FAIL {level}: the tagged synthesis mapped other cells than the flow's", flush=True)
            failed = True
        counts = count_rows(level, os.path.join(folder, "tagged"), kinds, "tagged")
        total = {key: sum(row[key] for row in counts) for key in counts[0]}
        if (total["cells"], total["register"]) != (flat["cells"], flat["register"]):
            print(f"size_table: FAIL {level}: the rows hold {total['cells']:,} cells and {total['register']:,} flops,"
                  f" the flat netlist {flat['cells']:,} and {flat['register']:,}", flush=True)
            failed = True
        print(f"size_table: {level} at {commit}: {flat['cells']:,} cells and {flat['register']:,} flops"
              f" ({flat['buffer']:,} buffers and {flat['tie']} ties aside), rows add up to"
              f" {total['cells']:,} and {total['register']:,}", flush=True)

        # Compare each row with its instances synthesized alone
        if arguments.hierarchy:
            alone = count_rows(level, os.path.join(folder, "hierarchy"), kinds, "hierarchy")
            for (label, _, _), row, single in zip(ROWS[level], counts, alone):
                print(f"size_table:   {label}: {row['cells']:,} cells, {row['register']:,} flops;"
                      f" alone {single['cells']:,} and {single['register']:,}", flush=True)
            print(f"size_table:   alone in all {sum(row['cells'] for row in alone):,} cells and"
                  f" {sum(row['register'] for row in alone):,} flops", flush=True)

        text = table(level, commit, counts, total, flat)
        with open(os.path.join(folder, "size_table.rst"), "w") as handle:
            handle.write(text)
        print(text, flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
