#!/usr/bin/env python3
# Memory BIST access sequence: checks, document tables, testbench data
import argparse
import collections
import difflib
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SEQUENCE = "tests/gate/bist_sequence.json"
GENERATOR = "tests/gate/bist_sequence.py"
ENGINE = "fme_engine"
TOP = "fme_top"

# IEEE 1149.1 controller: state -> (next with tms 0, next with tms 1)
TAP_STATES = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}

# Probes of the testbench, by RTL name
PROBES = {
    "BIST_CORE_DONE": "u_mbist.status_done",
    "BIST_ENGINE_START": "u_mbist.engine_bist_start[0]",
    "BIST_TAP_DONE": "u_tap.u_done_sync.sync_stage2",
    "BIST_REQUEST_TOGGLE": "u_tap.bist_request_toggle",
    "BIST_TRST_CORE": "u_reset.u_tap_core_sync.sync_stage2",
}


class SequenceError(Exception):
    pass


def load(path):
    with open(path) as handle:
        return json.load(handle)


def plain(value):
    if isinstance(value, list):
        return all(not isinstance(item, (dict, list)) for item in value)
    return not isinstance(value, dict)


# Write the file in one fixed layout, with short records and lists of plain values on one line
def dump(value, indent=0):
    pad = "  " * indent
    inner = "  " * (indent + 1)
    if isinstance(value, dict):
        line = "{" + ", ".join(f"{json.dumps(key)}: {dump(item)}" for key, item in value.items()) + "}"
        if all(plain(item) for item in value.values()) and len(pad) + len(line) <= 110:
            return line
        items = [f"{inner}{json.dumps(key)}: {dump(item, indent + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + pad + "}"
    if isinstance(value, list):
        if plain(value):
            return "[" + ", ".join(json.dumps(item) for item in value) + "]"
        items = [f"{inner}{dump(item, indent + 1)}" for item in value]
        return "[\n" + ",\n".join(items) + "\n" + pad + "]"
    return json.dumps(value)


def write(path, sequence):
    with open(path, "w") as handle:
        handle.write(dump(sequence) + "\n")


# Sequence model

def step_by_number(sequence):
    return {step["number"]: step for step in sequence["steps"]}


def step_cycles(step):
    """Every cycle of a step as (tms, tdi, trst_n, listed state), the repeats expanded."""
    cycles = []
    for group in step["cycles"]:
        tms = group["tms"]
        tdi = group.get("tdi", "x" * len(tms))
        trst = group.get("trst_n", "1" * len(tms))
        states = group["states"]
        if not len(tms) == len(tdi) == len(trst) == len(states):
            raise SequenceError(f"step {step['number']}: tms, tdi, trst_n and states differ in length")
        for _ in range(group.get("repeat", 1)):
            cycles.extend(zip(tms, tdi, trst, states))
    return cycles


def walk(sequence, numbers, state="Test-Logic-Reset", instruction=None):
    """Return the cycles of each step as (tms, tdi, trst_n, state before, state after, tdo use),
    the final state and the instruction in the IR."""
    registers = {register["name"]: register for register in sequence["tap"]["registers"]}
    codes = {item["code"]: item for item in sequence["tap"]["instructions"]}
    by_number = step_by_number(sequence)
    walked = []
    for number in numbers:
        step = by_number[number]
        records = []
        ir_bits = []
        dr_bits = []
        for tms, tdi, trst, listed in step_cycles(step):
            before = state
            after = "Test-Logic-Reset" if trst == "0" else TAP_STATES[state][int(tms)]
            if after != listed:
                raise SequenceError(f"step {number}: tms {tms} from {before} enters {after}, "
                                    f"the file says {listed}")
            use = "-"
            if before == "Shift-IR":
                use = "i"
                ir_bits.append(tdi)
            elif before == "Shift-DR":
                use = "d"
                dr_bits.append(tdi)
            if after == "Test-Logic-Reset":
                instruction = "IDCODE"
            records.append((tms, tdi, trst, before, after, use))
            if before == "Update-IR":
                code = "".join(reversed(ir_bits))
                if code not in codes:
                    raise SequenceError(f"step {number}: IR {code} is no instruction of the file")
                instruction = codes[code]["name"]
            state = after
        if ir_bits and len(ir_bits) != sequence["tap"]["ir_length"]:
            raise SequenceError(f"step {number}: {len(ir_bits)} IR shifts, the IR has "
                                f"{sequence['tap']['ir_length']} bits")
        if "instruction" in step and step["instruction"] != instruction:
            raise SequenceError(f"step {number}: selects {instruction}, the file says {step['instruction']}")
        if dr_bits:
            selected = next(item for item in sequence["tap"]["instructions"] if item["name"] == instruction)
            length = registers[selected["register"]]["length"]
            if len(dr_bits) != length:
                raise SequenceError(f"step {number}: {len(dr_bits)} DR shifts, {instruction} selects "
                                    f"{length} bits")
            if "data" in step and "".join(reversed(dr_bits)) != step["data"]:
                raise SequenceError(f"step {number}: shifts {''.join(reversed(dr_bits))}, "
                                    f"the file says {step['data']}")
        walked.append((number, records))
    return walked, state, instruction


