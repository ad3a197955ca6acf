#!/usr/bin/env python3
"""Verdicts of the gate-level simulation checks from their logs, one summary line each."""

import argparse
import re
import sys

RUN_EXIT = re.compile(r"^RUN exit (\d+) seconds ([\d.]+)$")

SCAN_CHAIN = re.compile(r"^SCAN chain (\d+) length (-?\d+) polarity (inverting|same|unknown) errors (\d+) unknown (\d+)$")
SCAN_MISMATCH = re.compile(r"^SCAN mismatch chain \d+ step \d+ got \S+$")
SCAN_RESULT = re.compile(r"^SCAN result (PASS|FAIL): (.*)$")
TABLE_CHAIN = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) inversions (\d+) fault (.*)$")
TABLE_MODULE = re.compile(r"^module (\S+) scan_flops (\d+) unchained (\d+)$")
STITCH_CHAIN = re.compile(r"^chain (\d+): (\d+) flops, ")

XPROP_SIGNAL = re.compile(r"^XPROP signal (\S+) unknown (\d+) known_from (-?\d+) value (\S+)$")
XPROP_WINDOW = re.compile(r"^XPROP window from cycle (\d+) for (\d+) cycles$")
XPROP_RESULT = re.compile(r"^XPROP result (PASS|FAIL): (\d+) (?:of (\d+) )?control signals")

PASS_LATENCY = re.compile(r"^PASSTHROUGH latency (\d+) bits (\d+)$")
PASS_BIT = re.compile(r"^PASSTHROUGH bit (\d+) latency (\d+)$")
PASS_OTHER = re.compile(r"^PASSTHROUGH undetermined bits (\d+) unknown bits (\d+)$")
PASS_RESULT = re.compile(r"^PASSTHROUGH result (PASS|FAIL): bus latency (-?\d+) cycles")

PASS_THROUGH_CYCLES = 3
PASS_THROUGH_BITS = 560
TOP_CHAINS = 4
SLICE_CHAINS = 8


class Log:
    """Lines of one run sorted into those a check knows and the rest."""

    def __init__(self, path, patterns):
        self.path = path
        self.matches = {name: [] for name in patterns}
        self.unparsed = []
        self.exit = None
        self.seconds = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            self.unparsed.append(f"log unreadable: {error}")
            return
        for line in lines:
            run = RUN_EXIT.match(line)
            if run:
                self.exit = int(run.group(1))
                self.seconds = float(run.group(2))
                continue
            for name, pattern in patterns.items():
                match = pattern.match(line)
                if match:
                    self.matches[name].append(match)
                    break
            else:
                self.unparsed.append(line)

    def problems(self, result_name):
        """Faults of the run itself: no exit line, a time-out, a crash, unknown output, no result.

        The testbenches end every run that reaches its verdict with exit 0, so any
        other exit is a fault of the run, whatever result line it printed.
        """
        found = []
        if self.exit is None:
            found.append("the run left no exit line")
        elif self.exit == 124:
            found.append("time-out")
        elif self.exit != 0:
            found.append(f"exit {self.exit}")
        results = self.matches[result_name]
        if len(results) != 1:
            found.append(f"{len(results)} result lines")
        if self.unparsed:
            found.append(f"{len(self.unparsed)} unparsed lines, first: {self.unparsed[0][:120]}")
        return found


def read_defect(path):
    facts = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        facts[key] = value
    return facts


def run_defects(args):
    defects = [read_defect(path) for path in args.expect or []]
    if defects and len(defects) != len(args.run):
        raise ValueError(f"{len(defects)} fault notes for {len(args.run)} runs")
    return defects


def stitch_lengths(path):
    lengths = {}
    for line in open(path):
        match = STITCH_CHAIN.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_report(path, title, notes, lines):
    with open(path, "w") as output:
        output.write(title + "\n" + "=" * len(title) + "\n\n")
        output.write("".join(f"{note}\n" for note in notes or []) + ("\n" if notes else ""))
        output.write("\n".join(lines) + "\n")


