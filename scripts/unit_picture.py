# Placed top coloured by unit

import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingest", "Ingest", "#e6194b", ["u_ingest"]),
    ("tile", "Tile store", "#f58231", ["u_tile_store", "u_tile_sram"]),
    ("template", "Template store", "#ffe119", ["u_tmpl_store", "u_tmpl_sram"]),
    ("sequencer", "Sequencer", "#3cb44b", ["u_sequencer"]),
    ("fit", "Fit", "#4363d8", ["u_fit"]),
    ("registers", "Registers", "#911eb4", ["u_regs"]),
    ("host", "Host port", "#f032e6", ["u_host_port", "u_host_reset_sync"]),
    ("result", "Result", "#42d4f4", ["u_result"]),
    ("spare", "Spare cells", "#000000", ["spare"]),
    ("clock", "Clock tree", "#505050", []),
    ("other", "Not attributed", "#c8c8c8", []),
]
PREFIXES = sorted(((prefix, key) for key, _, _, prefixes in UNITS for prefix in prefixes), key=lambda item: -len(item[0]))
PHYSICAL = re.compile(r"__(fill|tap|decap|diode|conb)")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf)")
LARGEST_NET = 40
CELL_MARGIN = 0.4


def unit_of(name):
    name = name.replace("\\", "")
    for prefix, key in PREFIXES:
        if name.startswith(prefix):
            rest = name[len(prefix):]
            if not rest or rest[0] in "./[_" and (rest[0] != "_" or key == "spare") \
                    or (prefix.endswith("sram") and rest[0].isdigit()):
                return key
    return None


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    components = {}
    pins = {}
    nets = []
    pin = None
    die = None
    scale = 1000.0
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[i]) / scale for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                at = words.index("(")
                components[words[1]] = (words[2], float(words[at + 1]) / scale, float(words[at + 2]) / scale,
                                        words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                elif pin and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    pins[pin] = (float(words[3]) / scale, float(words[4]) / scale)
                    pin = None
            elif section == "NETS":
                if words[0] == "-":
                    net = [words[1], []]
                    nets.append(net)
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        net[1].append(words[index + 1])
    return die, components, pins, nets


# Label every logic cell with its unit
# Synthesis keeps the unit in the names of registers and of some nets only, so every other cell takes the
# unit that most of its neighbours on small nets have. Buffers added by the layout are attributed the same way.
def attribute(components, nets, classes):
    units = {}
    for name, (macro, _, _, _) in components.items():
        if classes.get(macro) != "CORE" or PHYSICAL.search(macro) and unit_of(name) != "spare":
            continue
        if CLOCK_CELL.search(macro) or name.startswith(("clkbuf", "clkload", "top_cts")):
            units[name] = "clock"
        else:
            units[name] = unit_of(name)

    # Take the unit of a named net for every unnamed cell on it
    neighbours = collections.defaultdict(list)
    votes = collections.defaultdict(collections.Counter)
    for name, members in nets:
        members = [member for member in members if member in units]
        net_unit = unit_of(name)
        if net_unit:
            for member in members:
                if units[member] is None:
                    votes[member][net_unit] += 1
        if len(members) <= LARGEST_NET:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    for name, counter in votes.items():
        units[name] = counter.most_common(1)[0][0]

    # Spread the units through small nets, one ring of cells a round
    for _ in range(50):
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            counter = collections.Counter(units[other] for other in neighbours[name]
                                          if units[other] not in (None, "clock"))
            if counter:
                found[name] = counter.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
    return {name: unit or "other" for name, unit in units.items()}


def box_of(size, x, y, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def arrow(start, end, width):
    length = (end - start).length()
    head = min(width * 2.5, length / 2)
    outline = [db.DPoint(0, -width / 2), db.DPoint(length - head, -width / 2), db.DPoint(length - head, -width * 1.5),
             db.DPoint(length, 0), db.DPoint(length - head, width * 1.5), db.DPoint(length - head, width / 2),
             db.DPoint(0, width / 2)]
    angle = math.degrees(math.atan2(end.y - start.y, end.x - start.x))
    return db.DPolygon(outline).transformed(db.DCplxTrans(1, angle, False, start.x, start.y))


# Find the data flow from the macros and the port groups
def data_flow(macros, pins, die):
    flows = []
    width = die.width() / 120
    swath = [y for name, (x, y) in pins.items() if name.startswith("swath_")]
    result = [y for name, (x, y) in pins.items() if name.startswith("result_")]
    tiles = sorted((box for name, box, _ in macros if name.startswith("u_tile_sram")), key=lambda box: box.bottom)
    if swath and tiles:
        y = sum(swath) / len(swath)
        flows.append(arrow(db.DPoint(die.left - 6 * width, y), db.DPoint(tiles[0].left + 8 * width, y), width))

    # A read channel lies between an SRAM whose read port faces north and one above it that faces south
    for column in ("u_tile_sram", "u_tmpl_sram"):
        stack = sorted(((box, orient) for name, box, orient in macros if name.startswith(column)),
                       key=lambda item: item[0].bottom)
        for (lower, lower_orient), (upper, upper_orient) in zip(stack, stack[1:]):
            if lower_orient == "N" and upper_orient == "FS":
                y = (lower.top + upper.bottom) / 2
                flows.append(arrow(db.DPoint(lower.right - 12 * width, y), db.DPoint(lower.right + 12 * width, y), width))

    lanes = sorted((box for name, box, _ in macros if name.startswith("u_lane")), key=lambda box: box.bottom)
    for lane in lanes:
        y = lane.center().y
        flows.append(arrow(db.DPoint(lane.left - 14 * width, y), db.DPoint(lane.left + 4 * width, y), width))
    if result:
        y = sum(result) / len(result)
        flows.append(arrow(db.DPoint(lanes[0].left - 14 * width, y), db.DPoint(die.right + 6 * width, y), width))
    return flows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--macros", type=int, default=10)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    print(f"picture: read {len(sizes)} cells from {len(args.lef)} LEFs")
    die, components, pins, nets = read_def(args.def_file)
    print(f"picture: read {len(components)} components, {len(pins)} pins and {len(nets)} nets from {args.def_file}")
    missing = sorted({macro for macro, _, _, _ in components.values() if macro not in sizes})
    if missing:
        sys.exit(f"picture: FAIL, no LEF size for {', '.join(missing[:5])}")
    units = attribute(components, nets, classes)
    counts = collections.Counter(units.values())
    for key, title, _, _ in UNITS:
        print(f"picture: {title:16s} {counts[key]:6d} cells")
    if counts["other"] > 0.1 * len(units):
        sys.exit(f"picture: FAIL, {counts['other']} of {len(units)} cells are in no unit")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("luffing_apl")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    flow_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    # Draw the die, the cells and the macros
    die_box = db.DBox(*die)
    top.shapes(outline).insert(die_box)
    macros = []
    for name, (macro, x, y, orient) in components.items():
        box = box_of(sizes[macro], x, y, orient)
        if classes.get(macro) == "BLOCK":
            macros.append((name.replace("\\", ""), box, orient))
            top.shapes(macro_layer).insert(box)
        elif name in units:
            top.shapes(layers[units[name]]).insert(box.enlarged(CELL_MARGIN, CELL_MARGIN))
    if len(macros) != args.macros:
        sys.exit(f"picture: FAIL, found {len(macros)} macros, expected {args.macros}")
    text_size = die_box.height() / 55

    def label(text, position, size, horizontal=db.HAlign.HAlignCenter):
        text = db.DText(text, db.DTrans(position))
        text.size = size
        text.halign = horizontal
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    for name, box, _ in macros:
        label(re.sub(r"\.u_macro$", "", name), db.DPoint(box.left + text_size * 0.4, box.bottom + text_size),
              text_size, db.HAlign.HAlignLeft)

    # Draw the data flow and name the port groups
    flows = data_flow(macros, pins, die_box)
    for polygon in flows:
        top.shapes(flow_layer).insert(polygon)
    print(f"picture: {len(flows)} data flow arrows")
    for prefix, text, side in (("swath_", "swath in", "west"), ("result_", "result out", "east")):
        ys = [y for name, (x, y) in pins.items() if name.startswith(prefix)]
        if ys:
            y = sum(ys) / len(ys) + text_size * 1.4
            x = die_box.left - text_size * 0.3 if side == "west" else die_box.right + text_size * 0.3
            label(text, db.DPoint(x, y), text_size * 0.8,
                  db.HAlign.HAlignRight if side == "west" else db.HAlign.HAlignLeft)

    # Draw the legend east of the die
    legend_x = die_box.right + die_box.width() * 0.14
    step = die_box.height() / 22
    legend_y = die_box.top - step
    entries = [(layers[key], f"{text} ({counts[key]} cells)") for key, text, _, _ in UNITS]
    entries += [(macro_layer, "Lane or SRAM"), (flow_layer, "Data flow")]
    for layer, text in entries:
        swatch = db.DBox(legend_x, legend_y, legend_x + step * 0.8, legend_y + step * 0.6)
        if layer == flow_layer:
            top.shapes(layer).insert(arrow(db.DPoint(swatch.left, swatch.center().y),
                                           db.DPoint(swatch.right, swatch.center().y), swatch.height() / 3))
        else:
            top.shapes(layer).insert(swatch)
        label(text, db.DPoint(legend_x + step * 0.95, legend_y + step * 0.3), text_size * 0.85, db.HAlign.HAlignLeft)
        legend_y -= step
    legend_right = legend_x + die_box.width() * 0.48

    # Render with solid fills
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("markers-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(text_size))
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer_index, fill, frame, width=1, pattern=0):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show(outline, "#ffffff", "#404040", pattern=1)
    for key, _, colour, _ in UNITS:
        show(layers[key], colour, colour)
    show(macro_layer, "#ececec", "#202020", width=2)
    show(flow_layer, "#000000", "#ffffff")
    show(text_layer, "#000000", "#000000")
    view.max_hier()

    target = db.DBox(die_box.left - die_box.width() * 0.12, die_box.bottom, legend_right, die_box.top).enlarged(20, 20)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 2, 3, 0, target, False)
    print(f"picture: wrote {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