def capture_offset(sequence, number):
    """Cycle of a step, counted from 1, whose rising edge leaves Capture-DR."""
    by_number = step_by_number(sequence)
    state = "Run-Test/Idle"
    for index, (tms, _, _, _) in enumerate(step_cycles(by_number[number]), 1):
        if state == "Capture-DR":
            return index
        state = TAP_STATES[state][int(tms)]
    raise SequenceError(f"step {number} never leaves Capture-DR")


def derived(sequence):
    """Cycle bounds that follow from the measured figures and the timeout rule."""
    cycles = sequence["cycles"]
    polling = sequence["polling"]
    by_number = step_by_number(sequence)
    gate = next(item for item in cycles["measured"] if item["model"] == "gate")
    clk = sequence["clocks"]["clk_ps"]
    tck = sequence["clocks"]["tck_ps"]
    max_clk = gate["start_clk"] + cycles["timeout_clk"] + cycles["timeout_latch_clk"]
    max_tck = max_clk * clk // tck + cycles["tap_sync_tck"]

    # First capture of BIST_STATUS after the request, then one every poll
    request_index = polling["sequence"].index(cycles["request_step"])
    first = sum(len(step_cycles(by_number[number])) for number in polling["sequence"][request_index + 1:-1])
    first += capture_offset(sequence, polling["sequence"][-1])
    period = sum(len(step_cycles(by_number[number])) for number in polling["repeat"])
    max_polls = 1 if first > max_tck else (max_tck - first) // period + 2
    return {"max_clk": max_clk, "max_tck": max_tck, "first_capture_tck": first, "poll_tck": period,
            "max_polls": max_polls}


def check(sequence):
    """Raise SequenceError on the first inconsistency of the file."""
    tap = sequence["tap"]
    names = {register["name"] for register in tap["registers"]}
    for item in tap["instructions"]:
        if len(item["code"]) != tap["ir_length"] or item["register"] not in names:
            raise SequenceError(f"instruction {item['name']}: bad code or register")
    if len(tap["capture_ir"]) != tap["ir_length"]:
        raise SequenceError("capture_ir differs in length from the IR")
    numbers = [step["number"] for step in sequence["steps"]]
    if numbers != list(range(1, len(numbers) + 1)):
        raise SequenceError("steps are not numbered 1 to N in order")

    # Walk the sequence, then the polling loop twice
    polling = sequence["polling"]
    _, state, instruction = walk(sequence, polling["sequence"])
    walk(sequence, polling["repeat"] * 2, state, instruction)

    # The bit map covers the status register exactly once
    length = next(register["length"] for register in tap["registers"] if register["name"] == "BIST_STATUS")
    bits = [entry["bit"] for entry in sequence["status_map"]["bits"]]
    if bits != list(range(length)):
        raise SequenceError(f"the bit map lists bits {bits[:3]}..., not 0 to {length - 1} in order")
    paths = [entry["macro"] for entry in sequence["status_map"]["bits"] if "macro" in entry]
    if len(set(paths)) != len(paths) or len(paths) != length - 1:
        raise SequenceError("the bit map does not name each macro once")

    for key, value in derived(sequence).items():
        if key in sequence["cycles"] and sequence["cycles"][key] != value:
            raise SequenceError(f"cycles.{key} is {sequence['cycles'][key]}, the figures give {value}")
    if polling["max_polls"] != derived(sequence)["max_polls"]:
        raise SequenceError(f"polling.max_polls is {polling['max_polls']}, "
                            f"the figures give {derived(sequence)['max_polls']}")


