# Wiring of a metal-only ECO on a routed DEF

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

HELD_LAYERS = {"met4", "via3", "via4", "met5"}
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class Failure(Exception):
    pass


# LEF: routing layers of each via, and pin shapes and sizes of each cell
def read_lefs(paths):
    vias, pins, sizes = {}, {}, {}
    for path in paths:
        block, macro, pin, layer = None, None, None, None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and macro is None:
                    block = words[1]
                    vias[block] = []
                elif words[0] == "MACRO":
                    macro, block = words[1], None
                elif block and words[0] == "LAYER" and words[1] in ROUTING_LAYERS:
                    vias[block].append(words[1])
                    vias[block].sort(key=ROUTING_LAYERS.index)
                elif block and words[0] == "END" and len(words) > 1 and words[1] == block:
                    block = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    pins.setdefault((macro, pin), []).append((layer, *map(float, words[1:5])))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return vias, pins, sizes


class Design:
    def __init__(self, path, vias):
        with open(path) as file:
            self.text = file.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.vias = dict(vias)
        for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", self.section("VIAS"), re.M):
            self.vias[match.group(1)] = [match.group(2), match.group(3)]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                 self.section("COMPONENTS"), re.M):
            self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                               match.group(5))
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        self.head, self.tail = self.text[:start], self.text[end:]
        header, *blocks = re.split(r"\n(?=\s*- )", self.text[start:end])
        self.nets_header = header
        self.order = []
        self.nets = {}
        for block in blocks:
            name = block.split()[1]
            self.order.append(name)
            self.nets[name] = block

    def section(self, name):
        start = self.text.find(f"\n{name} ")
        return "" if start < 0 else self.text[start:self.text.index(f"\nEND {name}", start)]

    def write(self, path):
        with open(path, "w") as file:
            file.write(self.head)
            file.write(self.nets_header)
            for name in self.order:
                file.write("\n" + self.nets[name])
            file.write(self.tail)

    # Split a net's text into connections, other attributes and routing statements
    def routing(self, name):
        block = self.nets[name]
        match = re.search(r"\+ ROUTED ", block)
        if not match:
            return block.rstrip().rstrip(";").rstrip(), []
        body = block[match.end():].rstrip().rstrip(";")
        tail = re.search(r"\n\s*\+ (?!ROUTED)", body)
        extra = ""
        if tail:
            body, extra = body[:tail.start()], body[tail.start():]
        statements = [statement.strip() for statement in re.split(r"\n\s*NEW ", body)]
        return block[:match.start()].rstrip() + extra, statements

    def set_routing(self, name, statements):
        head, _ = self.routing(name)
        if statements:
            routed = "\n      + ROUTED " + "\n      NEW ".join(statements)
        else:
            routed = ""
        self.nets[name] = head + routed + " ;"

    def connections(self, name):
        head, _ = self.routing(name)
        return re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])


# Elements of one routing statement: segments, vias and patches, with the layer of each
def elements(statement, vias):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    index = 1
    found = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            if len(values) > 2:
                raise Failure(f"point with an extension is not handled: {statement}")
            if last is not None:
                found.append(("segment", layer, last, point))
            last = point
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            found.append(("patch", layer, last, tuple(int(value) for value in words[index + 2:end])))
            index = end + 1
        elif word in ("TAPER", "VIRTUAL", "STYLE", "TAPERRULE", "MASK"):
            raise Failure(f"statement with {word} is not handled: {statement}")
        else:
            if word not in vias:
                raise Failure(f"unknown via {word} in: {statement}")
            bottom, top = vias[word][0], vias[word][-1]
            found.append(("via", word, last, bottom, top, layer))
            layer = top if layer == bottom else bottom
            index += 1
    return found


