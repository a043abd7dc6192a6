#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import os
import re
import sys
import tempfile
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "physical"))
from layout_survey import Report  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
HORIZONTAL_LAYERS = {"M2", "M4", "M6", "M8"}
VERTICAL_LAYERS = {"M3", "M5", "M7", "M9"}

# Targets of each level
TARGETS = {
    "fme_engine": {
        "aspect": 2.0,
        "start_utilization": 0.54,
        "placed_utilization": 0.70,
        "chains": 24,
        "chain_limit": 400,
        "chain_balance": 0.02,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "pin_edges": {"*": "east"},
        "bus_order": True,
        "pair_masters": {"fakeregfile_128x64": 8},
        "channel": 10.0,
        "halo": 1.0,
    },
    "fme_top": {
        "aspect": None,
        "start_utilization": 0.54,
        "placed_utilization": 0.70,
        "chains": 37,
        "chain_limit": 400,
        "chain_balance": 0.02,
        "max_routing_layer": "M7",
        "supply_pin_layer": None,
        "pin_edges": {"m_axi_*": "north", "*": "south"},
        "bus_order": False,
        "pair_masters": {"fakeram_256x128": 4},
        "channel": 10.0,
        "halo": 1.0,
    },
}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(paths):
    """Size, class and pin rectangles of every LEF macro."""
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = []
                elif name and pin and words[0] == "RECT":
                    macros[name]["pins"][pin].append(tuple(float(value) for value in words[1:5]))
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    """Die, components, pins and nets of a DEF file."""
    design = {"die": None, "units": 1000.0, "components": {}, "pins": {}, "nets": {}}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        while len(words) > 1 and words[0] == "END" and words[1] != "DESIGN":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            component = {"master": words[2], "location": None, "orient": None, "fixed": False}
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    index = words.index(keyword)
                    component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                    component["orient"] = words[index + 5]
                    component["fixed"] = keyword == "FIXED"
            design["components"][words[1]] = component
        elif section == "PINS":
            pin = {"net": words[words.index("NET") + 1] if "NET" in words else None, "layer": None,
                   "location": None, "special": "SPECIAL" in words}
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            for keyword in ("PLACED", "FIXED"):
                if keyword in words:
                    index = words.index(keyword)
                    pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            design["pins"][words[1]] = pin
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][words[1]] = [(instance, pin) for instance, pin in connections
                                        if not instance.startswith("-")]
    return design


def unescape(name):
    return name.replace("\\", "")


def component_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_edge_side(component, macro):
    """The side of the placed macro that carries its signal pins."""
    width, _ = macro["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin, rects in macro["pins"].items()
          for rect in rects if pin not in ("VDD", "VSS")]
    if not xs:
        return None
    west = sum(1 for x in xs if x < width / 2) > len(xs) / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def utilization(design, macros, halo, margin):
    die = design["die"]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    cell_area = 0.0
    blocked = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            continue
        width, height = macro["size"]
        if macro["class"] == "BLOCK":
            blocked += (width + 2 * halo) * (height + 2 * halo)
        else:
            cell_area += width * height
    return cell_area / (core_area - blocked)