# Status bit map from the netlists

class Cone:
    """Forward traces through one netlist module, counting register stages."""

    def __init__(self, design, module_name):
        self.design = design
        self.module = design.modules[module_name]
        self.loads = collections.defaultdict(list)
        for instance, (cell, pins) in self.module.instances.items():
            if not pins:
                continue
            outputs = design.outputs_of(cell)
            for pin, bits in pins.items():
                if pin not in outputs:
                    for bit in bits:
                        self.loads[bit].append((instance, pin))
        for left, right in self.module.assigns:
            self.loads[right].append((None, left))

    def kind(self, cell):
        if cell in self.design.modules:
            return "module"
        if cell in self.design.macro_outputs:
            return "macro"
        base = netlist.base_cell(cell)
        if base.startswith("SDFH"):
            return "flop"
        if base.startswith("ICG"):
            return "clock"
        return "logic"

    def trace(self, sources, limit):
        """Reach every flop D pin, module pin and output port from (net, stage) sources.

        Combinational cells and latches pass a value in the same stage, a flop
        adds one. Returns {(what, name, pin): stage} with the lowest stage.
        """
        best = {}
        reached = {}
        queue = collections.deque()
        for net, stage in sources:
            if best.get(net, limit + 1) > stage:
                best[net] = stage
                queue.append((net, stage))
        while queue:
            net, stage = queue.popleft()
            if best.get(net) != stage:
                continue
            if self.module.ports.get(net.split("[")[0]) == "output":
                key = ("port", net, None)
                reached[key] = min(reached.get(key, stage), stage)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    nexts = [(pin, stage)]
                else:
                    cell, pins = self.module.instances[instance]
                    kind = self.kind(cell)
                    if kind in ("module", "macro", "flop"):
                        index = len(pins[pin]) - 1 - pins[pin].index(net)
                        key = (kind, instance, f"{pin}[{index}]" if len(pins[pin]) > 1 else pin)
                        reached[key] = min(reached.get(key, stage), stage)
                    if kind == "flop" and pin == "D" and stage < limit:
                        nexts = [(pins["QN"][0], stage + 1)]
                    elif kind == "logic":
                        outputs = self.design.outputs_of(cell)
                        nexts = [(bit, stage) for out in outputs for bit in pins.get(out, [])]
                    else:
                        nexts = []
                for next_net, next_stage in nexts:
                    if best.get(next_net, limit + 1) > next_stage:
                        best[next_net] = next_stage
                        if next_stage == stage:
                            queue.appendleft((next_net, next_stage))
                        else:
                            queue.append((next_net, next_stage))
        return reached


def data_outputs(design, cell, pins):
    return [bit for pin in sorted(design.macro_outputs[cell]) for bit in pins[pin]]