# Cut the stub of a pin that left a net: the pin's access and every wire that then leads nowhere
def cut_stub(design, net, instance, pin, lef_pins, sizes, vias):
    head, statements = design.routing(net)
    parsed = [elements(statement, vias) for statement in statements]

    def pin_boxes(inst, name):
        cell, x, y, orient = design.components[inst]
        width, height = (round(value * design.units) for value in sizes[cell])
        boxes = []
        for layer, x1, y1, x2, y2 in lef_pins.get((cell, name), []):
            corners = []
            for px, py in ((x1, y1), (x2, y2)):
                px, py = round(px * design.units), round(py * design.units)
                if orient in ("S", "FN"):
                    px = width - px
                if orient in ("S", "FS"):
                    py = height - py
                corners.append((x + px, y + py))
            (ax, ay), (bx, by) = corners
            boxes.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        if not boxes:
            raise Failure(f"no pin shape for {inst}/{name} ({cell})")
        return boxes

    def inside(layer, point, boxes):
        return any(layer == box[0] and box[1] <= point[0] <= box[3] and box[2] <= point[1] <= box[4] for box in boxes)

    # Nodes on each layer, with segments split where another node lies on them
    nodes = collections.defaultdict(set)
    for items in parsed:
        for element in items:
            if element[0] == "segment":
                nodes[element[1]].update((element[2], element[3]))
            elif element[0] == "via":
                nodes[element[3]].add(element[2])
                nodes[element[4]].add(element[2])
    edges = []
    owner = []
    for position, items in enumerate(parsed):
        for item, element in enumerate(items):
            if element[0] == "segment":
                layer, (ax, ay), (bx, by) = element[1:]
                cuts = sorted({(x, y) for x, y in nodes[layer]
                               if min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by)
                               and (ax == bx == x or ay == by == y)},
                              key=lambda p: abs(p[0] - ax) + abs(p[1] - ay))
                for start, end in zip(cuts, cuts[1:]):
                    edges.append(((layer, start), (layer, end), ("segment", layer, start, end)))
                    owner.append((position, item))
            elif element[0] == "via":
                _, name, point, bottom, top, written = element
                edges.append(((bottom, point), (top, point), element))
                owner.append((position, item))
    removed = set()
    incident = collections.defaultdict(set)
    for index, (a, b, _) in enumerate(edges):
        incident[a].add(index)
        incident[b].add(index)

    # Anchor the remaining pins, then remove the moved pin's access and prune what hangs from it
    keep = []
    for inst, name in design.connections(net):
        if (inst, name) != (instance, pin) and inst in design.components:
            keep.extend(pin_boxes(inst, name))
    gone = pin_boxes(instance, pin)
    starts = [node for node in incident if inside(node[0], node[1], gone)]
    if not starts:
        raise Failure(f"no wire of {net} reaches {instance}/{pin}")
    queue = []
    for node in starts:
        for index in incident[node]:
            removed.add(index)
            a, b, _ = edges[index]
            queue.append(b if a == node else a)
    while queue:
        node = queue.pop()
        live = [index for index in incident[node] if index not in removed]
        if len(live) == 1 and not inside(node[0], node[1], keep):
            removed.add(live[0])
            a, b, _ = edges[live[0]]
            queue.append(b if a == node else a)

    # Write the untouched statements as they were, the others element by element
    kept_statements = []
    touched = {owner[index][0] for index in removed}
    for position, statement in enumerate(statements):
        if position not in touched:
            kept_statements.append(statement)
            continue
        for index, (a, b, element) in enumerate(edges):
            if owner[index][0] != position or index in removed:
                continue
            if element[0] == "segment":
                _, layer, (ax, ay), (bx, by) = element
                kept_statements.append(f"{layer} ( {ax} {ay} ) ( {bx} {by} )")
            else:
                _, name, (x, y), bottom, top, written = element
                kept_statements.append(f"{written} ( {x} {y} ) {name}")
        for element in parsed[position]:
            if element[0] == "patch":
                _, layer, (x, y), offsets = element
                anchor_live = any(i not in removed for i in incident.get((layer, (x, y)), ()))
                if anchor_live:
                    kept_statements.append(f"{layer} ( {x} {y} ) RECT ( {' '.join(map(str, offsets))} )")
    design.set_routing(net, kept_statements)
    layers = set()
    for index in removed:
        element = edges[index][2]
        layers.update([element[1]] if element[0] == "segment" else design.vias[element[1]])
    return len(removed), sorted(layers)