def check_macros(report, design, macros, targets, settings):
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK"}
    report.check(bool(blocks), f"{len(blocks)} macros found")
    for name, component in sorted(blocks.items()):
        orient = component["orient"]
        report.check(orient in LEGAL_ORIENTS and component["fixed"],
                     f"macro {unescape(name)} fixed in {ORIENT_NAMES.get(orient, orient)}")

    # Facing pairs with a pin channel between them
    halo = float(settings.get("macro_halo", 0))
    report.check(halo >= targets["halo"], f"macro halo {halo} um, at least {targets['halo']} um")
    for master, count in targets["pair_masters"].items():
        members = sorted((component_box(component, macros), pin_edge_side(component, macros[master]), name)
                         for name, component in blocks.items() if component["master"] == master)
        report.check(len(members) == count, f"{len(members)} of {count} {master} placed")
        rows = defaultdict(list)
        for box, side, name in members:
            rows[round(box[1], 2)].append((box, side, name))
        for y, row in sorted(rows.items()):
            row.sort()
            report.check(len(row) % 2 == 0, f"{master} row at y {y:.2f} has {len(row)} macros, in whole pairs")
            if len(row) % 2:
                continue
            for first in range(0, len(row), 2):
                (west_box, west_side, west_name), (east_box, east_side, east_name) = row[first:first + 2]
                channel = east_box[0] - west_box[2]
                report.check(west_side == "east" and east_side == "west",
                             f"{unescape(west_name)} and {unescape(east_name)} face their pins into one channel")
                report.check(channel >= targets["channel"],
                             f"pin channel at y {y:.2f} is {channel:.2f} um, at least {targets['channel']} um")

    # Keep-outs around the macros
    inside = 0
    boxes = [component_box(component, macros) for component in blocks.values()]
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if name in blocks or macro is None or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = macro["size"]
        for box in boxes:
            if x + width > box[0] - halo + 1e-6 and x < box[2] + halo - 1e-6 and \
                    y + height > box[1] - halo + 1e-6 and y < box[3] + halo - 1e-6:
                inside += 1
                break
    report.check(inside == 0, f"{inside} standard cells inside the macro keep-outs")


def check_pins(report, design, targets, settings):
    die = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            report.check(False, f"pin {name} is placed")
            continue
        x, y = pin["location"]
        if x <= die[0] + 0.5:
            side = "west"
        elif x >= die[2] - 0.5:
            side = "east"
        elif y <= die[1] + 0.5:
            side = "south"
        elif y >= die[3] - 0.5:
            side = "north"
        else:
            side = "inside"
        sides[name] = (side, pin["layer"], y)
    wrong = []
    for name, (side, layer, _) in sides.items():
        wanted = next(edge for pattern, edge in targets["pin_edges"].items()
                      if re.fullmatch(pattern.replace("*", ".*"), name))
        layers = HORIZONTAL_LAYERS if side in ("east", "west") else VERTICAL_LAYERS
        if side != wanted or layer not in layers:
            wrong.append(f"{name} on {side} ({layer})")
    report.check(bool(sides) and not wrong,
                 f"{len(sides)} signal pins on their edges" + (": " + ", ".join(wrong[:5]) if wrong else ""))
    if targets["supply_pin_layer"]:
        layers = {pin["layer"] for name, pin in design["pins"].items() if name in ("VDD", "VSS")}
        report.check(settings.get("supply_pin_layer") == targets["supply_pin_layer"],
                     f"supply pins set on {settings.get('supply_pin_layer')}, target {targets['supply_pin_layer']}")
        report.check(layers <= {targets["supply_pin_layer"]} and bool(layers),
                     f"supply pins of the layout on {sorted(layers)}")
    if targets["bus_order"]:
        order = []
        with open(os.path.join(ROOT, "flow/spine_bus_order.txt")) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    order.append(line)
        bus_y = defaultdict(list)
        for name, (_, _, y) in sides.items():
            bus_y[re.sub(r"\[\d+\]$", "", name)].append(y)
        placed = [bus for bus in order if bus in bus_y]
        descending = all(min(bus_y[first]) > max(bus_y[second]) for first, second in zip(placed, placed[1:]))
        report.check(len(placed) == len(bus_y) and descending,
                     f"{len(placed)} buses in the spine bus order from north to south")


def next_scan_input(design, components, net_of, net):
    """The next flop whose SI the net reaches, through buffers and lockup latches."""
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop(0)
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design["nets"].get(current, []):
            master = components.get(instance, {}).get("master", "")
            if pin == "SI":
                return instance
            if pin == "A" and master.startswith(("BUF", "HB")):
                pending.append(net_of.get((instance, "Y")))
            elif pin == "D" and master.startswith("DLL"):
                pending.append(net_of.get((instance, "Q")))
    return None


