#!/usr/bin/env python3
"""Layout picture of a placed level"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Layer, fill colour and frame colour of each kind of object
KINDS = {
    "logic": (1, 0xb8b8b8, 0xb8b8b8),
    "buffer": (2, 0x7fbf7f, 0x7fbf7f),
    "flop": (3, 0x4a78c8, 0x4a78c8),
    "port_register": (4, 0xe0301e, 0xe0301e),
    "macro": (5, 0xf2b134, 0x8a5a00),
    "block": (6, 0xe8e8f4, 0x303060),
    "pin": (7, 0x000000, 0x000000),
    "die": (8, 0xffffff, 0x000000),
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = {}
    pins = []
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                if re.search(r"\+ USE (POWER|GROUND)", text):
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pins.append((int(match.group(1)), int(match.group(2))))
            elif section == "NETS":
                nets.append(re.findall(r"\( (\S+) (\S+) \)", text))
    return units, die, components, pins, nets


def classify(master, sizes):
    if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
        return "macro"
    if master.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flop"
    if master.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffer"
    if master.startswith(("TAPCELL", "FILL", "DECAP")):
        return None
    return "logic"


def port_registers(components, nets, blocks):
    # Mark the flops whose Q or D pin is on a net to a hardened block, directly
    # or through up to two buffers or inverters
    flop_names = {name for name, entry in components.items() if entry[0].startswith("SDF")}
    buffer_names = {name for name, entry in components.items() if entry[0].startswith(("BUF", "INV", "HB"))}
    net_of = {}
    for index, connections in enumerate(nets):
        for instance, pin in connections:
            net_of[(instance, pin)] = index
    marked = set()
    frontier = {index for index, connections in enumerate(nets)
                if any(instance in blocks for instance, _pin in connections)}
    seen = set(frontier)
    for _level in range(3):
        following = set()
        for index in frontier:
            for instance, pin in nets[index]:
                if instance in flop_names and pin in ("D", "Q", "QN"):
                    marked.add(instance)
                elif instance in buffer_names:
                    other = net_of.get((instance, "Y" if pin == "A" else "A"))
                    if other is not None and other not in seen:
                        following.add(other)
        seen |= following
        frontier = following
    return marked


def instance_box(x, y, orient, size, units):
    width = round(size[0] * units)
    height = round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a small PNG")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the masters' sizes")
    parser.add_argument("--height", type=int, default=900, help="picture height in pixels")
    parser.add_argument("--max-kb", type=int, default=300)
    arguments = parser.parse_args()

    # Read the layout
    print(f"layout_picture: reading {arguments.def_file}")
    sizes = read_lef_sizes(arguments.lef)
    units, die, components, pins, nets = read_def(arguments.def_file)
    if die is None or not components:
        sys.exit(f"layout_picture: no die or no components in {arguments.def_file}")
    missing = sorted({entry[0] for entry in components.values()} - set(sizes))
    if missing:
        sys.exit(f"layout_picture: no LEF size for {', '.join(missing[:5])}")

    # Sort instances by kind
    blocks = {name for name, entry in components.items() if entry[0] in ("fme_engine",)}
    registers = port_registers(components, nets, blocks) if blocks else set()
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _fill, _frame) in KINDS.items()}
    counts = dict.fromkeys(KINDS, 0)
    for name, (master, x, y, orient) in components.items():
        kind = "block" if name in blocks else classify(master, sizes)
        if kind == "flop" and name in registers:
            kind = "port_register"
        if kind is None:
            continue
        top.shapes(layers[kind]).insert(instance_box(x, y, orient, sizes[master], units))
        counts[kind] += 1

    # Draw the die and the pins
    top.shapes(layers["die"]).insert(db.Box(*die))
    pin_size = round(0.8 * units)
    for x, y in pins:
        top.shapes(layers["pin"]).insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))
    counts["pin"] = len(pins)
    print("layout_picture: " + ", ".join(f"{kind} {count}" for kind, count in counts.items() if kind != "die"))

    # Render, blocks and die first so that cells draw over them
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind in ("die", "block", "macro", "logic", "buffer", "flop", "port_register", "pin"):
        number, fill, frame = KINDS[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.name = kind
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    height = arguments.height
    width = max(1, round(height * die_width / die_height))
    output = Path(arguments.png)
    output.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        raw = Path(scratch) / "picture.png"
        view.save_image_with_options(str(raw), width, height, 1, 1, 0, db.DBox(), False)
        output.write_bytes(raw.read_bytes())

    # Keep the picture small enough to commit
    size_kb = output.stat().st_size / 1024
    print(f"layout_picture: wrote {output} ({width} x {height} px, {size_kb:.0f} KB)")
    if size_kb > arguments.max_kb:
        sys.exit(f"layout_picture: {output} is over {arguments.max_kb} KB; use a smaller --height")


if __name__ == "__main__":
    main()