# Old elements of a net that the routed wire no longer has: a segment must lie within the routed segments
# on its line, and a via or patch must stand as it was
def uncovered(existing, statements, vias):
    lines = collections.defaultdict(list)
    others = set()
    for statement in statements:
        for item in elements(statement, vias):
            if item[0] == "segment":
                _, layer, (ax, ay), (bx, by) = item
                key = (layer, "x", ax) if ax == bx else (layer, "y", ay)
                span = (min(ay, by), max(ay, by)) if ax == bx else (min(ax, bx), max(ax, bx))
                lines[key].append(span)
            else:
                others.add(item)
    lost = []
    for statement in existing:
        for item in elements(statement, vias):
            if item[0] == "segment":
                _, layer, (ax, ay), (bx, by) = item
                key = (layer, "x", ax) if ax == bx else (layer, "y", ay)
                low, high = (min(ay, by), max(ay, by)) if ax == bx else (min(ax, bx), max(ax, bx))
                for start, end in sorted(lines[key]):
                    if start <= low <= end:
                        low = max(low, end)
                if low < high:
                    lost.append(statement)
                    break
            elif item not in others:
                lost.append(statement)
                break
    return lost


# Leave out the vias of a branch that stand where the net already has one, as where a branch ends on the
# access of an old pin: two cuts on one spot count as a short
def drop_repeated_vias(existing, statements, vias):
    placed = set()
    for statement in existing:
        for element in elements(statement, vias):
            if element[0] == "via":
                placed.add((element[2], element[3], element[4]))
    kept = []
    for statement in statements:
        items = elements(statement, vias)
        if not any(item[0] == "via" and (item[2], item[3], item[4]) in placed for item in items):
            kept.append(statement)
            continue
        for item in items:
            if item[0] == "segment":
                _, layer, (ax, ay), (bx, by) = item
                kept.append(f"{layer} ( {ax} {ay} ) ( {bx} {by} )")
            elif item[0] == "via" and (item[2], item[3], item[4]) not in placed:
                _, name, (x, y), bottom, top, written = item
                kept.append(f"{written} ( {x} {y} ) {name}")
            elif item[0] == "patch":
                _, layer, (x, y), offsets = item
                kept.append(f"{layer} ( {x} {y} ) RECT ( {' '.join(map(str, offsets))} )")
    return kept