def trace_map(sequence, engine_path, top_path, kit, macro_dir, limit=8):
    """Return [(bit, unit path, cell, stages)] for every macro, found by forward traces.

    A macro's status bit is the bit of the TAP data register (u_tap.data_shift)
    that its read data reaches in the fewest register stages, through the
    engine's output ports where the macro sits in an engine.
    """
    modules = netlist.read_netlist(engine_path)
    modules.update(netlist.read_netlist(top_path))
    design = netlist.Design(modules, kit, macro_dir)
    cells = {item["cell"] for item in sequence["macros"]}
    engine = Cone(design, ENGINE)
    top = Cone(design, TOP)
    shift = re.compile(re.escape(sequence["status_map"]["capture_register"]) + r"\[(\d+)\]\$")
    errors = []

    # Engine macros leave through output port bits
    exits = {}
    for instance, (cell, pins) in sorted(engine.module.instances.items()):
        if cell in cells:
            reached = engine.trace([(bit, 0) for bit in data_outputs(design, cell, pins)], limit)
            exits[instance] = (cell, [(key[1], stage) for key, stage in reached.items() if key[0] == "port"])

    sources = {}
    for instance, (cell, pins) in sorted(top.module.instances.items()):
        if cell == ENGINE:
            for inner, (inner_cell, ports) in exits.items():
                nets = []
                for port, stage in ports:
                    name, index = re.match(r"(\w+)(?:\[(\d+)\])?$", port).groups()
                    bits = pins.get(name, [])
                    if bits:
                        nets.append((bits[len(bits) - 1 - int(index or 0)], stage))
                sources[f"{instance}.{inner}"] = (inner_cell, nets)
        elif cell in cells:
            sources[instance] = (cell, [(bit, 0) for bit in data_outputs(design, cell, pins)])

    entries = []
    for path, (cell, nets) in sorted(sources.items()):
        reached = top.trace(nets, limit)
        hits = collections.defaultdict(set)
        for (kind, name, pin), stage in reached.items():
            match = shift.match(name)
            if kind == "flop" and pin == "D" and match:
                hits[stage].add(int(match.group(1)))
        if not hits:
            errors.append(f"{path}: read data reaches no bit of the TAP data register in {limit} stages")
            continue
        stage = min(hits)
        if len(hits[stage]) != 1:
            errors.append(f"{path}: read data reaches bits {sorted(hits[stage])} in {stage} stages")
            continue
        entries.append((hits[stage].pop(), path, cell, stage))
    return sorted(entries), errors


def map_entries(sequence, entries):
    kinds = {item["cell"]: item["kind"] for item in sequence["macros"]}
    bits = [{"bit": 0, "name": "done"}]
    for bit, path, cell, _ in entries:
        bits.append({"bit": bit, "macro": path, "kind": kinds[cell]})
    return bits


# Document tables

LITERALS = re.compile(r"(?<![`\w])(trst_n|tms|tdi|tdo|tck|clk|rst_n|IDCODE|BYPASS|BIST_CONTROL|BIST_STATUS)(?![`\w])")


def markup(text):
    return LITERALS.sub(r"``\1``", text)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def spaced(bits):
    if len(bits) > 3 and len(set(bits)) == 1:
        return f"{bits[0]} for {len(bits)} cycles"
    return " ".join(bits)


def vector_text(step, field):
    parts = []
    for group in step["cycles"]:
        bits = group.get(field, "x" * len(group["tms"]))
        if set(bits) == {"x"}:
            text = "any"
        elif group.get("repeat", 1) > 1:
            least = "at least " if group.get("at_least") else ""
            text = f"{bits} for {least}{group['repeat']} cycles"
        else:
            text = spaced(bits)
        if not parts or parts[-1] != text or text != "any":
            parts.append(text)
    return ", then ".join(parts)


def states_text(step):
    runs = []
    for group in step["cycles"]:
        repeat = group.get("repeat", 1)
        for state in group["states"]:
            if runs and runs[-1][0] == state and not group.get("at_least"):
                runs[-1][1] += repeat
            else:
                runs.append([state, repeat, group.get("at_least", False)])
    words = []
    for state, count, at_least in runs:
        if count == 1:
            words.append(state)
        else:
            words.append(f"{state} ({'at least ' if at_least else ''}{count} cycles)")
    return ", ".join(words) + "."


def trst_text(step):
    trst = "".join(cycle[2] for cycle in step_cycles(step))
    low = len(trst) - len(trst.lstrip("0"))
    return f" ``trst_n`` low in the first {low} cycles." if low else ""


