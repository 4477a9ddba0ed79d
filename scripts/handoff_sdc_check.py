#!/usr/bin/env python3
"""Port timing of the hand-off constraints against the constraints they were written from."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

TOLERANCE_NS = 0.001
SIDES = ("setup", "hold")
SHOWN = 5


def say(text):
    print(f"handoff_sdc_check: {text}", flush=True)


class Unreadable(Exception):
    pass


def read_table(path):
    """{port: (direction, setup slack, hold slack)}, with None where no path was found."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} was not written")
    with open(path) as file:
        lines = file.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("ports ") or lines[-1] != "end":
        raise Unreadable(f"{path} lacks its count or its end")
    try:
        count = int(lines[0].split()[1])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: unparsed count '{lines[0]}'")
    ports = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Unreadable(f"{path}: unparsed line '{line}'")
        try:
            slacks = [None if value == "none" else float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"{path}: unparsed slack in '{line}'")
        ports[fields[0]] = (fields[1], *slacks)
    if len(ports) != count or count == 0:
        raise Unreadable(f"{path} holds {len(ports)} ports, not {count}")
    return ports


PIN = re.compile(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")


def written_pins(path):
    """Each (clock, reference pin) that the written file names, in order."""
    found = []
    with open(path) as file:
        for line in file:
            for pair in PIN.findall(line):
                if pair not in found:
                    found.append(pair)
    if not found:
        raise Unreadable(f"{path} names no reference pin")
    return found


def signoff_pins(path):
    """{clock: pin} from the nearest lines of a sign-off timing record."""
    if not os.path.exists(path):
        raise Unreadable(f"no sign-off record {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} lacks its end")
    found = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "nearest":
            continue
        if len(fields) != 2 or "," not in fields[1]:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        clock, pin = fields[1].split(",", 1)
        found[clock] = pin
    if not found:
        raise Unreadable(f"{path} records no nearest register")
    return found


def compare_pins(case, written, recorded, rows):
    """Number of reference pins that differ from sign-off's, or that it has no record of."""
    failed = 0
    for clock, pin in written:
        if recorded is None:
            rows.append(f"{case:36s} {clock:9s} {pin:60s} {'(mode not signed off)':60s}  -")
            continue
        theirs = recorded.get(clock)
        good = theirs == pin
        if not good:
            say(f"FAIL  {case}  {clock} counts from {pin}, sign-off from {theirs or 'no register'}")
            failed += 1
        rows.append(f"{case:36s} {clock:9s} {pin:60s} {theirs or 'none':60s}  {'pass' if good else 'FAIL'}")
    if recorded is not None:
        for clock in sorted(set(recorded) - {clock for clock, _ in written}):
            say(f"FAIL  {case}  sign-off counts {clock} from {recorded[clock]}, the written file names no pin")
            rows.append(f"{case:36s} {clock:9s} {'none':60s} {recorded[clock]:60s}  FAIL")
            failed += 1
    return failed


def compare(case, before, after, rows):
    """Number of failures, slacks compared and the largest difference with its place."""
    failed = 0
    timed = 0
    worst = (0.0, "-")

    def complain(text):
        if failed < SHOWN:
            say(f"FAIL  {case}  {text}")

    for port in sorted(set(before) | set(after)):
        if port not in before or port not in after:
            complain(f"{port} is only in the session of the {'written' if port in after else 'source'} file")
            failed += 1
            continue
        direction = before[port][0]
        for index, side in enumerate(SIDES, 1):
            old, new = before[port][index], after[port][index]
            if old is None and new is None:
                continue
            if old is None or new is None:
                complain(f"{port} {side}: paths under the {'written' if old is None else 'source'} file only")
                rows.append(f"{case:36s} {port:20s} {direction:6s} {side:5s} "
                            f"{'none' if old is None else f'{old:.4f}':>9s} "
                            f"{'none' if new is None else f'{new:.4f}':>9s} {'-':>8s}  FAIL")
                failed += 1
                continue
            timed += 1
            difference = new - old
            good = abs(difference) <= TOLERANCE_NS
            if abs(difference) >= abs(worst[0]):
                worst = (difference, f"{port} {side}")
            if not good:
                complain(f"{port} {side}: slack {old:.4f} ns under the source, {new:.4f} ns under the written file, "
                         f"apart {difference * 1000:+.1f} ps")
                failed += 1
            rows.append(f"{case:36s} {port:20s} {direction:6s} {side:5s} {old:9.4f} {new:9.4f} "
                        f"{difference * 1000:8.1f}  {'pass' if good else 'FAIL'}")
    if failed > SHOWN:
        say(f"FAIL  {case}  {failed - SHOWN} more in the report")
    if timed == 0:
        say(f"FAIL  {case}  no port is timed")
        failed += 1
    return failed, timed, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="layout database of the level")
    parser.add_argument("--parasitics", required=True, help="folder with one CORNER.spef for each corner")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=LIBS, the Liberty files of a corner")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the level, MODE/CORNER/sta.tsv")
    parser.add_argument("--signed", action="append", default=[], help="a mode that sign-off times")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("pairs", nargs="+", help="SOURCE=WRITTEN, the written file named LEVEL.MODE.CORNER.sdc")
    options = parser.parse_args()
    libs = dict(entry.split("=", 1) for entry in options.libs)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc_ports.tcl")
    os.makedirs(options.work, exist_ok=True)

    # Cases from the written files' names
    cases = []
    for pair in options.pairs:
        source, written = pair.split("=", 1)
        fields = os.path.basename(written).split(".")
        if len(fields) != 4 or fields[0] != options.level or fields[3] != "sdc" or fields[2] not in libs:
            say(f"FAIL  {written} is not named {options.level}.MODE.CORNER.sdc with a corner of --libs")
            return 1
        case = f"{fields[1]}/{fields[2]}"
        if case in [entry[0] for entry in cases]:
            say(f"FAIL  {case} is given twice")
            return 1
        cases.append((case, fields[2], source, written))

    def time_ports(corner, sdc, table):
        log = table + ".log"
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, PORTS_DB=options.database,
                           PORTS_LIBS=libs[corner], PORTS_SPEF=os.path.join(options.parasitics, f"{corner}.spef"),
                           PORTS_SDC=sdc, PORTS_TABLE=table)
        try:
            with open(log, "w") as file:
                run = subprocess.run(shlex.split(options.timer) + [script], env=environment, stdout=file,
                                     stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"timing {sdc} took more than {options.timeout} s (see {log})")
        if run.returncode != 0:
            raise Unreadable(f"timing {sdc} stopped with exit {run.returncode} (see {log})")
        return read_table(table)

    # Time the ports under both files of each case
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for case, corner, source, written in cases:
            stem = os.path.join(options.work, case.replace("/", "_"))
            say(f"{case}: timing the ports with {source} and with {written}")
            sessions[case] = (pool.submit(time_ports, corner, source, stem + ".source.ports"),
                              pool.submit(time_ports, corner, written, stem + ".written.ports"))

    # Compare port by port, and each reference pin with the register that sign-off chose
    failures = 0
    summary = []
    rows = []
    pin_rows = []
    for case, corner, source, written in cases:
        mode = case.split("/")[0]
        try:
            before, after = (session.result() for session in sessions[case])
            pins = written_pins(written)
            recorded = None
            if mode in options.signed:
                recorded = signoff_pins(os.path.join(options.signoff, mode, corner, "sta.tsv"))
        except Unreadable as error:
            say(f"FAIL  {case}  {error}")
            summary.append(f"{case:36s} {'-':>6s} {'-':>6s} {'-':>9s} {'-':>9s}  FAIL  {error}")
            failures += 1
            continue
        failed, timed, worst = compare(case, before, after, rows)
        differing = compare_pins(case, pins, recorded, pin_rows)
        failed += differing
        failures += failed
        verdict = "pass" if failed == 0 else "FAIL"
        matched = "unrecorded" if recorded is None else f"{len(pins) - differing}/{len(pins)}"
        say(f"{verdict}  {case}  {timed} slacks, largest difference {worst[0] * 1000:+.2f} ps ({worst[1]}), "
            f"{'no sign-off record of the mode' if recorded is None else f'{matched} reference pins as sign-off'}, {failed} failed")
        summary.append(f"{case:36s} {timed:6d} {failed:6d} {worst[0] * 1000:+9.2f} {matched:>9s}  {verdict}  {worst[1]}")

    with open(options.report, "w") as file:
        file.write(f"Hand-off constraints of {options.level} against the constraints they were written from\n")
        file.write(f"Worst setup and hold slack of the paths from each input and to each output, one corner a session, "
                   f"limit {TOLERANCE_NS * 1000:.0f} ps\n")
        file.write(f"Reference pins against the nearest registers in {options.signoff}/MODE/CORNER/sta.tsv, "
                   f"modes {' '.join(options.signed) or 'none'}\n\n")
        file.write(f"{'case':36s} {'slacks':>6s} {'failed':>6s} {'worst ps':>9s} {'pins':>9s}  verdict  where\n")
        file.write("\n".join(summary) + "\n\n")
        file.write(f"{'case':36s} {'clock':9s} {'reference pin':60s} {'sign-off':60s}  verdict\n")
        file.write("\n".join(pin_rows) + "\n\n")
        file.write(f"{'case':36s} {'port':20s} {'way':6s} {'check':5s} {'source':>9s} {'written':>9s} {'ps':>8s}  verdict\n")
        file.write("\n".join(rows) + "\n")
    say(f"{'pass' if failures == 0 else 'FAIL'}  {options.level}  {failures} failed, report {options.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
