#!/usr/bin/env python3
# Lane 0's replay from the speed grade's top

import argparse
import pathlib
import shlex
import subprocess
import sys
import textwrap

RUN = "+test=workload +seed=1"
PAIRS = 8
FIELDS = ["gate", "rst_n", "row_valid", "row_first", "row_pass", "row_col", "tmpl_valid", "tmpl_pair",
          "tmpl_pattern", "tmpl_mask", "row_data", "peak_valid", "peak_data"]
INPUTS = FIELDS[1:11]
ROW_FIELDS = ["row_valid", "row_first", "row_pass", "row_col", "row_data"]


def fail(message):
    print(f"replay: FAIL  {message}")
    sys.exit(1)


def run_bench(command, plusargs, log):
    print(f"replay: running {plusargs} into {log}")
    with open(log, "w") as out:
        status = subprocess.run(shlex.split(command) + plusargs.split(), stdout=out,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    lines = [line for line in text.splitlines() if not line.startswith("lane trace: ")]
    if status != 0 or not lines or lines[-1] != "BENCH PASS":
        fail(f"the run {plusargs} did not pass, see {log}")
    return text


def read_trace(text, log):
    """Each clk edge's sample of the lane's ports, from edge 1 to the last, as dicts of fields"""
    changes = []
    last = None
    for line in text.splitlines():
        words = line.split()
        if words[:2] != ["lane", "trace:"]:
            continue
        if words[3:] == ["clk", "edges"]:
            last = int(words[2])
        elif len(words) == 3 + len(FIELDS):
            changes.append((int(words[2]), dict(zip(FIELDS, words[3:]))))
        else:
            fail(f"unreadable trace line in {log}: {line}")
    if not changes or changes[0][0] != 1 or last is None:
        fail(f"{log} holds no whole trace")
    samples = []
    for index, (edge, sample) in enumerate(changes):
        until = changes[index + 1][0] if index + 1 < len(changes) else last + 1
        samples += [sample] * (until - edge)
    return samples


def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = int(words[2])
    return found


def runs_of(edges):
    """Maximal runs of consecutive edges, as (first, last) pairs"""
    runs = []
    for edge in edges:
        if runs and edge == runs[-1][1] + 1:
            runs[-1][1] = edge
        else:
            runs.append([edge, edge])
    return [tuple(run) for run in runs]


def known(value, what):
    if any(digit not in "0123456789abcdef" for digit in value):
        fail(f"{what} is {value}, not known")
    return value


class Trace:
    def __init__(self, samples):
        self.samples = samples
        self.edges = range(1, len(samples) + 1)

    def __call__(self, edge, name):
        return self.samples[edge - 1][name]

    def changed(self, edge, names):
        return edge > 1 and any(self(edge, name) != self(edge - 1, name) for name in names)


def reset_and_gate(trace):
    released = [edge for edge in trace.edges if trace(edge, "rst_n") == "1"]
    if not released or released != list(range(released[0], len(trace.samples) + 1)):
        fail("rst_n does not rise once and stay high")
    gate = runs_of([edge for edge in trace.edges if trace(edge, "gate") == "1"])
    if len(gate) < 2 or gate[0][0] != 1 or gate[0][1] > released[0]:
        fail(f"the gate is not open from edge 1 until rst_n rises: runs {gate[:2]}")
    print(f"replay: gate open to edge {gate[0][1]} in the reset, rst_n high from edge {released[0]}")

    # Every input but rst_n changes only where the gate is open, as from the repeaters
    for edge in trace.edges:
        if trace.changed(edge, INPUTS[1:]) and trace(edge, "gate") != "1":
            fail(f"lane 0's inputs change at edge {edge} with its gate closed")
    return gate[0][1], released[0], gate[1:]


def tile_rows(trace, first, last):
    """A tile's run of rows, its passes and band length, and each batch's first row, x0 and band rows"""
    run = runs_of([edge for edge in range(first, last + 1) if trace(edge, "row_valid") == "1"])
    if len(run) != 1:
        fail(f"the rows of the tile opened at edge {first} come in {len(run)} runs, not one")
    start, end = run[0]
    passes = runs_of([edge for edge in range(start, end + 1) if trace(edge, "row_first") == "1"])
    firsts = [edge for edge, _ in passes]
    if any(edge != stop for edge, stop in passes) or firsts[0] != start:
        fail(f"row_first in the tile opened at edge {first} is not one edge at the start of each pass")
    band = {later - earlier for earlier, later in zip(firsts, firsts[1:] + [end + 1])}
    if len(band) != 1:
        fail(f"the passes of the tile opened at edge {first} differ in length: {sorted(band)}")
    band = band.pop()
    numbers = [int(trace(edge, "row_pass"), 16) for edge in firsts]
    count = max(numbers) + 1
    if numbers != list(range(count)) * (len(numbers) // count) or len(numbers) % count:
        fail(f"the passes of the tile opened at edge {first} are numbered {numbers}")

    batches = []
    for batch_first in firsts[::count]:
        x0 = int(trace(batch_first, "row_col"), 16)
        rows = [known(trace(batch_first + r, "row_data"), f"row_data at edge {batch_first + r}")
                for r in range(band)]
        for p in range(count):
            for r in range(band):
                edge = batch_first + p * band + r
                if trace(edge, "row_data") != rows[r] or int(trace(edge, "row_pass"), 16) != p:
                    fail(f"pass {p} of the batch from edge {batch_first} differs from pass 0 at edge {edge}")
                if trace(edge, "row_col") != trace(batch_first + p * band, "row_col"):
                    fail(f"row_col changes inside a pass at edge {edge}")
        batches.append({"first": batch_first, "x0": x0, "rows": rows})
    return start, end, count, band, batches


def templates(trace, tiles, batches):
    """Each batch's template: the edge of its pair 0, and its pattern and mask words"""
    pairs = [edge for edge in trace.edges if trace(edge, "tmpl_valid") == "1"]
    pair_edges = set(pairs)
    for edge in pairs:
        if trace(edge - 1, "tmpl_valid") == "1":
            fail(f"tmpl_valid is high for more than one edge at {edge}")
    if len(pairs) % PAIRS:
        fail(f"{len(pairs)} template pairs, not a whole number of templates")
    steps = set()
    for index, edge in enumerate(pairs):
        if int(trace(edge, "tmpl_pair"), 16) != index % PAIRS:
            fail(f"pair {trace(edge, 'tmpl_pair')} at edge {edge}, expected {index % PAIRS}")
        if index % PAIRS:
            steps.add(edge - pairs[index - 1])
    if len(steps) != 1:
        fail(f"the pairs of a template come at steps of {sorted(steps)} edges, not one step")
    step = steps.pop()

    # The pattern word comes a fixed lead ahead of its mask word, and changes nowhere else
    pattern_changes = [edge for edge in trace.edges if trace.changed(edge, ["tmpl_pattern"])]
    leads = set()
    for index, edge in enumerate(pairs):
        before = pairs[index - 1] if index else 1
        if trace(edge, "tmpl_pattern") != trace(before, "tmpl_pattern"):
            leads.add(edge - max(change for change in pattern_changes if change <= edge))
    if len(leads) != 1:
        fail(f"the pattern word comes {sorted(leads)} edges ahead of its pair's valid, not one lead")
    lead = leads.pop()
    for edge in pattern_changes:
        if edge + lead not in pair_edges:
            fail(f"tmpl_pattern changes at edge {edge}, with no pair {lead} edges later")
    for edge in trace.edges:
        if trace.changed(edge, ["tmpl_pair", "tmpl_mask"]) and edge not in pair_edges:
            fail(f"tmpl_pair or tmpl_mask changes at edge {edge}, with no pair valid")

    # One template a batch, complete before the batch's first row
    starts = pairs[::PAIRS]
    for tile, (first, last) in enumerate(tiles):
        mine = [edge for edge in starts if first <= edge <= last]
        if len(mine) != len(batches[tile]):
            fail(f"tile {tile} gets {len(mine)} templates for {len(batches[tile])} batches")
        for batch, edge in zip(batches[tile], mine):
            if edge + (PAIRS - 1) * step >= batch["first"]:
                fail(f"the template from edge {edge} is not complete before its batch's first row")
            batch["template"] = edge
            slots = [edge + pair * step for pair in range(PAIRS)]
            batch["pattern"] = [known(trace(one, "tmpl_pattern"), "tmpl_pattern") for one in slots]
            batch["mask"] = [known(trace(one, "tmpl_mask"), "tmpl_mask") for one in slots]
    return step, lead


def schedule(samples, found, period):
    """The replay's edges and data from a trace of lane 0 in the top"""
    trace = Trace(samples)
    reset_gate, reset_edge, tiles = reset_and_gate(trace)

    # Rows, back to back from each tile's first row, every pass of a batch with the same rows
    shapes = set()
    rows = []
    batches = []
    for first, last in tiles:
        start, end, passes, band, tile_batches = tile_rows(trace, first, last)
        shapes.add((passes, band, len(tile_batches)))
        rows.append((start, end))
        batches.append(tile_batches)
    for edge in trace.edges:
        if trace.changed(edge, ROW_FIELDS) and not any(start <= edge <= end + 1 for start, end in rows):
            fail(f"lane 0's row inputs change at edge {edge}, outside the rows")
    if len(shapes) != 1:
        fail(f"the tiles differ in passes, band rows or batches: {sorted(shapes)}")
    passes, band, count = shapes.pop()
    print(f"replay: {len(tiles)} tiles of {count} batches, {passes} passes of {band} rows each")

    step, lead = templates(trace, tiles, batches)

    # Windows of the top's own figures, on rising edges of the clock
    window = {}
    for name in ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]:
        if name not in found:
            fail(f"the top printed no FIGURE {name}")
        edge = found[name] / period + 0.5
        if name != "idle_end_ns" and abs(edge - round(edge)) > 1e-6:
            fail(f"FIGURE {name} {found[name]} is not at a rising edge of a {period:g} ns clock")
        window[name] = round(edge)
    if window["idle_start_ns"] <= tiles[-1][1]:
        fail(f"the idle window starts at edge {window['idle_start_ns']}, before the last gate closes")

    return {
        "reset_gate": reset_gate,
        "reset_edge": reset_edge,
        "tiles": tiles,
        "first_rows": [start for start, end in rows],
        "passes": passes,
        "band": band,
        "batch_count": count,
        "batches": batches,
        "step": step,
        "lead": lead,
        "load_start": window["load_start_ns"],
        "load_end": window["load_end_ns"],
        "idle_edge": window["idle_start_ns"],
        "idle_ns": found["idle_end_ns"] - found["idle_start_ns"],
    }


def array(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def nested(tiles, leaf, indent="    "):
    """A tile by batch array: a tile a line where its batches fit, else a batch a line or more"""
    blocks = []
    for batches in tiles:
        leaves = [leaf(batch) for batch in batches]
        line = indent + "'{" + ", ".join(leaves) + "}"
        if len(line) <= 100 and "\n" not in line:
            blocks.append(line)
        else:
            inner = ",\n".join(textwrap.indent(text, indent * 2) for text in leaves)
            blocks.append(indent + "'{\n" + inner + "\n" + indent + "}")
    return "'{\n" + ",\n".join(blocks) + "\n}"


def write_replay(path, found, period, target):
    header = (f"Generated by scripts/lane_replay.py (make {target}) from lane 0 of the speed grade's top "
              f"testbench, run {RUN} +period_ns={period:g}. Do not edit by hand: run make {target} again after "
              f"a change of the top, its testbench or the script.")
    batches = found["batches"]
    words = lambda values: "'{" + ",\n  ".join(", ".join(f"32'h{value}" for value in values[k:k + 4])
                                                  for k in range(0, len(values), 4)) + "}"
    rows = lambda batch: "'{\n" + ",\n".join("    128'h" + row for row in batch["rows"]) + "\n}"
    tile_batch = "[REPLAY_TILES][REPLAY_BATCHES]"
    text = "\n".join("// " + line for line in textwrap.wrap(header, 107)) + f"""

// Reset
localparam int REPLAY_RESET_GATE_EDGE = {found['reset_gate']};
localparam int REPLAY_RESET_EDGE = {found['reset_edge']};

// Schedule
localparam int REPLAY_TILES = {len(found['tiles'])};
localparam int REPLAY_BATCHES = {found['batch_count']};
localparam int REPLAY_PASSES = {found['passes']};
localparam int REPLAY_BAND_ROWS = {found['band']};
localparam int REPLAY_GATE_OPEN [REPLAY_TILES] = {array(first for first, last in found['tiles'])};
localparam int REPLAY_GATE_CLOSE [REPLAY_TILES] = {array(last for first, last in found['tiles'])};
localparam int REPLAY_FIRST_ROW [REPLAY_TILES] = {array(found['first_rows'])};
localparam int REPLAY_TEMPLATE {tile_batch} = {nested(batches, lambda batch: str(batch['template']))};
localparam int REPLAY_PAIR_STEP = {found['step']};
localparam int REPLAY_PATTERN_LEAD = {found['lead']};

// Windows of the top's figures
localparam int REPLAY_LOAD_START_EDGE = {found['load_start']};
localparam int REPLAY_LOAD_END_EDGE = {found['load_end']};
localparam int REPLAY_IDLE_EDGE = {found['idle_edge']};
localparam real REPLAY_IDLE_NS = {found['idle_ns']:.1f};

// Batches
localparam int REPLAY_X0 {tile_batch} = {nested(batches, lambda batch: str(batch['x0']))};
localparam bit [31:0] REPLAY_PATTERN {tile_batch}[{PAIRS}] = {nested(batches, lambda batch: words(batch['pattern']))};
localparam bit [31:0] REPLAY_MASK {tile_batch}[{PAIRS}] = {nested(batches, lambda batch: words(batch['mask']))};
localparam bit [127:0] REPLAY_ROW_DATA {tile_batch}[REPLAY_BAND_ROWS] = {nested(batches, rows)};
"""
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"replay: wrote {path}")


def toggles(samples, name, last):
    count = 0
    for edge in range(2, last + 1):
        before, after = samples[edge - 2][name], samples[edge - 1][name]
        if before == after:
            continue
        if any(digit in "xz" for digit in before + after):
            count += 1
        else:
            count += bin(int(before, 16) ^ int(after, 16)).count("1")
    return count


def compare(top, lane):
    """Compare both traces edge by edge up to the lane run's end, and their toggle counts"""
    last = len(lane)
    if len(top) < last:
        fail(f"the top's trace ends at edge {len(top)}, before the lane run's end at {last}")
    differing = [edge for edge in range(1, last + 1) if top[edge - 1] != lane[edge - 1]]
    print(f"replay: {last} clk edges compared, {len(differing)} differ")
    for edge in differing[:5]:
        names = [name for name in FIELDS if top[edge - 1][name] != lane[edge - 1][name]]
        print(f"replay: edge {edge} differs in {', '.join(names)}")
    print(f"replay: toggles to edge {last}, port, top, lane")
    for name in FIELDS:
        print(f"replay:   {name:<14}{toggles(top, name, last):>8}{toggles(lane, name, last):>8}")
    return not differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["generate", "compare"])
    parser.add_argument("--top", required=True, help="command that runs the top's trace, without plusargs")
    parser.add_argument("--lane", help="command that runs the lane bench's trace, without plusargs")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--target", default="speed-lane-replay")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    plusargs = f"{RUN} +period_ns={args.period_ns:g}"

    # Trace lane 0 in the top
    top_log = args.work / "top.log"
    top_text = run_bench(args.top, plusargs, top_log)
    top = read_trace(top_text, top_log)

    if args.mode == "generate":
        if not args.out:
            fail("generate needs --out")
        write_replay(args.out, schedule(top, figures(top_text), args.period_ns), args.period_ns, args.target)
        return

    # Trace the lane bench's replay and compare
    if not args.lane:
        fail("compare needs --lane")
    lane_log = args.work / "lane.log"
    lane_text = run_bench(args.lane, plusargs, lane_log)
    lane = read_trace(lane_text, lane_log)
    top_figures, lane_figures = figures(top_text), figures(lane_text)
    for name in sorted(lane_figures):
        print(f"replay: FIGURE {name} top {top_figures.get(name)}, lane {lane_figures[name]}")
    same_figures = bool(lane_figures) and all(top_figures.get(name) == value
                                              for name, value in lane_figures.items())
    if not compare(top, lane) or not same_figures:
        fail("the lane bench's replay differs from lane 0 in the top")
    print("replay: the lane bench's replay matches lane 0 in the top at every clk edge")


if __name__ == "__main__":
    main()
