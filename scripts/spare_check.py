# Spare cells in a final layout

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"__(fill|tap|decap)")


def read_lef_sizes(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs.setdefault(macro, set()).add(pin)
    return sizes, inputs


def read_components(path):
    components = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    raise ValueError(f"component not placed: {line.strip()}")
                components[words[1].replace("\\", "")] = (words[2], int(match.group(2)) / units,
                                                          int(match.group(3)) / units)
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets[current] = []
                if current is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        nets[current].append((instance.replace("\\", ""), pin))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final layout")
    parser.add_argument("--spares", required=True, help="list of the spare stage: cluster, name, cell")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--max-cells", type=int, help="most placed cells of the top, where a target gives one")
    parser.add_argument("--record", help="file for the figures")
    parser.add_argument("--unit", help="instance name of a unit whose cells need a cluster within --unit-max")
    parser.add_argument("--unit-max", type=float, help="largest distance in um from a cell of --unit to a cluster")
    options = parser.parse_args()

    try:
        listed = [line.split() for line in open(options.spares) if line.strip()]
        components, nets = read_components(options.def_file)
        sizes, inputs = read_lef_sizes(options.lef)
    except (OSError, ValueError) as error:
        print(f"spares: FAIL  not read: {error}")
        return 1
    if not listed or any(len(entry) != 3 for entry in listed):
        print(f"spares: FAIL  {options.spares} is empty or has a line that is not cluster, name, cell")
        return 1
    failures = 0
    missing = 0

    # Find every listed spare in the final layout, with its cell
    clusters = collections.defaultdict(list)
    for cluster, name, cell in listed:
        found = components.get(name)
        if found is None:
            print(f"spares: FAIL  {name} ({cell}) is not in the final layout")
            missing += 1
        elif found[0] != cell:
            print(f"spares: FAIL  {name} is {found[0]}, placed as {cell}")
            missing += 1
        else:
            clusters[cluster].append(found)
    extra = sorted(name for name in components if name.startswith("spare_")
                   and name not in {entry[1] for entry in listed})
    if extra:
        print(f"spares: FAIL  {len(extra)} spare names that the stage did not place: {' '.join(extra[:5])}")
        failures += 1
    failures += missing
    print(f"spares: {len(listed) - missing} of {len(listed)} spare cells of {len(set(entry[0] for entry in listed))} "
          f"clusters in the final layout")

    # List the spares that no longer sit on their cluster's tie net
    used = []
    pins_of = collections.defaultdict(set)
    for net, members in nets.items():
        for instance, pin in members:
            pins_of[instance].add(net)
    connected = collections.defaultdict(set)
    for net, members in nets.items():
        for instance, pin in members:
            connected[instance].add(pin)
    for cluster, name, cell in listed:
        if cell.endswith("conb_1"):
            continue
        if cell not in inputs:
            print(f"spares: FAIL  no input pins of {cell} in the LEF")
            failures += 1
            continue
        floating = sorted(inputs[cell] - connected.get(name, set()))
        if floating and name in components:
            print(f"spares: FAIL  {name} has inputs on no net: {' '.join(floating)}")
            failures += 1
        off_tie = [net for net in pins_of.get(name, ()) if net != f"spare_{cluster}_tie_lo"]
        if off_tie:
            used.append((name, cell, sorted(off_tie)))
    for name, cell, on in used:
        print(f"spares: used {name} ({cell.split('__')[-1]}) on {' '.join(on)}")
    print(f"spares: {len(used)} used")

    # Measure the distance from every cell of the top to the nearest cluster
    macros = [(name, cell, x, y) for name, (cell, x, y) in components.items() if cell in sizes
              and not cell.startswith("sky130_fd_sc_hd__")]
    srams = [(x, x + sizes[cell][0]) for _, cell, x, y in macros if cell.startswith("sky130_sram")]
    lanes = [x for _, cell, x, y in macros if not cell.startswith("sky130_sram")]
    if not srams or not lanes:
        print("spares: FAIL  no SRAM or lane macro in the layout to find the spine by")
        return 1
    spine = (max(east for _, east in srams), min(lanes))
    centres = {}
    for cluster, members in clusters.items():
        centres[cluster] = (sum(member[1] for member in members) / len(members),
                            sum(member[2] for member in members) / len(members))
    placed = 0
    farthest = {"inside": (0.0, None, None), "west of": (0.0, None, None), "east of": (0.0, None, None)}
    for name, (cell, x, y) in components.items():
        if not cell.startswith("sky130_fd_sc_hd__") or PHYSICAL.search(cell):
            continue
        placed += 1
        if name.startswith("spare_"):
            continue
        cluster, distance = min(((cluster, abs(x - cx) + abs(y - cy)) for cluster, (cx, cy) in centres.items()),
                                key=lambda item: item[1])
        where = "west of" if x < spine[0] else "inside" if x < spine[1] else "east of"
        if distance > farthest[where][0]:
            farthest[where] = (distance, name, cluster)
    unit = (0.0, None, None)
    unit_cells = 0
    if options.unit:
        for name, (cell, x, y) in components.items():
            if not name.startswith(options.unit + ".") or PHYSICAL.search(cell):
                continue
            unit_cells += 1
            cluster, distance = min(((cluster, abs(x - cx) + abs(y - cy)) for cluster, (cx, cy) in centres.items()),
                                    key=lambda item: item[1])
            if distance >= unit[0]:
                unit = (distance, name, cluster)
        if unit_cells == 0:
            print(f"spares: FAIL  no cell of {options.unit} in the layout")
            failures += 1
        else:
            print(f"spares: largest distance from a cell of {options.unit} ({unit_cells} cells): {unit[0]:.1f} um, "
                  f"from {unit[1]} to cluster {unit[2]}")
        if options.unit_max is not None and unit[0] > options.unit_max:
            print(f"spares: FAIL  {options.unit} has a cell {unit[0]:.1f} um from the nearest cluster, "
                  f"over {options.unit_max:.1f} um")
            failures += 1
    lines = [f"spine x {spine[0]:.1f} to {spine[1]:.1f} um"]
    for where, (distance, name, cluster) in farthest.items():
        lines.append(f"largest distance {where} the spine: {distance:.1f} um, from {name} to cluster {cluster}")
    for line in lines:
        print(f"spares: {line}")
    if options.max_cells is None:
        print(f"spares: {placed} placed cells of the top, spares included, no target")
    else:
        print(f"spares: {placed} placed cells of the top, spares included, at most {options.max_cells}")
    if options.max_cells is not None and placed > options.max_cells:
        print(f"spares: FAIL  {placed} placed cells, over {options.max_cells}")
        failures += 1
    if options.record:
        with open(options.record, "w") as file:
            file.write(f"clusters {len(clusters)}\ncells {len(listed) - missing}\nused {len(used)}\nplaced {placed}\n")
            for where, (distance, name, cluster) in farthest.items():
                file.write(f"distance_{where.split()[0]} {distance:.1f} {name} {cluster}\n")
            if options.unit:
                file.write(f"distance_unit {unit[0]:.1f} {unit[1]} {unit[2]}\n")

    if failures:
        print(f"spares: FAIL  {failures} faults")
        return 1
    print("spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
