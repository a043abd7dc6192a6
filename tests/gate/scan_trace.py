# Scan chain trace, shift model and chain definition files
import collections
import hashlib
import os

import netlist

ENGINE = "fme_engine"
TOP = "fme_top"
CLOCKS = ("clk", "reg_clk", "tck")
POSITIVE = ("AND", "OR", "AO", "OA", "BUF", "HB", "MAJ", "ICG")
NEGATIVE = ("INV", "CKINV", "NAND", "NOR", "AOI", "OAI")
FORMAT = "bittern-scan-chains 1"

# A flop's edge is 0 for the rising edge of clk and 1 for the falling edge.
# A latch's edge is the level of clk at which it is transparent. The invert
# bit tells whether the element holds the inverse of the scan_in bit.
Element = collections.namedtuple("Element", "kind scope name cell edge domain invert")
Block = collections.namedtuple("Block", "instance in_bit out_bit first end")


class Chain:
    def __init__(self, port, elements, parity, blocks):
        self.port = port
        self.elements = elements
        self.parity = parity
        self.blocks = blocks

    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]


def path(element):
    return f"{element.scope}/{element.name}" if element.scope else element.name


def load_design(engine, top, kit, macros):
    modules = netlist.read_netlist(engine)
    modules.update(netlist.read_netlist(top))
    return netlist.Design(modules, kit, macros)