def spread(values):
    return f"{min(values)} to {max(values)}" if min(values) != max(values) else f"{values[0]}"


# Scan shift

def scan_run(level, log_path, table_path, slice_stitch, top_stitch):
    log = Log(log_path, {"chain": SCAN_CHAIN, "mismatch": SCAN_MISMATCH, "result": SCAN_RESULT})
    run_problems = log.problems("result")
    chain_problems = {}
    rows = []

    table = {}
    modules = []
    for line in open(table_path):
        match = TABLE_CHAIN.match(line)
        if match:
            table[int(match.group(1))] = match
            continue
        match = TABLE_MODULE.match(line)
        if match:
            modules.append(match)
            continue
        run_problems.append(f"unparsed chain table line: {line.strip()}")
    for module in modules:
        if int(module.group(3)):
            run_problems.append(f"{module.group(3)} of {module.group(2)} scan flops of {module.group(1)} on no chain")

    measured = {int(match.group(1)): match for match in log.matches["chain"]}
    expected_count = SLICE_CHAINS if level == "slice" else TOP_CHAINS + SLICE_CHAINS * 8
    if len(table) != expected_count:
        run_problems.append(f"{len(table)} chains traced, {expected_count} expected")
    if log.matches["result"] and len(measured) != len(table):
        run_problems.append(f"{len(measured)} chains simulated, {len(table)} traced")

    for index in sorted(table):
        traced = table[index]
        flops = int(traced.group(4))
        polarity = "inverting" if int(traced.group(5)) % 2 else "same"
        if level == "slice":
            stitched = slice_stitch.get(index)
        elif index < TOP_CHAINS:
            stitched = top_stitch.get(index)
        else:
            stitched = slice_stitch.get((index - TOP_CHAINS) % SLICE_CHAINS)
        faults = []
        if traced.group(6) != "none":
            faults.append(f"netlist: {traced.group(6)}")
        if stitched is None:
            faults.append("no stitched length")
        elif flops != stitched:
            faults.append(f"{flops} flops traced against {stitched} stitched")
        sim = measured.get(index)
        if sim is None:
            faults.append("not simulated")
            length = "-"
        else:
            length = int(sim.group(2))
            if length < 0:
                faults.append("the pattern never reached the output")
            elif length != flops:
                faults.append(f"delay {length} against {flops} flops")
            if sim.group(3) != polarity:
                faults.append(f"polarity {sim.group(3)} against {polarity} traced")
            if int(sim.group(4)) or int(sim.group(5)):
                faults.append(f"{sim.group(4)} wrong and {sim.group(5)} unknown bits")
        if faults:
            chain_problems[index] = faults
        rows.append(f"{index:4d}  {traced.group(2):18s} {str(stitched):>8s} {flops:6d} {str(length):>9s} "
                    f"{polarity:10s} {'; '.join(faults) or 'ok'}")
    return log, run_problems, chain_problems, rows, table


