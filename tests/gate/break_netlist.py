#!/usr/bin/env python3
# Faulty netlist copies for the self-tests
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_trace  # noqa: E402


def instance_span(text, name):
    """Start and end of the statement that instantiates name."""
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(("\\" + name + " ") if not re.match(r"^\w+$", name) else name) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"break_netlist: instance {name} not found")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(((?:[^()]|\([^()]*\))*)\)", text[start:end])
    if not match:
        raise SystemExit(f"break_netlist: {name} has no pin {pin}")
    return match.group(1)


def rewire(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", lambda _: f".{pin}({net})", statement,
                             count=1)
    if count != 1:
        raise SystemExit(f"break_netlist: {name} has no pin {pin}")
    print(f"break_netlist: {name}.{pin} now connects to {net}")
    return text[:start] + changed + text[end:]


# Tie the scan input of one flop low, which cuts its chain
def cut_scan(text, chains, chain, position):
    with open(chains) as handle:
        for line in handle:
            words = line.split()
            if words and int(words[1]) == chain:
                name = words[3 + position].replace("\\", "")
                return rewire(text, name, "SI", "1'b0")
    raise SystemExit(f"break_netlist: no chain {chain} in {chains}")


# Swap two flops of one chain by moving the scan inputs of both and of the
# flops behind them, so that the chain is whole but out of order
def swap_scan(text, definitions, chain, position, other):
    _, chains = scan_trace.read_definitions(definitions)
    if chain not in chains:
        raise SystemExit(f"break_netlist: no chain {chain} in {definitions}")
    elements = chains[chain].elements
    flops = [index for index, element in enumerate(elements) if element.kind == "flop"]
    first, second = sorted((flops[position], flops[other]))
    chosen = [first, first + 1, second, second + 1]
    if first == second or second + 1 >= len(elements) or any(elements[index].kind != "flop" for index in chosen):
        raise SystemExit(f"break_netlist: flops {position} and {other} of chain {chain} and the flops behind them "
                         "must be four flops, or three when the two are neighbours")
    names = [elements[index].name for index in range(first, second + 2)]
    if second == first + 1:
        moves = {names[1]: names[0], names[0]: names[2], names[2]: names[1]}
    else:
        moves = {names[-2]: names[0], names[1]: names[-1], names[0]: names[-2], names[-1]: names[1]}
    sources = {name: connection(text, name, "SI") for name in moves}
    print(f"break_netlist: chain {chain}: {names[0]} and {names[-2]} swap places")
    for name, source in moves.items():
        text = rewire(text, name, "SI", sources[source])
    return text


# Feed the flop behind an output port its own output, so that no reset
# reaches it and it keeps an unknown value
def drop_reset(text, path, context, port, kit, macros):
    modules = netlist.read_netlist(path)
    own = set(modules)
    for other in context:
        modules.update(netlist.read_netlist(other))
    design = netlist.Design(modules, kit, macros)
    module = next(name for name in own if port in design.modules[name].ports)
    instances = design.modules[module].instances
    net = port
    for _ in range(64):
        drivers = design.drivers[module].get(net, [])
        if len(drivers) != 1:
            raise SystemExit(f"break_netlist: {net} has {len(drivers)} drivers")
        if drivers[0][0] == "assign":
            net = drivers[0][1]
            continue
        if drivers[0][0] != "cell":
            break
        cell, pins = instances[drivers[0][1]]
        base = netlist.base_cell(cell)
        if base.startswith("SDFH"):
            output = pins["QN"][0]
            return rewire(text, drivers[0][1], "D", output + " " if output.startswith("\\") else output)
        if not base.startswith(("BUF", "INV", "CKINV", "HB")):
            break
        net = pins["A"][0]
    raise SystemExit(f"break_netlist: no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["cut-scan", "swap-scan", "drop-reset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--other", type=int, default=101, help="the flop that swaps places with --position")
    parser.add_argument("--definitions", help="chain definitions of the netlist, for swap-scan")
    parser.add_argument("--port", default="res_valid")
    parser.add_argument("--context", nargs="*", default=[], help="netlists of the blocks it instantiates")
    parser.add_argument("--kit")
    parser.add_argument("--macros")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.mode == "cut-scan":
        text = cut_scan(text, args.chains, args.chain, args.position)
    elif args.mode == "swap-scan":
        text = swap_scan(text, args.definitions, args.chain, args.position, args.other)
    else:
        text = drop_reset(text, args.netlist, args.context, args.port, args.kit, args.macros)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_netlist: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