class Tracer:
    def __init__(self, design):
        self.design = design
        self.errors = []
        self.clock_memo = {}
        self.top = design.modules[TOP]
        self.engines = sorted(name for name, (cell, _) in self.top.instances.items() if cell == ENGINE)

    # Move between an engine instance and the top
    def up(self, instance, port, bit):
        pins = self.top.instances[instance][1][port]
        return pins[len(pins) - 1 - bit]

    def port_bit(self, scope, port, bit):
        bits = self.design.modules[ENGINE if scope else TOP].expand(port)
        return bits[len(bits) - 1 - bit]

    def bit_of(self, module, port, net):
        bits = self.design.modules[module].expand(port)
        return len(bits) - 1 - bits.index(net)

    def single_driver(self, scope, net, label):
        module = ENGINE if scope else TOP
        drivers = self.design.drivers[module].get(net, [])
        if len(drivers) == 1:
            return drivers[0]
        where = f"{scope + '/' if scope else ''}{net}"
        if not drivers:
            self.errors.append(f"{label}: net {where} has no driver")
            return None
        names = ", ".join(self.describe(scope, driver) for driver in drivers)
        self.errors.append(f"{label}: net {where} has {len(drivers)} drivers ({names})")
        # Follow the stitched connection so that the rest of the chain is still checked
        assigns = [driver for driver in drivers if driver[0] == "assign"]
        return assigns[0] if len(assigns) == 1 else None

    def describe(self, scope, driver):
        if driver[0] == "cell":
            module = ENGINE if scope else TOP
            return f"{self.design.modules[module].instances[driver[1]][0]} {driver[1]}.{driver[2]}"
        if driver[0] == "assign":
            return f"assign from {driver[1]}"
        return f"port {driver[1]}"

    def is_scan_mode(self, scope, net):
        """True when the net is the scan_mode port through buffers only."""
        for _ in range(64):
            module = ENGINE if scope else TOP
            drivers = self.design.drivers[module].get(net, [])
            if len(drivers) != 1:
                return False
            driver = drivers[0]
            if driver[0] == "port":
                if driver[1] != "scan_mode":
                    return False
                if not scope:
                    return True
                net, scope = self.up(scope, "scan_mode", 0), ""
            elif driver[0] == "assign":
                net = driver[1]
            else:
                cell, pins = self.design.modules[module].instances[driver[1]]
                if not netlist.base_cell(cell).startswith(("BUF", "HB")):
                    return False
                net = pins["A"][0]
        return False

    def clock_paths(self, scope, net, boundary, depth=0):
        """{clock port: 0, or 1 where inverted} for every clock port that reaches the net.

        The walk stops at the ports of the boundary scope, "" for the top.
        """
        key = (scope, net, boundary)
        if key in self.clock_memo:
            return self.clock_memo[key]
        result = {}
        module = ENGINE if scope else TOP
        drivers = self.design.drivers[module].get(net, [])
        if depth < 80 and len(drivers) == 1:
            driver = drivers[0]
            if driver[0] == "port":
                if scope == boundary:
                    result = {driver[1]: 0} if driver[1] in CLOCKS else {}
                else:
                    outside = self.up(scope, driver[1], self.bit_of(ENGINE, driver[1], net))
                    result = self.clock_paths("", outside, boundary, depth + 1)
            elif driver[0] == "assign":
                result = self.clock_paths(scope, driver[1], boundary, depth + 1)
            else:
                cell, pins = self.design.modules[module].instances[driver[1]]
                base = netlist.base_cell(cell)
                inputs = ["CLK"] if base.startswith("ICG") else sorted(
                    pin for pin in pins if pin not in self.design.outputs_of(cell))
                if base.startswith(NEGATIVE):
                    flip = 1
                elif base.startswith(POSITIVE):
                    flip = 0
                else:
                    inputs = []
                for pin in inputs:
                    if not pins[pin] or pins[pin][0].startswith("1'b"):
                        continue
                    for port, polarity in self.clock_paths(scope, pins[pin][0], boundary, depth + 1).items():
                        result.setdefault(port, polarity ^ flip)
        self.clock_memo[key] = result
        return result

    def element_clock(self, scope, instance, label, boundary):
        """Polarity of clk at the element's clock pin in scan mode, and its own clock."""
        module = ENGINE if scope else TOP
        clock = self.design.modules[module].instances[instance][1]["CLK"][0]
        paths = self.clock_paths(scope, clock, boundary)
        where = f"{scope + '/' if scope else ''}{instance}"
        if "clk" not in paths:
            self.errors.append(f"{label}: clock of {where} does not reach clk")
            return 0, "clk"
        domain = "+".join(sorted(port for port in paths if port != "clk")) or "clk"
        if paths.get(domain, paths["clk"]) != paths["clk"]:
            self.errors.append(f"{label}: clock of {where} is inverted between {domain} and clk")
        return paths["clk"], domain

    def trace(self, port, block=""):
        """Walk back from scan_out[port] to scan_in, of the top or of one engine instance."""
        label = f"engine chain {port}" if block else f"chain {port}"
        found = []
        crossings = []
        inversions = 0
        scope = block
        net = self.port_bit(scope, "scan_out", port)
        for _ in range(20000):
            driver = self.single_driver(scope, net, label)
            if driver is None:
                return None
            module = ENGINE if scope else TOP
            if driver[0] == "port":
                name = driver[1]
                bit = self.bit_of(module, name, net)
                if name != "scan_in":
                    self.errors.append(f"{label}: reaches port {name}[{bit}] instead of scan_in")
                    return None
                if scope != block:
                    crossings[-1].extend([bit, len(found)])
                    net, scope = self.up(scope, "scan_in", bit), ""
                    continue
                if bit != port:
                    self.errors.append(f"{label}: starts at scan_in[{bit}]")
                    return None
                break
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    self.errors.append(f"{label}: tied to a constant")
                    return None
                continue
            instance, pin = driver[1], driver[2]
            cell, pins = self.design.modules[module].instances[instance]
            base = netlist.base_cell(cell)
            if cell == ENGINE:
                if pin != "scan_out":
                    self.errors.append(f"{label}: passes {instance}.{pin}")
                    return None
                crossings.append([instance, driver[3], len(found)])
                net, scope = self.port_bit(instance, "scan_out", driver[3]), instance
                continue
            if base.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif base.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"][0]
            elif base.startswith("SDFH") and pin == "QN":
                inversions += 1
                edge, domain = self.element_clock(scope, instance, label, block)
                found.append(("flop", scope, instance, cell, edge, domain, inversions))
                net = pins["SI"][0]
            elif base.startswith(("DLL", "DHL")):
                edge, domain = self.element_clock(scope, instance, label, block)
                level = edge if base.startswith("DLL") else 1 - edge
                found.append(("latch", scope, instance, cell, level, domain, inversions))
                net = pins["D"][0]
            elif base.startswith("AND"):
                others = [bits[0] for name, bits in pins.items() if name != "Y" and not self.is_scan_mode(scope, bits[0])]
                if len(others) != 1 or len(pins) - 1 == len(others):
                    self.errors.append(f"{label}: {cell} {instance} is not gated by scan_mode alone")
                    return None
                net = others[0]
            else:
                self.errors.append(f"{label}: passes {cell} {instance}")
                return None
            if net.startswith("1'b"):
                self.errors.append(f"{label}: {cell} {instance} is fed by a constant")
                return None
        else:
            self.errors.append(f"{label}: no scan_in found")
            return None

        # Count from scan_in: the elements were found from scan_out back
        count = len(found)
        elements = [Element(kind, element_scope, name, cell, edge, domain, (inversions - after) % 2)
                    for kind, element_scope, name, cell, edge, domain, after in reversed(found)]
        blocks = [Block(instance, in_bit, out_bit, count - entered, count - left)
                  for instance, out_bit, left, in_bit, entered in reversed(crossings)]
        return Chain(port, elements, inversions % 2, blocks)