def scan(args):
    slice_stitch = stitch_lengths(args.slice_stitch)
    top_stitch = stitch_lengths(args.top_stitch) if args.top_stitch else {}
    lines = []
    figures = []
    failed = False
    defects = run_defects(args)
    caught_runs = 0

    for run_index, (level, log_path, table_path) in enumerate(args.run):
        defect = defects[run_index] if defects else None
        log, run_problems, chain_problems, rows, table = scan_run(level, log_path, table_path,
                                                                  slice_stitch, top_stitch)
        lines += [f"{level}: {log_path}", "",
                  f"{'chain':>5s}  {'input':18s} {'stitched':>8s} {'traced':>6s} {'measured':>9s} "
                  f"{'polarity':10s} verdict"] + rows + [""]
        lines += [f"run: {problem}" for problem in run_problems]
        lines += [f"run time {log.seconds} s, exit {log.exit}", ""]

        if defect:
            chain = int(defect["chain"])
            unchained_expected = f"{defect.get('unchained')} of " if "unchained" in defect else None
            tool_faults = [problem for problem in run_problems
                           if not (unchained_expected and problem.startswith(unchained_expected))]
            result_failed = bool(log.matches["result"]) and log.matches["result"][0].group(1) == "FAIL"

            # A cut must fail in the simulation itself. An exchange leaves a shorter
            # chain that shifts, which only the stitched length and the flops left
            # off every chain give away.
            caught = set(chain_problems) == {chain} and not tool_faults
            if defect["kind"] == "cut":
                caught = caught and result_failed
            if caught:
                caught_runs += 1
                figures.append(f"{defect['kind']} on chain {chain}: {'; '.join(chain_problems[chain])}")
            else:
                figures.append(f"{defect['kind']} on chain {chain} not caught as such: "
                               f"chains {sorted(chain_problems)}, run {tool_faults}")
            continue

        if run_problems or chain_problems:
            failed = True
            figures.append(f"{level} {len(chain_problems)} of {len(table)} chains failing"
                           + (f" ({run_problems[0]})" if run_problems else ""))
            continue
        own = [int(table[index].group(4)) for index in table if level == "slice" or index < TOP_CHAINS]
        through = [int(table[index].group(4)) for index in table if level == "top" and index >= TOP_CHAINS]
        text = f"{level} {len(own)} chains of {spread(own)} flops"
        if through:
            text += f" and {len(through)} slice chains of {spread(through)} through its ports"
        figures.append(f"{text} ({log.seconds} s)")

    if defects:
        verdict = "PASS" if caught_runs == len(defects) else "FAIL"
        summary = f"{args.name}: {verdict}, " + ("the check failed on every bad copy as expected: "
                                                   if verdict == "PASS" else "") + "; ".join(figures)
    else:
        verdict = "FAIL" if failed else "PASS"
        summary = f"{args.name}: {verdict}, " + ", ".join(figures)
    write_report(args.report, f"Scan shift check ({args.name})", args.note, lines + [summary])
    print(summary)
    return verdict == "PASS"


# Known controls after reset

def xprop(args):
    defects = run_defects(args)
    lines = []
    figures = []
    failed = False
    caught_runs = 0
    for run_index, (name, log_path) in enumerate(args.run):
        defect = defects[run_index] if defects else None
        log = Log(log_path, {"signal": XPROP_SIGNAL, "window": XPROP_WINDOW, "result": XPROP_RESULT})
        problems = log.problems("result")
        signals = log.matches["signal"]
        unknown = [match.group(1) for match in signals if int(match.group(2))]
        if not signals:
            problems.append("no signal lines")
        if log.matches["result"]:
            result = log.matches["result"][0]
            total = int(result.group(3) or result.group(2))
            if total != len(signals):
                problems.append(f"{len(signals)} signal lines against {total} in the result")
        window = log.matches["window"][0] if log.matches["window"] else None
        if window is None:
            problems.append("no window line")

        lines += [f"{name}: {log_path}", ""]
        if window:
            lines.append(f"window of {window.group(2)} cycles from cycle {window.group(1)}, "
                         f"after the last reset release")
        lines += [f"  {match.group(1)} unknown in {match.group(2)} cycles" for match in signals if int(match.group(2))]
        lines += [f"run: {problem}" for problem in problems]
        lines += [f"{len(signals)} signals watched, {len(unknown)} unknown, run time {log.seconds} s", ""]

        if defect:
            if not problems and defect["signal"] in unknown:
                caught_runs += 1
                figures.append(f"{name} with {defect['kind']} on {defect['signal']}: "
                               f"{len(unknown)} unknown ({', '.join(unknown[:4])})")
            else:
                figures.append(f"{name} not caught as expected: unknown {unknown[:4]}, run {problems}")
            continue
        if problems or unknown:
            failed = True
            ports = [match.group(1) for match in signals if "." not in match.group(1)]
            unknown_ports = [signal for signal in unknown if "." not in signal]
            detail = ", ".join(unknown[:6]) + (" and more" if len(unknown) > 6 else "")
            figures.append(f"{name} {len(unknown)} of {len(signals)} unknown, {len(unknown_ports)} of {len(ports)} "
                           f"top ports and {len(unknown) - len(unknown_ports)} of {len(signals) - len(ports)} "
                           f"at the slice boundaries" + (f" ({detail})" if unknown else "")
                           + (f" ({problems[0]})" if problems else ""))
        else:
            figures.append(f"{name} 0 of {len(signals)} unknown ({log.seconds} s)")

    if defects:
        verdict = "PASS" if caught_runs == len(args.run) else "FAIL"
        summary = f"{args.name}: {verdict}, " + ("the check failed on every bad copy as expected: "
                                                   if verdict == "PASS" else "") + "; ".join(figures)
    else:
        verdict = "FAIL" if failed else "PASS"
        summary = f"{args.name}: {verdict}, " + "; ".join(figures)
    write_report(args.report, f"Known controls after reset ({args.name})", args.note, lines + [summary])
    print(summary)
    return verdict == "PASS"