def check_chains(report, design, targets):
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    lengths = {}
    bad_ends = []
    for name, net in pin_net.items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        length = 0
        current = net
        visited = set()
        last = None
        while current and current not in visited:
            visited.add(current)
            flop = next_scan_input(design, components, net_of, current)
            if flop is None:
                break
            length += 1
            last = flop
            current = net_of.get((flop, "QN"))
        if length:
            lengths[int(match.group(1))] = length
            if last and "sync_stage1" in last:
                bad_ends.append(unescape(last))
    if not lengths:
        report.check(False, "no scan chain found from any scan_in port")
        return
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths.values())
    report.check(len(lengths) == targets["chains"], f"{len(lengths)} chains, target {targets['chains']}")
    report.check(longest <= targets["chain_limit"], f"longest chain {longest} flops, limit {targets['chain_limit']}")
    report.check(longest <= mean * (1 + targets["chain_balance"]),
                 f"longest chain {longest} within {100 * targets['chain_balance']:.0f}% of the mean {mean:.1f}")
    report.check(not bad_ends, "no chain ends on a synchronizer's first stage" +
                 (": " + ", ".join(bad_ends) if bad_ends else ""))


def check_level(level, build, report):
    targets = TARGETS[level]
    settings = read_settings(os.path.join(ROOT, "flow", level, "setup.tcl"))
    lefs = [os.path.join(LEF_DIR, name) for name in os.listdir(LEF_DIR) if name.endswith(".lef")]
    lefs += [os.path.join(os.path.dirname(os.path.abspath(build)), "fme_engine", "views", "fme_engine.lef")]
    macros = read_lef_macros(lefs)

    # Flow settings
    report.check(settings.get("max_routing_layer") == targets["max_routing_layer"],
                 f"routing up to {settings.get('max_routing_layer')}, target {targets['max_routing_layer']}")

    # Floorplan as built
    floorplan = read_def(os.path.join(build, "2_floorplan.def"))
    die = floorplan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if targets["aspect"]:
        report.check(abs(height / width - targets["aspect"]) < 0.01 * targets["aspect"],
                     f"die {width:.2f} x {height:.2f} um, aspect {height / width:.3f}")
    margin = float(settings.get("core_margin", 0))
    start = utilization(floorplan, macros, float(settings.get("macro_halo", 0)), margin)
    report.check(start <= targets["start_utilization"] + 0.01,
                 f"start utilization {100 * start:.1f}%, target {100 * targets['start_utilization']:.0f}%")

    # Placed design
    placed = read_def(os.path.join(build, "3_place.def"))
    final = utilization(placed, macros, float(settings.get("macro_halo", 0)), margin)
    report.check(final <= targets["placed_utilization"],
                 f"placed utilization {100 * final:.1f}%, limit {100 * targets['placed_utilization']:.0f}%")
    check_macros(report, placed, macros, targets, settings)
    check_pins(report, placed, targets, settings)
    check_chains(report, placed, targets)


BAD_DEF = """VERSION 5.8 ;
DESIGN fme_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 71000 142000 ) ;
COMPONENTS 3 ;
- bank0 fakeregfile_128x64 + FIXED ( 1080 2160 ) W ;
- bank1 fakeregfile_128x64 + FIXED ( 3000 2160 ) N ;
- flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1500 2500 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 70000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED ( 71000 60000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 71000 59000 ) N ;
END PINS
NETS 2 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop0 QN ) ;
END NETS
END DESIGN
"""


def self_test():
    """Feed a layout with a rotated macro, a pin on the wrong edge and one short chain, and expect failure."""
    print("self-test: checking a known bad floorplan", flush=True)
    with tempfile.TemporaryDirectory() as folder:
        for name in ("2_floorplan.def", "3_place.def"):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(BAD_DEF)
        report = Report()
        check_level("fme_engine", folder, report)
    expected = ["fixed in R90", "signal pins on their edges", "chains, target"]
    missed = [text for text in expected if not any(text in failure for failure in report.failures)]
    if missed:
        print(f"self-test FAILED: the bad floorplan passed {missed}")
        return 1
    print(f"self-test passed: the bad floorplan was rejected with {len(report.failures)} failures")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=sorted(TARGETS))
    parser.add_argument("build", nargs="?", help="the level's build folder")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.level or not arguments.build:
        parser.error("give a level and its build folder")
    report = Report()
    for name in ("2_floorplan.def", "3_place.def"):
        if not os.path.exists(os.path.join(arguments.build, name)):
            print(f"FAIL {arguments.build}/{name} is missing")
            return 1
    check_level(arguments.level, arguments.build, report)
    print(f"{arguments.level}: {len(report.failures)} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