def statement_layers(statement, vias):
    layers = set()
    for element in elements(statement, vias):
        if element[0] in ("segment", "patch", "point"):
            layers.add(element[1])
        elif element[0] == "via":
            layers.update(vias[element[1]])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF from the ECO's netlist edit")
    parser.add_argument("--nets", required=True, help="new nets, branches and moved pins of the edit")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--router", required=True, help="command that runs the route script")
    parser.add_argument("--route-script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="DEF with the ECO's wiring")
    parser.add_argument("--record", required=True, help="table of the touched nets")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    try:
        vias, lef_pins, sizes = read_lefs(options.lef)
        design = Design(options.def_file, vias)
        new, branches, moved = [], [], []
        with open(options.nets) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "new":
                    new.append(words[1])
                elif words[0] == "branch":
                    branches.append((words[1], words[2:]))
                elif words[0] == "moved":
                    moved.append(tuple(words[1:4]))
                else:
                    raise Failure(f"unread line in {options.nets}: {line.strip()}")
        base_layers = {}
        for net in {entry[0] for entry in moved} | {name for name, _ in branches}:
            layers = set()
            for statement in design.routing(net)[1]:
                layers |= statement_layers(statement, design.vias)
            base_layers[net] = layers

        # Cut the stub of every pin that left its net. A spare's tie net runs as a met1 comb over the pins
        # that it ties, so a used spare's pins stay covered once a stub is cut: the tie nets of used spares,
        # which lie on li1 to met2, are taken up whole and routed again after every other ECO net.
        cuts = collections.defaultdict(list)
        retied = sorted({net for net, _, _ in moved if re.fullmatch(r"spare_\w+_tie_lo", net)})
        for net in retied:
            if base_layers[net] - {"li1", "met1", "met2", "met3"}:
                raise Failure(f"tie net {net} lies on {sorted(base_layers[net])}, above met3")
            design.set_routing(net, [])
            cuts[net].append("taken up, routed again")
            print(f"eco wires: took up {net} ({', '.join(sorted(base_layers[net]))}) to route it again")
        for net, instance, pin in moved:
            if net in retied:
                continue
            count, layers = cut_stub(design, net, instance, pin, lef_pins, sizes, design.vias)
            cuts[net].append(f"{instance}/{pin}: {count} pieces on {', '.join(layers)}")
            print(f"eco wires: cut {count} pieces of {net} on {', '.join(layers)} at {instance}/{pin}")
            if set(layers) & HELD_LAYERS:
                raise Failure(f"the stub of {instance}/{pin} on {net} lies on a held layer: {layers}")

        # Route every ECO net in one session, so that each pin's access is shared out among them all
        passes = [("eco", [f"route {net}" for net in new + retied]
                   + [f"branch {net} {' '.join(pins)}" for net, pins in branches],
                   new + retied + [net for net, _ in branches])]
        added = collections.defaultdict(list)
        moved_by_router = {}
        for name, spec, nets in passes:
            current = os.path.join(options.work, f"{name}_in.def")
            design.write(current)
            with open(os.path.join(options.work, f"{name}.nets"), "w") as file:
                file.write("\n".join(spec) + "\n")
            out = os.path.join(options.work, name)
            os.makedirs(out, exist_ok=True)
            environment = dict(os.environ, ECO_DEF=current, ECO_NETS=os.path.join(options.work, f"{name}.nets"),
                               ECO_OUT=out)
            log = os.path.join(options.work, f"{name}.log")
            print(f"eco wires: pass {name}: {' '.join(nets)}", flush=True)
            with open(log, "w") as file:
                status = subprocess.call(shlex.split(options.router) + [options.route_script], env=environment,
                                         stdout=file, stderr=subprocess.STDOUT)
            if status != 0:
                raise Failure(f"pass {name} failed, see {log}")
            drc = os.path.join(out, "eco_route_drc.rpt")
            if not os.path.exists(drc) or os.path.getsize(drc) > 0:
                raise Failure(f"pass {name} left router violations or no report, see {drc}")
            routed = Design(os.path.join(out, "eco_route.def"), vias)
            for net in nets:
                _, statements = routed.routing(net)
                if not statements:
                    raise Failure(f"pass {name} left {net} unrouted")
                layers = set()
                for statement in statements:
                    layers |= statement_layers(statement, design.vias)
                if layers & HELD_LAYERS:
                    raise Failure(f"pass {name} routed {net} on a held layer: {sorted(layers & HELD_LAYERS)}")
                # Take the router's wire of a tapped net, which holds the old one, split where the branch
                # joins it, so that the joint is a real one. Put back any old shape that the router moved,
                # so that every old shape stays.
                _, existing = design.routing(net)
                lost = uncovered(existing, statements, design.vias)
                if lost:
                    print(f"eco wires: {net}: {len(lost)} old statements that the router moved are kept as they "
                          f"were, the first {lost[0]}")
                    moved_by_router[net] = len(lost)
                    statements = statements + drop_repeated_vias(statements, lost, design.vias)
                design.set_routing(net, statements)
                added[net] = [statement for statement in statements if statement not in existing]
                layers = set()
                for statement in added[net]:
                    layers |= statement_layers(statement, design.vias)
                print(f"eco wires: {net}: {len(statements)} statements, {len(added[net])} new, on "
                      f"{', '.join(sorted(layers))}")
        design.write(options.out)

        # Record every touched net with its base layers and what the ECO did to it
        with open(options.record, "w") as file:
            file.write("net kind base_layers change\n")
            for net in new:
                layers = set()
                for statement in added[net]:
                    layers |= statement_layers(statement, design.vias)
                file.write(f"{net} new - routed on {'/'.join(sorted(layers))}\n")
            for net, pins in branches:
                layers = set()
                for statement in added[net]:
                    layers |= statement_layers(statement, design.vias)
                kept = f", {moved_by_router[net]} old statements kept where the router moved them" \
                    if net in moved_by_router else ""
                file.write(f"{net} tapped {'/'.join(sorted(base_layers[net]))} branch to {' '.join(pins)} "
                           f"on {'/'.join(sorted(layers))}{kept}\n")
            for net in retied:
                layers = set()
                for statement in added[net]:
                    layers |= statement_layers(statement, design.vias)
                file.write(f"{net} tie {'/'.join(sorted(base_layers[net]))} routed again on {'/'.join(sorted(layers))}\n")
            for net, items in cuts.items():
                if net in retied:
                    continue
                file.write(f"{net} stub {'/'.join(sorted(base_layers.get(net, set())))} cut at {'; '.join(items)}\n")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"eco wires: FAIL  {error}")
        return 1
    print(f"eco wires: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