# Pass-through latency

def passthrough(args):
    defects = run_defects(args)
    lines = []
    figures = []
    failed = False
    for run_index, (name, log_path) in enumerate(args.run):
        defect = defects[run_index] if defects else None
        wanted = int(defect["latency"]) if defect else PASS_THROUGH_CYCLES
        log = Log(log_path, {"latency": PASS_LATENCY, "bit": PASS_BIT, "other": PASS_OTHER, "result": PASS_RESULT})
        problems = log.problems("result")
        counts = {int(match.group(1)): int(match.group(2)) for match in log.matches["latency"]}
        bus = int(log.matches["result"][0].group(2)) if log.matches["result"] else None
        other = log.matches["other"][0] if log.matches["other"] else None
        if other is None:
            problems.append("no line of undetermined and unknown bits")
        elif int(other.group(1)) or int(other.group(2)):
            problems.append(f"{other.group(1)} undetermined and {other.group(2)} unknown bits")
        if bus is not None and counts.get(bus, 0) != PASS_THROUGH_BITS:
            problems.append(f"{counts.get(bus, 0)} bits at the bus latency")

        lines += [f"{name}: {log_path}", ""]
        lines += [f"  {count} bits at {latency} cycles" for latency, count in sorted(counts.items()) if count]
        lines += [f"  bit {match.group(1)} at {match.group(2)} cycles" for match in log.matches["bit"]]
        lines += [f"run: {problem}" for problem in problems]
        lines += [f"bus latency {bus} cycles, run time {log.seconds} s", ""]

        if problems or bus != wanted:
            failed = True
            figures.append(f"{name} latency {bus} cycles" + (f" ({problems[0]})" if problems else ""))
        else:
            figures.append(f"{name} {bus} cycles on all {PASS_THROUGH_BITS} bits ({log.seconds} s)"
                           + (f" with {defect['kind']}" if defect else ""))

    verdict = "FAIL" if failed else "PASS"
    if defects and not failed:
        summary = (f"{args.name}: PASS, the check failed on every bad copy as expected: "
                   + "; ".join(figures) + f", not {PASS_THROUGH_CYCLES}")
    else:
        summary = f"{args.name}: {verdict}, " + "; ".join(figures)
    write_report(args.report, f"Pass-through latency ({args.name})", args.note, lines + [summary])
    print(summary)
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)

    check = checks.add_parser("scan")
    check.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "LOG", "TABLE"))
    check.add_argument("--slice-stitch", required=True)
    check.add_argument("--top-stitch")
    check.set_defaults(action=scan)

    for name, action in (("xprop", xprop), ("passthrough", passthrough)):
        check = checks.add_parser(name)
        check.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "LOG"))
        check.set_defaults(action=action)

    for name, check in checks.choices.items():
        check.add_argument("--name", required=True)
        check.add_argument("--report", required=True)
        check.add_argument("--note", action="append", help="line for the head of the report, such as a netlist used")
        check.add_argument("--expect", action="append", help="note of the fault in each run's bad copy, "
                                                             "which the check must catch")

    args = parser.parse_args()
    try:
        passed = args.action(args)
    except (OSError, KeyError, ValueError) as error:
        print(f"{args.name}: FAIL, report not made: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