def grouped_map(bits):
    """Runs of the bit map whose paths differ only in one index that counts with the bit."""
    rows = []
    for entry in bits:
        if "macro" not in entry:
            rows.append([str(entry["bit"]), entry["name"].capitalize(), "", None])
            continue
        numbers = list(re.finditer(r"\[(\d+)\]", entry["macro"]))
        pattern = None
        offset = None
        if numbers:
            last = numbers[-1]
            pattern = entry["macro"][:last.start()] + "[i]" + entry["macro"][last.end():]
            offset = entry["bit"] - int(last.group(1))
        previous = rows[-1] if rows else None
        if previous and previous[3] and previous[3] == (pattern, offset, entry["kind"]) and \
                int(previous[0].split()[-1]) == entry["bit"] - 1:
            previous[0] = f"{previous[0].split()[0]} to {entry['bit']}"
            continue
        rows.append([str(entry["bit"]), entry["kind"].capitalize(), f"``{entry['macro']}``",
                     (pattern, offset, entry["kind"]) if pattern else None])
    table = []
    for bits_text, kind, path, key in rows:
        if key and " to " in bits_text:
            pattern, offset, _ = key
            sign = "-" if offset >= 0 else "+"
            path = f"``{pattern}``, i = bit {sign} {abs(offset)}"
            kind += "s"
        table.append([bits_text, kind, path or "none"])
    return table


def rst(sequence):
    check(sequence)
    tap = sequence["tap"]
    registers = {register["name"]: register for register in tap["registers"]}
    cycles = sequence["cycles"]
    bounds = derived(sequence)
    lines = [f".. generated by {GENERATOR} from {SEQUENCE}, do not edit", ""]

    lines += [".. bist-instructions-begin", ""]
    rows = []
    for item in tap["instructions"]:
        register = registers[item["register"]]
        name = f"``{item['name']}``" + (f" ({item['note'][0].lower() + item['note'][1:]})" if item["note"] else "")
        rows.append([item["code"], name, register["length"], register["capture"], markup(register["update"])])
    lines += list_table(["IR", "Instruction", "DR length", "Capture-DR", "Update-DR"], rows)
    lines += ["", ".. bist-instructions-end", ""]

    lines += [".. bist-registers-begin", ""]
    rows = []
    for register in tap["registers"]:
        for field in register["fields"]:
            low, high = field["bits"]
            rows.append([f"``{register['name']}``", str(low) if low == high else f"{low} to {high}",
                         f"``{field['name']}``", markup(field["meaning"]) + "."])
    lines += list_table(["Register", "Bits", "Field", "Meaning"], rows)
    lines += ["", ".. bist-registers-end", ""]

    lines += [".. bist-steps-begin", ""]
    rows = []
    for step in sequence["steps"]:
        text = states_text(step) + trst_text(step) + " " + markup(step["effect"])
        rows.append([f"{step['number']}. {markup(step['title'])}", vector_text(step, "tms"), vector_text(step, "tdi"), text])
    lines += list_table(["Step", "``tms``", "``tdi``", "States and effect"], rows, [14, 22, 18, 46])
    lines += ["", markup(sequence["polling"]["rule"]), "", ".. bist-steps-end", ""]

    lines += [".. bist-cycles-begin", ""]
    clk = sequence["clocks"]["clk_ps"]
    tck = sequence["clocks"]["tck_ps"]
    rows = []
    for item in cycles["measured"]:
        model = "Gate level" if item["model"] == "gate" else "RTL"
        where = f" ({item['netlists']})" if item.get("netlists") else ""
        rows.append([f"{model}{where}, start of the test", f"{item['start_clk']:,}", ""])
        rows.append([f"{model}{where}, done", f"{item['done_clk']:,}", f"{item['done_tck']:,}"])
    rows.append([f"Latest done, by the engine timeout of {cycles['timeout_clk']:,} cycles",
                 f"{bounds['max_clk']:,}", f"{bounds['max_tck']:,}"])
    rows.append(["First capture of ``BIST_STATUS`` in the sequence", "", f"{bounds['first_capture_tck']:,}"])
    rows.append(["Reads of ``BIST_STATUS`` until done, at most", "", f"{sequence['polling']['max_polls']}"])
    lines += list_table(["Cycles after the request", f"``clk`` ({clk / 1000:g} ns)", f"``tck`` ({tck / 1000:g} ns)"],
                        rows, [60, 20, 20])
    lines += ["", ".. bist-cycles-end", ""]

    lines += [".. bist-layout-begin", ""]
    lines += list_table(["``BIST_STATUS`` bits", "Macro", "Instance in ``fme_top``"],
                        grouped_map(sequence["status_map"]["bits"]), [16, 24, 60])
    lines += ["", ".. bist-layout-end", ""]

    lines += [".. bist-map-begin", ""]
    rows = []
    for entry in sequence["status_map"]["bits"]:
        if "macro" in entry:
            rows.append([entry["bit"], entry["kind"].capitalize(), f"``{entry['macro']}``"])
        else:
            rows.append([entry["bit"], entry["name"].capitalize(), "none"])
    lines += list_table(["Bit", "Macro", "Instance in ``fme_top``"], rows, [10, 24, 66])
    lines += ["", ".. bist-map-end"]
    return "\n".join(lines) + "\n"


