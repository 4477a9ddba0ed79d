#!/usr/bin/env python3
"""Reset-domain crossings of a final netlist."""

import argparse
import collections
import fnmatch
import itertools
import re
import sys
import time

FUNCTIONAL = {"scan_mode": 0, "scan_en": 0}
CELL_PREFIX = "sky130_fd_sc_hd__"
REGISTER_CLOCKS = {"CLK", "CLK_N", "GATE", "GATE_N"}
RESET_PINS = ("RESET_B", "SET_B")
SCAN_PINS = ("SCD", "SCE")
TEMPLATE_SRAMS = "u_tmpl_sram*.u_macro"
SRAM_WRITE_PINS = ("csb0", "web0", "addr0", "din0", "wmask0")
RESET_SYNC_LAST = re.compile(r"^u_(\w+)_reset_sync\.stage2_q$")
TOLERANT = re.compile(r"_sync\.stage1_q$|_reset_sync\.")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01_]+|\d+|\S")

started = time.time()


def say(text):
    print(f"resets: {text}", flush=True)


class Unreadable(Exception):
    pass


# Cell libraries

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open(path, errors="replace") as file:
            for line in file:
                text = line.strip()
                group = re.match(r'(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if group and group.group(1) == "cell":
                    cell = cells.setdefault(group.group(2), {"pins": {}, "sequential": False})
                    cell_depth = depth
                elif group and cell is not None and depth in (cell_depth + 1, cell_depth + 2):
                    name = group.group(2).split("[")[0]
                    if group.group(1) == "bus" or name not in cell["pins"]:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                        pin_depth = depth
                elif cell is not None and re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell\b", text):
                    cell["sequential"] = True
                elif pin is not None and depth == pin_depth + 1:
                    attribute = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?', text)
                    if attribute and not pin[attribute.group(1)]:
                        pin[attribute.group(1)] = attribute.group(2).strip()
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = pin = None
                elif pin is not None and depth <= pin_depth:
                    pin = None
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise Unreadable(f"function {text}")
    return eval(f"lambda {', '.join(inputs)}: ({expression}) & 1")


# Flat netlist

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.modules = 0
        pending = ""
        first_line = 1
        with open(path, errors="replace") as file:
            for number, line in enumerate(file, 1):
                line = re.sub(r"(?<!\\)//.*", "", line)
                if not pending.strip():
                    first_line = number
                pending += line
                if pending.strip() == "endmodule":
                    pending = ""
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    try:
                        self.read(TOKEN.findall(statement))
                    except (Unreadable, IndexError, ValueError) as error:
                        raise Unreadable(f"statement at line {first_line} of {path}: {str(error) or 'unknown form'}: "
                                         f"{' '.join(statement.split())[:100]}")
                    first_line = number
        if pending.strip():
            raise Unreadable(f"line {first_line} of {path}: statement not ended")
        if self.modules != 1:
            raise Unreadable(f"{path} holds {self.modules} modules, one flat module is needed")

    def read(self, tokens):
        if not tokens:
            return
        if tokens[0] == "module":
            self.modules += 1
        elif tokens[0] in ("input", "output", "inout", "wire"):
            self.read_declaration(tokens)
        elif tokens[0] == "assign":
            split = tokens.index("=")
            left = self.bits(tokens[1:split])
            right = self.bits(tokens[split + 1:])
            if len(left) != len(right):
                raise Unreadable("assign of unequal widths")
            self.aliases.extend(zip(left, right))
        elif tokens[0] in self.cells:
            self.read_instance(tokens)
        else:
            raise Unreadable(f"{tokens[0]} is no cell of the libraries")

    def read_declaration(self, tokens):
        rest = tokens[1:]
        bits = [None]
        if rest[0] == "[":
            if rest[2] != ":" or rest[4] != "]":
                raise Unreadable("range")
            bits = self.span(int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if not re.match(r"[A-Za-z_\\]", name):
                raise Unreadable(f"name {name}")
            name = name.lstrip("\\")
            self.ranges[name] = bits
            if tokens[0] != "wire":
                self.ports.update((name if bit is None else f"{name}[{bit}]", tokens[0]) for bit in bits)

    def read_instance(self, tokens):
        cell, name = tokens[0], tokens[1].lstrip("\\")
        if tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable("instance")
        body = tokens[3:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise Unreadable("pin connection")
            pin = body[index + 1]
            end = body.index(")", index + 3)
            if pin not in self.cells[cell]["pins"]:
                raise Unreadable(f"{cell} has no pin {pin}")
            pins[pin] = self.bits(body[index + 3:end])
            index = end + 1
        self.instances.append((name, cell, pins))
        if len(self.instances) % 20000 == 0:
            say(f"read {len(self.instances)} cells")

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise Unreadable("concatenation")
            parts = [[]]
            for token in tokens[1:-1]:
                if token == ",":
                    parts.append([])
                else:
                    parts[-1].append(token)
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.match(r"(\d+)'[bB]([01_]+)$", tokens[0])
        if constant and len(tokens) == 1:
            width = int(constant.group(1))
            value = constant.group(2).replace("_", "").zfill(width)[-width:]
            return [f"1'b{digit}" for digit in value]
        if not re.match(r"[A-Za-z_\\]", tokens[0]):
            raise Unreadable(f"net {tokens[0]}")
        name = tokens[0].lstrip("\\")
        if len(tokens) == 1:
            return [name if bit is None else f"{name}[{bit}]" for bit in self.ranges.get(name, [None])]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            return [f"{name}[{bit}]" for bit in self.span(int(tokens[2]), int(tokens[4]))]
        raise Unreadable("net expression")

    @staticmethod
    def span(high, low):
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))


# Connectivity in functional mode

class Design:
    def __init__(self, netlist, lanes):
        self.cells = netlist.cells
        self.instances = netlist.instances
        self.ports = netlist.ports
        self.lanes = lanes
        self.alias = dict(netlist.aliases)
        self.driver = {name: ("port", name) for name, kind in self.ports.items() if kind == "input"}
        self.loads = collections.defaultdict(list)
        for number, (name, cell, pins) in enumerate(self.instances):
            library = self.cells[cell]["pins"]
            for pin, bits in pins.items():
                for net in map(self.net, bits):
                    if library[pin]["direction"] != "output":
                        self.loads[net].append((number, pin))
                    elif net in self.driver:
                        raise Unreadable(f"net {net} has two drivers")
                    else:
                        self.driver[net] = ("cell", number, pin)
        self.functions = {}
        self.constant = {}
        self.propagate_constants()

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > len(self.alias):
                raise Unreadable(f"assign loop at {name}")
        return name

    def pin_net(self, number, pin):
        return self.net(self.instances[number][2][pin][0])

    def outputs(self, number):
        name, cell, pins = self.instances[number]
        return [pin for pin in pins if self.cells[cell]["pins"][pin]["direction"] == "output"]

    def is_logic(self, number):
        cell = self.instances[number][1]
        return cell.startswith(CELL_PREFIX) and not self.cells[cell]["sequential"]

    def is_register(self, number):
        cell = self.cells[self.instances[number][1]]
        return cell["sequential"] and ("Q" in cell["pins"] or "Q_N" in cell["pins"])

    def is_clock_gate(self, number):
        cell = self.cells[self.instances[number][1]]
        return cell["sequential"] and "GCLK" in cell["pins"]

    def is_macro(self, number):
        return not self.instances[number][1].startswith(CELL_PREFIX)

    def value(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        return self.constant.get(net)

    def dependence(self, number, output):
        # Constant value of a logic output, or else the inputs that it follows
        name, cell, pins = self.instances[number]
        library = self.cells[cell]["pins"]
        inputs = sorted(pin for pin in library if library[pin]["direction"] == "input")
        held = tuple(self.value(self.net(pins[pin][0])) if pin in pins else None for pin in inputs)
        key = (cell, output, held)
        if key in self.functions:
            return self.functions[key]
        text = library[output]["function"]
        if not text:
            raise Unreadable(f"{cell} pin {output} has no function")
        used = [pin for pin in inputs if re.search(rf"\b{pin}\b", text)]
        function = compile_function(text, used)
        fixed = {pin: value for pin, value in zip(inputs, held) if value is not None and pin in used}
        free = [pin for pin in used if pin not in fixed]
        results = {values: function(**fixed, **dict(zip(free, values)))
                   for values in itertools.product((0, 1), repeat=len(free))}
        if len(set(results.values())) == 1:
            self.functions[key] = (results.popitem()[1], [])
        else:
            followed = [pin for index, pin in enumerate(free)
                        if any(result != results[values[:index] + (1 - values[index],) + values[index + 1:]]
                               for values, result in results.items())]
            self.functions[key] = (None, followed)
        return self.functions[key]

    def propagate_constants(self):
        pending = ["1'b0", "1'b1"]
        for port, value in FUNCTIONAL.items():
            if port in self.ports:
                self.constant[port] = value
                pending.append(port)
        ties = [number for number, (name, cell, pins) in enumerate(self.instances)
                if self.is_logic(number) and pins.keys() == set(self.outputs(number))]
        for number in ties:
            pending.extend(self.settle(number))
        while pending:
            for number, pin in self.loads.get(pending.pop(), []):
                if self.is_logic(number):
                    pending.extend(self.settle(number))

    def settle(self, number):
        settled = []
        for output in self.outputs(number):
            net = self.pin_net(number, output)
            value = self.dependence(number, output)[0]
            if net not in self.constant and value is not None:
                self.constant[net] = value
                settled.append(net)
        return settled

    def fan_in(self, net):
        # Nets that a logic output follows, or None where the net starts at a port, register or macro
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port" or not self.is_logic(driver[1]):
            return None
        number, pin = driver[1], driver[2]
        pins = self.instances[number][2]
        return [self.net(pins[input][0]) for input in self.dependence(number, pin)[1] if input in pins]


def group_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def register_name(design, number):
    name, cell, pins = design.instances[number]
    if "." not in name and ("Q" in pins or "Q_N" in pins):
        name = (pins.get("Q") or pins.get("Q_N"))[0]
    return group_name(name)


# Reset sets

class Resets:
    def __init__(self, design):
        self.design = design
        self.sets = {}
        self.open = set()
        for number in range(len(design.instances)):
            if design.is_register(number):
                self.register(number)

    def register(self, number):
        if number in self.sets:
            return self.sets[number]
        if number in self.open:
            raise Unreadable(f"reset loop through {self.design.instances[number][0]}")
        self.open.add(number)
        pins = self.design.instances[number][2]
        found = set()
        for pin in RESET_PINS:
            if pin in pins:
                found |= self.trace(self.design.pin_net(number, pin))
        self.open.discard(number)
        self.sets[number] = frozenset(found)
        return self.sets[number]

    def trace(self, start):
        found = set()
        stack = [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.design.value(net) is not None:
                continue
            seen.add(net)
            driver = self.design.driver.get(net)
            if driver is None:
                raise Unreadable(f"reset net {net} has no driver")
            following = self.design.fan_in(net)
            if driver[0] == "port":
                found.add(driver[1])
            elif following is not None:
                stack.extend(following)
            else:
                found |= self.source(driver[1])
        return found

    def source(self, number):
        # A reset synchronizer's last stage stands for its domain wherever it is read
        if self.design.is_register(number):
            last = RESET_SYNC_LAST.match(register_name(self.design, number))
            return frozenset({last.group(1)}) if last else self.register(number)
        if self.design.instances[number][1] in self.design.lanes:
            return frozenset({"main"})
        return frozenset()

    def clocked(self, number):
        # Keep only what every element behind the gate shares, so that one SRAM clock pin, which has no
        # reset, leaves the gate with none
        design = self.design
        found = []
        stack = [design.pin_net(number, "GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in design.loads.get(net, []):
                if design.is_logic(load):
                    stack.extend(design.pin_net(load, output) for output in design.outputs(load))
                elif design.is_clock_gate(load) and pin == "CLK":
                    stack.append(design.pin_net(load, "GCLK"))
                elif design.is_register(load) and pin in REGISTER_CLOCKS:
                    found.append(self.sets[load])
                elif design.is_macro(load):
                    found.append(frozenset({"main"} if design.instances[load][1] in design.lanes else ()))
        return frozenset.intersection(*found) if found else frozenset()


# Sinks

def sinks(design, resets):
    for number, (name, cell, pins) in enumerate(design.instances):
        if design.is_register(number):
            shifting = "SCE" in pins and design.value(design.pin_net(number, "SCE")) != 0
            data = [pin for pin in pins if design.cells[cell]["pins"][pin]["direction"] == "input"
                    and pin not in REGISTER_CLOCKS and pin not in RESET_PINS and (shifting or pin not in SCAN_PINS)]
            yield register_name(design, number), resets.sets[number], [pins[pin] for pin in data]
        elif design.is_clock_gate(number):
            enables = [pins[pin] for pin in ("GATE", "SCE") if pin in pins
                       and design.value(design.pin_net(number, pin)) is None]
            yield group_name(name), resets.clocked(number), enables
        elif fnmatch.fnmatchcase(name, TEMPLATE_SRAMS):
            for pin in SRAM_WRITE_PINS:
                yield f"{group_name(name)}.{pin}", frozenset(), [pins.get(pin, [])]


# Data cones

class Cones:
    def __init__(self, design, resets):
        self.design = design
        self.resets = resets
        self.memo = {}

    def start(self, net):
        driver = self.design.driver.get(net)
        if driver is None or driver[0] == "port" or self.design.value(net) is not None:
            return frozenset()
        number = driver[1]
        found = self.resets.source(number)
        if not found:
            return frozenset()
        if self.design.is_register(number):
            name = register_name(self.design, number)
        else:
            name = group_name(self.design.instances[number][0])
        return frozenset({(name, found)})

    def of(self, first):
        stack = [first]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            following = self.design.fan_in(net) if self.design.value(net) is None else []
            if following is None:
                self.memo[stack.pop()] = self.start(net)
                continue
            waiting = [item for item in following if item not in self.memo]
            if waiting:
                if len(stack) > len(self.design.instances):
                    raise Unreadable(f"logic loop near {net}")
                stack.extend(waiting)
                continue
            self.memo[stack.pop()] = frozenset().union(*(self.memo[item] for item in following))
        return self.memo[first]


# Listed reasons

def read_reasons(path):
    reasons = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            if line[0].isspace():
                if not reasons:
                    raise Unreadable(f"line {number} of {path}: reason without patterns")
                reasons[-1]["reason"] = f"{reasons[-1]['reason']} {line.strip()}".strip()
                continue
            words = line.split(None, 2)
            if len(words) < 2:
                raise Unreadable(f"line {number} of {path}: a source and a sink pattern are needed")
            reasons.append({"source": words[0].split("|"), "sink": words[1].split("|"),
                            "reason": words[2].strip() if len(words) > 2 else "", "line": number, "count": 0})
    for reason in reasons:
        if not reason["reason"]:
            raise Unreadable(f"line {reason['line']} of {path}: no reason given")
    return reasons


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def domains(found):
    return "{" + ", ".join(sorted(found)) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final gate-level netlist")
    parser.add_argument("--reasons", required=True, help="crossings listed with their reasons")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--lane", action="append", default=[], help="lane module, a source in the main domain")
    parser.add_argument("--all", action="store_true", help="print the listed crossings too")
    options = parser.parse_args()

    # read the inputs
    try:
        reasons = read_reasons(options.reasons)
        say(f"reading {len(options.lib)} libraries")
        cells = read_liberty(options.lib)
        missing = [lane for lane in options.lane if lane not in cells]
        if missing:
            raise Unreadable(f"no library has the lane {' '.join(missing)}")
        say(f"reading {options.netlist}")
        design = Design(Netlist(options.netlist, cells), set(options.lane))
    except (OSError, Unreadable) as error:
        say(f"FAIL  cannot read: {error}")
        return 1
    say(f"read {len(design.instances)} cells, {len(design.constant)} nets constant in functional mode "
        f"({time.time() - started:.1f} s)")

    # trace the resets, then the data of every sink
    crossings = collections.Counter()
    tolerated = collections.Counter()
    try:
        resets = Resets(design)
        counts = collections.Counter(domains(found) for found in resets.sets.values())
        say(f"reset sets of {len(resets.sets)} registers: "
            + ", ".join(f"{text} {count}" for text, count in sorted(counts.items())))
        for domain in ("main", "host"):
            if not any(domain in found for found in resets.sets.values()):
                raise Unreadable(f"no register is in the {domain} domain")
        cones = Cones(design, resets)
        traced = 0
        srams = set()
        for sink, kept, data in sinks(design, resets):
            traced += 1
            if fnmatch.fnmatchcase(sink, f"{group_name(TEMPLATE_SRAMS)}.*"):
                srams.add(sink)
            for net in itertools.chain(*data):
                for source, found in cones.of(design.net(net)):
                    if found - kept:
                        key = (source, domains(found), sink, domains(kept))
                        (tolerated if TOLERANT.search(sink) else crossings)[key] += 1
            if traced % 2000 == 0:
                say(f"traced the data of {traced} sinks")
        if not srams:
            raise Unreadable(f"no template SRAM {TEMPLATE_SRAMS} in the netlist")
    except Unreadable as error:
        say(f"FAIL  cannot trace: {error}")
        return 1
    say(f"traced the data of {traced} sinks ({time.time() - started:.1f} s)")
    say(f"{counted(len(tolerated), 'crossing')} into synchronizer first stages, which tolerate any change")

    # match the crossings against the reasons
    unlisted = 0
    for (source, found, sink, kept), bits in sorted(crossings.items()):
        reason = next((reason for reason in reasons if matches(sink, reason["sink"])
                       and (matches(source, reason["source"]) or matches(f"{source} {found}", reason["source"]))), None)
        if reason:
            reason["count"] += 1
        else:
            unlisted += 1
        if options.all or not reason:
            verdict = f"listed at line {reason['line']}" if reason else "no reason"
            say(f"{verdict}  {source} {found} -> {sink} {kept}  ({counted(bits, 'sink bit')})")
    for reason in reasons:
        if reason["count"]:
            say(f"line {reason['line']} of {options.reasons} lists {counted(reason['count'], 'crossing')}")
        else:
            say(f"stale reason  line {reason['line']} of {options.reasons} matches no crossing")
    stale = sum(not reason["count"] for reason in reasons)
    if unlisted or stale:
        say(f"FAIL  {unlisted} crossings with no reason" + (f", {counted(stale, 'stale reason')}" if stale else ""))
        return 1
    say(f"pass  {len(crossings)} crossings, all listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
