#!/usr/bin/env python3
# Scan chain check and shift plan
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_trace  # noqa: E402
from scan_trace import ENGINE, TOP  # noqa: E402


def describe(element):
    if element is None:
        return "nothing"
    edge = ("rise", "fall")[element.edge] if element.kind == "flop" else ("low", "high")[element.edge]
    return f"{element.kind} {scan_trace.path(element)} ({element.domain} {edge}, invert {element.invert})"


def key(element):
    return (element.kind, scan_trace.path(element), element.edge, element.domain, element.invert)


# Hold every traced chain to its definition
def check(args):
    print(f"scan_plan: reading {args.definitions}", flush=True)
    hashes, definitions = scan_trace.read_definitions(args.definitions)
    print(f"scan_plan: reading {args.engine} and {args.top}", flush=True)
    design = scan_trace.load_design(args.engine, args.top, args.kit, args.macros)
    for module, file_name in ((ENGINE, args.engine), (TOP, args.top)):
        if hashes.get(module) != scan_trace.sha256(file_name):
            print(f"scan_plan: note: the definitions were written from another {module} netlist than {file_name}")
    tracer = scan_trace.Tracer(design)
    ports = len(design.modules[TOP].expand("scan_out"))
    if sorted(definitions) != list(range(ports)):
        tracer.errors.append(f"the definitions hold {len(definitions)} chains, the netlist {ports} scan ports")

    on_chains = set()
    for port in range(ports):
        chain = tracer.trace(port)
        if chain is None or port not in definitions:
            continue
        on_chains.update((element.scope, element.name) for element in chain.flops())
        expected = definitions[port].elements
        found = chain.elements
        first = next((index for index, pair in enumerate(zip(found, expected)) if key(pair[0]) != key(pair[1])),
                     None if len(found) == len(expected) else min(len(found), len(expected)))
        if first is not None:
            tracer.errors.append(
                f"chain {port}: the netlist differs from the definition at element {first}: "
                f"{describe(found[first] if first < len(found) else None)} in the netlist, "
                f"{describe(expected[first] if first < len(expected) else None)} in the definition "
                f"({len(found)} and {len(expected)} elements)")
        elif chain.parity != int(definitions[port].fields["parity"]):
            tracer.errors.append(f"chain {port}: parity {chain.parity}, the definition gives "
                                 f"{definitions[port].fields['parity']}")

    scan_flops = {("", name) for name, (cell, _) in design.modules[TOP].instances.items()
                  if cell.startswith("SDFH")}
    engine_flops = [name for name, (cell, _) in design.modules[ENGINE].instances.items() if cell.startswith("SDFH")]
    for scope in tracer.engines:
        scan_flops.update((scope, name) for name in engine_flops)
    off_chain = scan_flops - on_chains
    if off_chain:
        sample = ", ".join(f"{scope + '/' if scope else ''}{name}" for scope, name in sorted(off_chain)[:3])
        tracer.errors.append(f"{len(off_chain)} scan flops are on no traced chain, for example {sample}")

    print(f"scan_plan: {ports} chains traced, {len(scan_flops)} scan flops in the netlists")
    for error in tracer.errors:
        print(f"scan_plan: ERROR {error}")
    print(f"scan_plan: {'FAIL' if tracer.errors else 'PASS'}")
    return 1 if tracer.errors else 0


# Write the testbench's expectations from the definition alone
def expect(args):
    print(f"scan_plan: reading {args.definitions}", flush=True)
    _, definitions = scan_trace.read_definitions(args.definitions)
    chain_lines = []
    element_lines = []
    probe_lines = []
    for port, chain in sorted(definitions.items()):
        elements = chain.elements
        offsets = scan_trace.shift_offsets([(element.kind, element.edge) for element in elements])
        latency = offsets[-1] if offsets else 0
        if str(latency) != chain.fields["shift"]:
            raise SystemExit(f"scan_plan: chain {port}: {latency} shift cycles, the definition gives "
                             f"{chain.fields['shift']}")
        flops = chain.fields["flops"]
        chain_lines.append(f"{port} {flops} {chain.fields['latches']} {latency} {chain.fields['parity']}")
        position = 0
        for element, offset in zip(elements, offsets):
            # Probe the output pin: QN of a flop is the inverse of its state
            pin = "QN" if element.kind == "flop" else "Q"
            invert = element.invert ^ (element.kind == "flop")
            hierarchy = "".join(f".\\{name} " for name in scan_trace.path(element).split("/"))
            probe_lines.append(f"assign probe[{len(element_lines)}] = dut{hierarchy}.{pin};")
            element_lines.append(f"{port} {position} {offset} {invert} {scan_trace.path(element)}")
            position += element.kind == "flop"

    source = f"Generated by tests/gate/scan_plan.py from {args.definitions}"
    with open(args.plan, "w") as handle:
        handle.write(f"# {source}: port flops latches latency parity, then chain position offset invert element\n")
        handle.write("\n".join(chain_lines + element_lines) + "\n")
    text = (f"// {source}\n"
            f"localparam int PROBES = {len(probe_lines)};\n"
            f"wire [PROBES-1:0] probe;\n" + "\n".join(probe_lines) + "\n")
    old = None
    if os.path.exists(args.probes):
        with open(args.probes) as handle:
            old = handle.read()
    if old != text:
        with open(args.probes, "w") as handle:
            handle.write(text)
    print(f"scan_plan: {len(chain_lines)} chains and {len(element_lines)} elements written to {args.plan}, "
          f"probes {'written to' if old != text else 'unchanged in'} {args.probes}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--definitions", required=True)
    checking.add_argument("--engine", required=True)
    checking.add_argument("--top", required=True)
    checking.add_argument("--kit", required=True)
    checking.add_argument("--macros", required=True)
    expecting = commands.add_parser("expect")
    expecting.add_argument("--definitions", required=True)
    expecting.add_argument("--plan", required=True)
    expecting.add_argument("--probes", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else expect(args)


if __name__ == "__main__":
    sys.exit(main())