# Testbench data, one record a line

def data(sequence, swap=None, tighten=False):
    check(sequence)
    tap = sequence["tap"]
    registers = {register["name"]: register for register in tap["registers"]}
    bounds = derived(sequence)
    gate = next(item for item in sequence["cycles"]["measured"] if item["model"] == "gate")
    lines = [f"# generated by {GENERATOR} from {SEQUENCE}, do not edit"]
    lines.append(f"clk_period {sequence['clocks']['clk_ps']}")
    lines.append(f"tck_period {sequence['clocks']['tck_ps']}")
    lines.append(f"capture_ir {tap['capture_ir']}")
    lines.append(f"status_length {registers['BIST_STATUS']['length']}")
    lines.append(f"idcode {int(registers['IDCODE']['capture'], 16):x}")

    # Every cycle of a step: tms, tdi, tdo use (i for IR, d for DR) and trst_n
    walked, _, _ = walk(sequence, [step["number"] for step in sequence["steps"]])
    names = {step["number"]: step["name"] for step in sequence["steps"]}
    for number, records in walked:
        columns = ["".join(record[index] for record in records) for index in (0, 1, 5, 2)]
        lines.append(f"step {names[number]} " + " ".join(columns))
    for number in sequence["polling"]["sequence"]:
        lines.append(f"sequence {names[number]}")
    for number in sequence["polling"]["repeat"]:
        lines.append(f"repeat {names[number]}")
    lines.append(f"request {names[sequence['cycles']['request_step']]}")
    lines.append(f"max_polls {sequence['polling']['max_polls']}")

    # The limits are the gate-level figures
    cut = 1 if tighten else 0
    lines.append(f"done_clk {gate['done_clk'] - cut}")
    lines.append(f"done_tck {gate['done_tck'] - cut}")
    lines.append(f"timeout_clk {sequence['cycles']['timeout_clk'] + sequence['cycles']['timeout_latch_clk']}")
    lines.append(f"max_clk {bounds['max_clk']}")
    lines.append(f"max_tck {bounds['max_tck']}")
    lines.append(f"tap_sync_tck {sequence['cycles']['tap_sync_tck']}")

    macros = {entry["bit"]: entry["macro"] for entry in sequence["status_map"]["bits"] if "macro" in entry}
    if swap:
        first, second = swap
        macros[first], macros[second] = macros[second], macros[first]
    for bit, path in sorted(macros.items()):
        lines.append(f"bit {bit} {path}")
    return "\n".join(lines) + "\n"


# Hierarchical names of the probes, in the RTL or in a netlist

def probes(top_path=None):
    lines = [f"// generated by {GENERATOR} from {top_path or 'the RTL names'}, do not edit"]
    if top_path is None:
        for macro, name in PROBES.items():
            lines.append(f"`define {macro} dut.{name}")
        return "\n".join(lines) + "\n"
    modules = netlist.read_netlist(top_path)
    instances = modules[TOP].instances
    for macro, name in PROBES.items():
        found = [instance for instance, (cell, _) in instances.items()
                 if instance.startswith(name + "$") and netlist.base_cell(cell).startswith("SDFH")]
        if len(found) != 1:
            raise SequenceError(f"{top_path}: {len(found)} flops for {name}, expected 1")
        # The cell wraps gate_scan_flop, which keeps the flop value in state
        lines.append(f"`define {macro} dut.\\{found[0]} .u_cell.state")
    return "\n".join(lines) + "\n"


