#!/usr/bin/env python3
"""Scan links of the top against the lane column, from the routed DEF."""

import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r"__(sdf|sedf)")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "HI", "LO"}
TIE = re.compile(r"__conb")


class Unparsed(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path, errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unparsed("no UNITS DISTANCE MICRONS line")
    dbu = float(units.group(1))

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise Unparsed("no COMPONENTS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[words[1]] = (words[2], place and (int(place.group(1)), int(place.group(2)), place.group(3)))

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise Unparsed("no PINS section")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[words[1]] = direction.group(1) if direction else "INOUT"

    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise Unparsed("no NETS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        head = re.split(r"\n\s*\+", statement, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = {"connections": connections, "segments": wire_segments(statement)}
    return dbu, components, pins, nets


def wire_segments(statement):
    segments = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        words = re.sub(r"\+ \w+.*", "", part, flags=re.S).replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if words[index - 1] not in ("RECT", "VIRTUAL") and len(values) >= 2:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the sizes of the lane and the cells")
    parser.add_argument("--lane-master", required=True)
    parser.add_argument("--margin", type=float, default=5.0, help="depth into a lane that counts, um")
    parser.add_argument("--max-crossings", type=int, default=0)
    args = parser.parse_args()

    try:
        dbu, components, pins, nets = read_def(args.def_path)
    except (OSError, Unparsed) as error:
        print(f"scan links: FAIL  cannot read {args.def_path}: {error}")
        return 1
    sizes = lef_sizes(args.lef)
    if args.lane_master not in sizes:
        print(f"scan links: FAIL  no SIZE of {args.lane_master} in the LEFs")
        return 1

    # Lane outlines, shrunk by the margin so that a wire ending on a lane pin does not count
    width, height = (value * dbu for value in sizes[args.lane_master])
    margin = args.margin * dbu
    lanes = {}
    for name, (master, place) in components.items():
        if master != args.lane_master:
            continue
        if place is None:
            print(f"scan links: FAIL  lane {name} is not placed")
            return 1
        x, y, orient = place
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        lanes[name] = (x + margin, y + margin, x + w - margin, y + h - margin)
    if len(lanes) == 0:
        print(f"scan links: FAIL  no {args.lane_master} in the layout")
        return 1
    print(f"scan links: {len(lanes)} lanes, {len(components)} components, {len(nets)} nets read")

    # Net of each instance pin, and the driver of each net
    net_of = {}
    driver = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                if pins.get(pin) == "INPUT":
                    driver[name] = (inst, pin)
            elif inst in lanes:
                if pin.startswith("scan_out"):
                    driver[name] = (inst, pin)
            elif pin in OUTPUT_PINS:
                driver[name] = (inst, pin)

    # Scan inputs: scan flip-flops' SCD, the lanes' scan_in pins and the scan_out ports
    sinks = []
    for (inst, pin), name in net_of.items():
        if inst == "PIN":
            if pin.startswith("scan_out"):
                sinks.append((f"port {pin}", name, (inst, pin)))
        elif inst in lanes:
            if pin.startswith("scan_in"):
                sinks.append((f"{inst}/{pin}", name, (inst, pin)))
        elif pin == "SCD" and SCAN_FLOP.search(components[inst][0]):
            sinks.append((f"{inst}/SCD", name, (inst, pin)))
    if not sinks:
        print("scan links: FAIL  no scan input found")
        return 1

    # Walk each link back through repeaters to the flip-flop, lane or port that drives it
    def crosses(segment):
        layer, (x0, y0), (x1, y1) = segment
        low_x, high_x = min(x0, x1), max(x0, x1)
        low_y, high_y = min(y0, y1), max(y0, y1)
        for lane, (a, b, c, d) in lanes.items():
            if high_x > a and low_x < c and high_y > b and low_y < d:
                return lane, layer
        return None

    # Place of an instance pin or port, as the centre of its instance or the port's first point
    port_places = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", open(args.def_path, errors="replace").read(), re.S)
    for statement in section.group(1).split(";"):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if len(words) >= 2 and words[0] == "-" and place:
            port_places[words[1]] = (int(place.group(1)), int(place.group(2)))

    def box_of(inst, pin):
        if inst == "PIN":
            point = port_places.get(pin)
            return point and (point[0], point[1], point[0], point[1])
        master, place = components[inst]
        if place is None or master not in sizes:
            return None
        w, h = (value * dbu for value in sizes[master])
        if place[2] in ("E", "W", "FE", "FW"):
            w, h = h, w
        return place[0], place[1], place[0] + w, place[1] + h

    def hop_segments(segments, start_box, end_box):
        # Segments of the routed tree between two pins: points joined by wires or stacked vias, from the point
        # nearest to one pin's cell to the point nearest to the other's
        graph = collections.defaultdict(list)
        for segment in segments:
            layer, a, b = segment
            graph[a].append((b, segment))
            graph[b].append((a, segment))
        if not graph:
            return None

        def nearest(box):
            def gap(point):
                dx = max(box[0] - point[0], 0, point[0] - box[2])
                dy = max(box[1] - point[1], 0, point[1] - box[3])
                return dx + dy
            return min(graph, key=gap)

        start, end = nearest(start_box), nearest(end_box)
        previous = {start: None}
        queue = collections.deque([start])
        while queue:
            point = queue.popleft()
            if point == end:
                break
            for other, segment in graph[point]:
                if other not in previous:
                    previous[other] = (point, segment)
                    queue.append(other)
        if end not in previous:
            return None
        path = []
        point = end
        while previous[point] is not None:
            point, segment = previous[point]
            path.append(segment)
        return path

    column_west = min(box[0] for box in lanes.values()) - margin
    column_east = max(box[2] for box in lanes.values()) + margin
    across = 0
    crossing = []
    tied = 0
    longest = (0.0, "")
    unrouted = 0
    for sink, name, hop in sorted(sinks):
        sink_pin = hop
        length = 0.0
        over = None
        hops = 0
        source = None
        while True:
            hops += 1
            if hops > 64 or name not in nets:
                print(f"scan links: FAIL  {sink} has no driver within 64 nets")
                return 1
            if not nets[name]["segments"]:
                unrouted += 1
            if name not in driver:
                print(f"scan links: FAIL  net {name} of {sink} has no driver")
                return 1
            inst, pin = driver[name]

            # A net that carries the scan data alone counts with its routed wires. A net that also feeds the
            # function counts with the box between its driver and this hop's sink, since its other wires do
            # not carry the chain.
            if len(nets[name]["connections"]) == 2:
                path = nets[name]["segments"]
            else:
                start, end = box_of(inst, pin), box_of(*hop)
                if start is None or end is None:
                    print(f"scan links: FAIL  no place for the ends of net {name} of {sink}")
                    return 1
                path = hop_segments(nets[name]["segments"], start, end)
                if path is None:
                    print(f"scan links: FAIL  net {name} of {sink} has no routed path between its two pins")
                    return 1
            for segment in path:
                layer, (x0, y0), (x1, y1) = segment
                length += (abs(x1 - x0) + abs(y1 - y0)) / dbu
                over = over or crosses(segment)
            if inst != "PIN" and inst not in lanes and REPEATER.search(components[inst][0]):
                upstream = net_of.get((inst, "A"))
                if upstream is None:
                    print(f"scan links: FAIL  repeater {inst} on {sink} has no input net")
                    return 1
                name = upstream
                hop = (inst, "A")
                continue
            source = f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"
            source_pin = (inst, pin)
            if inst != "PIN" and inst not in lanes and TIE.search(components[inst][0]):
                source = None
            break
        if source is None:
            tied += 1
            continue
        if length > longest[0]:
            longest = (length, f"{source} to {sink}")
        ends = [box_of(*source_pin), box_of(*sink_pin)]
        if None not in ends:
            sides = {"west" if (box[0] + box[2]) / 2 < column_west else "east" if (box[0] + box[2]) / 2 > column_east
                     else "inside" for box in ends}
            if sides == {"west", "east"}:
                across += 1
        if over:
            crossing.append((sink, source, over, length))
            print(f"scan links: FAIL  {source} to {sink} runs over {over[0]} on {over[1]}, {length:.1f} um")
    if unrouted:
        print(f"scan links: FAIL  {unrouted} nets of scan links have no routed wire")
        return 1

    print(f"scan links: {across} links join the two sides of the lane column, through a channel or over a lane")
    print(f"scan links: {len(sinks) - tied} links ({tied} tied scan inputs of cells on no chain), the longest {longest[0]:.1f} um ({longest[1]})")
    if len(crossing) > args.max_crossings:
        print(f"scan links: FAIL  {len(crossing)} links run over a lane")
        return 1
    print(f"scan links: pass  {len(crossing)} links run over a lane")
    return 0


if __name__ == "__main__":
    sys.exit(main())