def shift_offsets(elements):
    """Cycles from scan_in to each element, as seen by a strobe just before a rising clk edge.

    The elements are (kind, edge) pairs in shift order. The token driven
    before rising edge k is k. At every clock event the flops whose edge it
    is take the value they saw before the event, then the open latches pass
    their input on. A chain of rising-edge flops needs no simulation.
    """
    if all(kind == "flop" and edge == 0 for kind, edge in elements):
        return list(range(1, len(elements) + 1))
    values = [None] * len(elements)

    def settle(clock, source):
        for index, (kind, edge) in enumerate(elements):
            if kind == "latch" and clock == edge:
                values[index] = source if index == 0 else values[index - 1]

    offsets = [set() for _ in elements]
    for half in range(4 * len(elements) + 16):
        clock = 1 - half % 2
        token = half // 2
        before = [token] + values[:-1]
        for index, (kind, edge) in enumerate(elements):
            if kind == "flop" and clock != edge:
                values[index] = before[index]
        settle(clock, token)
        if clock == 0:
            settle(clock, token + 1)
            for index, value in enumerate(values):
                if value is not None:
                    offsets[index].add(token + 1 - value)
    if any(len(found) != 1 for found in offsets):
        raise SystemExit("scan_trace: no steady shift offset for every element")
    return [found.pop() for found in offsets]


