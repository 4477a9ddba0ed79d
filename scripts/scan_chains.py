#!/usr/bin/env python3
"""Scan chains traced through the final netlists."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"__(sdf|sedf)")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|bufbuf|bufinv|dlygate|dlymetal|clkdlybuf)")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1}
REPEATER_OUTPUTS = {"X": 0, "Y": 1}
MAX_HOPS = 64


class Unparsed(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, path):
        text = open(path, errors="replace").read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)(?<!\\)//.*$", "", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Unparsed(f"{self.path}: expected {expected or 'more'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def until(self, stop):
        while self.take() != stop:
            pass


def name_of(token):
    return token.rstrip() if token.startswith("\\") else token


def shown(name):
    return name[1:] if name.startswith("\\") else name


def read_range(reader):
    reader.take("[")
    high = int(reader.take())
    reader.take(":")
    low = int(reader.take())
    reader.take("]")
    return high, low


def read_constant(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]


# Expand a connection into single bits, the most significant first
def read_expression(reader, module):
    token = reader.take()
    if token == "{":
        bits = read_expression(reader, module)
        while reader.peek() == ",":
            reader.take(",")
            bits += read_expression(reader, module)
        reader.take("}")
        return bits
    if "'" in token:
        return read_constant(token)
    name = name_of(token)
    if reader.peek() != "[":
        return module.bits(name)
    reader.take("[")
    high = int(reader.take())
    if reader.peek() == ":":
        reader.take(":")
        low = int(reader.take())
        reader.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    reader.take("]")
    return [f"{name}[{high}]"]


# Read the modules of a flat gate netlist as the layout writes it
def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(name_of(reader.take()))
        reader.until(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = read_range(reader) if reader.peek() == "[" else None
                while True:
                    name = name_of(reader.take())
                    if span:
                        module.ranges[name] = span
                    if word == "input":
                        module.inputs.update(module.bits(name))
                    elif word == "output":
                        module.outputs.update(module.bits(name))
                    if reader.take() == ";":
                        break
            elif word == "assign":
                target = read_expression(reader, module)
                reader.take("=")
                source = read_expression(reader, module)
                reader.take(";")
                if len(target) != len(source):
                    raise Unparsed(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.aliases += zip(source, target)
            else:
                cell = name_of(word)
                if reader.peek() == "#":
                    raise Unparsed(f"{path}: parameters on an instance of {cell} in {module.name}")
                instance = name_of(reader.take())
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = read_expression(reader, module) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, instance, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# Follow each scan input of a module to the scan output of its chain
class Chains:
    def __init__(self, module, lane=None, lane_chains=None):
        self.module = module
        self.lane_chains = lane_chains or {}
        self.sinks = {}
        self.flops = set()
        for cell, instance, pins in module.instances:
            if SCAN_FLOP.search(cell):
                self.flops.add(instance)
                outputs = [(pins[pin][0], flip) for pin, flip in FLOP_OUTPUTS.items() if pins.get(pin)]
                for net in pins.get("SCD", []):
                    self.sinks.setdefault(net, []).append(("flop", instance, outputs))
            elif REPEATER.search(cell):
                outputs = [(pins[pin][0], flip) for pin, flip in REPEATER_OUTPUTS.items() if pins.get(pin)]
                for net in pins.get("A", []):
                    self.sinks.setdefault(net, []).append(("repeater", instance, outputs))
            elif lane is not None and cell == lane.name:
                outputs = dict(zip(lane.bits("scan_out"), pins.get("scan_out", [])))
                for port, net in zip(lane.bits("scan_in"), pins.get("scan_in", [])):
                    bit = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
                    next_net = outputs.get(f"scan_out[{bit}]")
                    self.sinks.setdefault(net, []).append(("lane", f"{instance} {port}", (bit, next_net)))
        for source, target in module.aliases:
            self.sinks.setdefault(source, []).append(("repeater", "assign", [(target, 0)]))
        self.ends = {net for net in module.outputs if net.startswith("scan_out[")}

    # Find the scan inputs and scan outputs behind some nets, through buffer and inverter trees
    def next_stops(self, starts):
        stops = []
        frontier = list(starts)
        seen = {net for net, _ in starts}
        for _ in range(MAX_HOPS):
            following = []
            for here, parity in frontier:
                if here in self.ends:
                    stops.append(("end", here, parity))
                for kind, name, detail in self.sinks.get(here, []):
                    if kind == "repeater":
                        for out, flip in detail:
                            if out not in seen:
                                seen.add(out)
                                following.append((out, parity ^ flip))
                    else:
                        stops.append((kind, name, detail, parity))
            frontier = following
            if not frontier:
                break
        return stops

    # Give the length, parity and members of one chain, or the reason that it is broken
    def follow(self, index):
        port = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        if port not in self.module.inputs:
            return None, f"{port} is not an input of {self.module.name}"
        starts = [(port, 0)]
        parity = 0
        members = []
        visited = set()
        lanes = []
        length = 0
        while True:
            stops = self.next_stops(starts)
            where = shown(members[-1]) if members else port
            if not stops:
                return None, f"broken after {length} flip-flops, nothing scanned behind {where}"
            if len(stops) > 1:
                names = ", ".join(shown(stop[1]) for stop in stops[:4])
                return None, f"forks after {length} flip-flops, behind {where} to {names}"
            stop = stops[0]
            if stop[0] == "end":
                if stop[1] != target:
                    return None, f"ends on {stop[1]} after {length} flip-flops"
                parity ^= stop[2]
                return (length, parity, members, lanes), None
            kind, name, detail, step_parity = stop
            parity ^= step_parity
            if kind == "flop":
                if name in visited:
                    return None, f"loops back to {shown(name)} after {length} flip-flops"
                members.append(name)
                visited.add(name)
                length += 1
                starts = detail
            else:
                bit, next_net = detail
                if bit not in self.lane_chains or next_net is None:
                    return None, f"broken after {length} flip-flops, {name} has no traced lane chain or output"
                lane_length, lane_parity = self.lane_chains[bit]
                lanes.append(name)
                length += lane_length
                parity ^= lane_parity
                starts = [(next_net, 0)]


# Follow every chain of a module and report each
def trace(chains, label, failures):
    found = {}
    chained = set()
    ports = [net for net in chains.module.bits("scan_in") if net in chains.module.inputs and "[" in net]
    if not ports:
        print(f"scan: FAIL  {label}  no scan_in bus")
        failures.append(label)
        return found, chained
    indices = sorted(int(net.split("[")[1].rstrip("]")) for net in ports)
    for index in indices:
        result, problem = chains.follow(index)
        if problem:
            print(f"scan: FAIL  {label} chain {index}  {problem}")
            failures.append(f"{label} chain {index}")
            continue
        length, parity, members, lanes = result
        if parity:
            print(f"scan: FAIL  {label} chain {index}  {length} flip-flops, inverted from scan_in[{index}] to scan_out[{index}]")
            failures.append(f"{label} chain {index}")
            continue
        through = ""
        if lanes:
            where = "all" if not members else f"{len(members)} here and {length - len(members)}"
            through = f", {where} in {', '.join(lanes)}"
        print(f"scan: pass  {label} chain {index}  {length} flip-flops{through}")
        found[index] = (length, parity)
        chained.update(members)
    return found, chained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--lane", required=True, help="final netlist of the lane")
    parser.add_argument("--top-module", default="luffing_apl")
    parser.add_argument("--lane-module", default="apl_lane")
    parser.add_argument("--plusargs", required=True, help="file of +chain_length_K=N lines for the bench")
    parser.add_argument("--spare-prefix", default="spare_", help="names of spare flip-flops, kept off the chains")
    options = parser.parse_args()

    try:
        lane = read_netlist(options.lane)[options.lane_module]
        top = read_netlist(options.top)[options.top_module]
    except (Unparsed, KeyError, ValueError, OSError) as error:
        print(f"scan: FAIL  netlists not read: {error}")
        return 1
    print(f"scan: read {options.lane_module} ({len(lane.instances)} instances) and "
          f"{options.top_module} ({len(top.instances)} instances)")
    failures = []

    # Trace the lane chains once for the module
    lane_chains = Chains(lane)
    lane_found, lane_chained = trace(lane_chains, options.lane_module, failures)
    print(f"scan: {'pass' if lane_chained == lane_chains.flops else 'FAIL'}  {options.lane_module} coverage  "
          f"{len(lane_chained)} of {len(lane_chains.flops)} scan flip-flops on a chain")
    if lane_chained != lane_chains.flops:
        failures.append(f"{options.lane_module} coverage")

    # Trace the top chains through the lane copies
    top_chains = Chains(top, lane, lane_found)
    top_found, top_chained = trace(top_chains, options.top_module, failures)

    # List the unused spare flip-flops, which stay outside the chains, by name
    spares = sorted(name for name in top_chains.flops - top_chained
                    if shown(name).startswith(options.spare_prefix))
    if spares:
        print(f"scan: {len(spares)} spare flip-flops outside the chains: {' '.join(shown(name) for name in spares)}")
    missing = sorted(top_chains.flops - top_chained - set(spares))
    print(f"scan: {'pass' if not missing else 'FAIL'}  {options.top_module} coverage  "
          f"{len(top_chained)} of {len(top_chains.flops) - len(spares)} scan flip-flops on a chain"
          + (f", off every chain: {' '.join(shown(name) for name in missing[:5])}" if missing else ""))
    if missing:
        failures.append(f"{options.top_module} coverage")

    # Write the lengths for the bench only from a complete trace
    if failures:
        print(f"scan: FAIL  {len(failures)} failed: {', '.join(failures)}; no lengths written")
        return 1
    with open(options.plusargs, "w") as file:
        for index, (length, _) in sorted(top_found.items()):
            file.write(f"+chain_length_{index}={length}\n")
    print(f"scan: pass  {len(top_found)} chains traced, lengths in {options.plusargs}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