def compare(expected, path, what):
    with open(path) as handle:
        actual = handle.read()
    if actual == expected:
        print(f"bist_sequence: {path} matches the {what}")
        return 0
    sys.stdout.writelines(difflib.unified_diff(actual.splitlines(True), expected.splitlines(True),
                                               path, "generated", n=1))
    print(f"bist_sequence: FAIL, {path} differs from the {what}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Memory BIST access sequence")
    parser.add_argument("--sequence", default=SEQUENCE)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check")
    command = commands.add_parser("rst")
    command.add_argument("--out")
    command.add_argument("--check")
    command = commands.add_parser("data")
    command.add_argument("--out", required=True)
    command.add_argument("--swap", type=int, nargs=2)
    command.add_argument("--tighten", action="store_true")
    command = commands.add_parser("probes")
    command.add_argument("--top")
    command.add_argument("--out", required=True)
    command = commands.add_parser("map")
    for name in ("--engine", "--top", "--kit", "--macros"):
        command.add_argument(name, required=True)
    command.add_argument("--write", action="store_true")
    command.add_argument("--swap", type=int, nargs=2)
    arguments = parser.parse_args()

    try:
        sequence = load(arguments.sequence)
        if arguments.command == "check":
            check(sequence)
            print(f"bist_sequence: {arguments.sequence} is consistent")
            return 0
        if arguments.command == "rst":
            text = rst(sequence)
            if arguments.check:
                return compare(text, arguments.check, f"output of {GENERATOR}")
            with open(arguments.out, "w") as handle:
                handle.write(text)
            return 0
        if arguments.command == "data":
            with open(arguments.out, "w") as handle:
                handle.write(data(sequence, arguments.swap, arguments.tighten))
            return 0
        if arguments.command == "probes":
            with open(arguments.out, "w") as handle:
                handle.write(probes(arguments.top))
            return 0

        # Trace the netlists and compare the map, or write it
        print(f"bist_sequence: tracing the macros of {arguments.engine} and {arguments.top}")
        entries, errors = trace_map(sequence, arguments.engine, arguments.top, arguments.kit, arguments.macros)
        for error in errors:
            print(f"bist_sequence: ERROR {error}")
        for bit, path, cell, stages in entries:
            print(f"bist_sequence: bit {bit:2d} {path} ({cell}, {stages} register stages)")
        bits = map_entries(sequence, entries)
        if errors:
            print("bist_sequence: FAIL, the trace is incomplete")
            return 1
        if arguments.write:
            sequence["status_map"]["bits"] = bits
            check(sequence)
            write(arguments.sequence, sequence)
            print(f"bist_sequence: wrote the map of {len(entries)} macros into {arguments.sequence}")
            return 0
        differences = 0
        listed = {entry["bit"]: entry for entry in sequence["status_map"]["bits"]}
        if arguments.swap:
            first, second = arguments.swap
            listed[first], listed[second] = dict(listed[second], bit=first), dict(listed[first], bit=second)
        for entry in bits:
            if listed.get(entry["bit"]) != entry:
                print(f"bist_sequence: bit {entry['bit']} is {entry.get('macro', 'done')} in the netlist, "
                      f"{listed.get(entry['bit'], {}).get('macro', 'missing')} in {arguments.sequence}")
                differences += 1
        if len(listed) != len(bits):
            print(f"bist_sequence: {arguments.sequence} lists {len(listed)} bits, the netlist {len(bits)}")
            differences += 1
        if differences:
            print("bist_sequence: FAIL, the bit map differs from the netlists")
            return 1
        print(f"bist_sequence: PASS, the bit map of all {len(entries)} macros matches the netlists")
        return 0
    except (SequenceError, KeyError, ValueError, OSError, netlist.NetlistError) as error:
        print(f"bist_sequence: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