def sha256(file_name):
    digest = hashlib.sha256()
    with open(file_name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Chain definition files

HEADER = """\
# format: {format}
# design: {design}
{netlists}# Lines:
#   chain <n> in <port>[<bit>] out <port>[<bit>] flops <count> latches <count> parity <0|1> shift <cycles> clocks <list>
#     One line for each chain, followed by its elements in shift order, scan_in first.
#     parity 1: scan_out gives the inverse of the scan_in bit.
#     shift: cycles from a bit at scan_in to scan_out, with scan_out strobed before the rising edge of clk
#     ("-" where the chain passes a block).
#     clocks: <clock>:<edge>:<flops> for each clock and edge of the chain's flops ("-" for none).
#   flop <position> <instance> <clock> <rise|fall> <invert>
#     Scan flop, position 0 nearest scan_in. <clock> is the clock port its clock pin traces back to
#     in function, and the edge is the one it captures on, of that clock and of clk in scan mode.
#     After a load it holds the scan_in bit, inverted where <invert> is 1 (QN gives the inverse).
#   latch <flops ahead> <instance> <clock> <low|high> <invert>
#     Lockup latch behind as many flops of the chain, transparent while clk is at that level.
#   block <flops ahead> <instance> <in bit> <out bit>
#     The chain passes the block from its scan_in[<in bit>] to its scan_out[<out bit>].
# Instance names are those of the final netlist, without the Verilog escape,
# joined by "/" below the design's top.
"""


def clock_summary(elements):
    counts = collections.Counter((element.domain, element.edge) for element in elements if element.kind == "flop")
    if not counts:
        return "-"
    return ",".join(f"{domain}:{'fall' if edge else 'rise'}:{count}" for (domain, edge), count in sorted(counts.items()))


def format_chain(chain, in_port, out_port, shift):
    elements = chain.elements
    flops = sum(1 for element in elements if element.kind == "flop")
    latches = len(elements) - flops
    lines = [f"chain {chain.port} in {in_port} out {out_port} flops {flops} latches {latches} "
             f"parity {chain.parity} shift {shift} clocks {clock_summary(elements)}"]
    ahead = 0
    starts = {block.first: block for block in chain.blocks}
    for index, element in enumerate(elements + [None]):
        if index in starts:
            block = starts[index]
            lines.append(f"block {ahead} {block.instance} {block.in_bit} {block.out_bit}")
        if element is None:
            break
        if element.kind == "flop":
            edge = "fall" if element.edge else "rise"
            lines.append(f"flop {ahead} {path(element)} {element.domain} {edge} {element.invert}")
            ahead += 1
        else:
            level = "high" if element.edge else "low"
            lines.append(f"latch {ahead} {path(element)} {element.domain} {level} {element.invert}")
    return lines


def write_definitions(file_name, title, design, netlists, records):
    """Write the file only when its text changes, so that its users are not rebuilt."""
    listed = "".join(f"# netlist: {module} {name} sha256 {sha256(name)}\n" for module, name in netlists)
    text = title + HEADER.format(format=FORMAT, design=design, netlists=listed)
    for lines in records:
        text += "\n".join(lines) + "\n"
    if os.path.exists(file_name):
        with open(file_name) as handle:
            if handle.read() == text:
                return False
    os.makedirs(os.path.dirname(os.path.abspath(file_name)), exist_ok=True)
    with open(file_name + ".new", "w") as handle:
        handle.write(text)
    os.replace(file_name + ".new", file_name)
    return True


class Definition:
    """One chain of a definition file."""

    def __init__(self, port, fields):
        self.port = port
        self.fields = fields
        self.elements = []
        self.blocks = []


def read_definitions(file_name):
    """Return ({netlist module: sha256}, {chain: Definition}) and fail on any line it cannot read."""
    netlists = {}
    chains = {}
    chain = None
    seen_format = False
    with open(file_name) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{file_name}:{number}"
            if not words:
                continue
            try:
                if words[0] == "#":
                    if words[1:2] == ["format:"]:
                        if " ".join(words[2:]) != FORMAT:
                            raise ValueError(f"format {' '.join(words[2:])}, not {FORMAT}")
                        seen_format = True
                    elif words[1:2] == ["netlist:"]:
                        netlists[words[2]] = words[5]
                    continue
                if words[0] == "chain":
                    fields = dict(zip(words[2::2], words[3::2]))
                    chain = Definition(int(words[1]), fields)
                    if len(words) != 16 or chain.port in chains:
                        raise ValueError("malformed or repeated chain line")
                    chains[chain.port] = chain
                elif words[0] in ("flop", "latch") and chain is not None and len(words) == 6:
                    edge = {"rise": 0, "fall": 1, "low": 0, "high": 1}[words[4]]
                    scope, _, name = words[2].rpartition("/")
                    chain.elements.append(Element(words[0], scope, name, None, edge, words[3], int(words[5])))
                elif words[0] == "block" and chain is not None and len(words) == 5:
                    chain.blocks.append((int(words[1]), words[2], int(words[3]), int(words[4])))
                else:
                    raise ValueError("unknown line")
            except (ValueError, KeyError, IndexError) as error:
                raise SystemExit(f"scan_trace: {where}: cannot read '{line.strip()}' ({error})")
    if not seen_format:
        raise SystemExit(f"scan_trace: {file_name}: no format line")
    for chain in chains.values():
        flops = sum(1 for element in chain.elements if element.kind == "flop")
        if flops != int(chain.fields["flops"]) or len(chain.elements) - flops != int(chain.fields["latches"]):
            raise SystemExit(f"scan_trace: {file_name}: chain {chain.port} does not hold the elements it counts")
    return netlists, chains
