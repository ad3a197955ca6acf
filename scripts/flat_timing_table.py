#!/usr/bin/env python3
"""Sets flat timing beside each level's own timing, for one mode."""

import argparse
import json
import re
import sys

CHECKS = (("setup", "slow", "SS"), ("hold", "fast", "FF"))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.rstrip("\n").partition(" ")
            figures[name] = value
    for needed in ("worst", "total", "failing"):
        if needed not in figures:
            raise ValueError(f"{path} has no {needed}")
    return figures


def signoff_slack(path, check, mode, corner):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    pattern = re.compile(rf"^{check}_slack_{mode}_({corner}|{dict(SS='slow', FF='fast')[corner]})_ns$", re.I)
    found = [value for name, value in figures.items() if pattern.match(name)]
    if len(found) != 1:
        raise ValueError(f"{path} has no single figure {check}_slack_{mode}_{corner}_ns")
    return 1000.0 * float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SETUP", "HOLD"), help="flat figures")
    parser.add_argument("--top", nargs=2, metavar=("SETUP", "HOLD"), help="figures of the top alone")
    parser.add_argument("--slice", nargs=2, metavar=("SETUP", "HOLD"), help="figures of the slice alone")
    parser.add_argument("--signoff", nargs=2, metavar=("TOP", "SLICE"), help="report.json of each level's sign-off run")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    faults = []
    rows = []
    paths = []
    flat_worst = {}
    source = "sign-off runs" if options.signoff else "own runs on the same netlists and parasitics"
    for index, (check, corner, signoff_corner) in enumerate(CHECKS):
        try:
            flat = read_figures(options.flat[index])
        except (OSError, ValueError) as error:
            faults.append(f"flat {check}: could not read its figures ({error})")
            continue
        levels = []
        for level, own in (("top", options.top), ("slice", options.slice)):
            try:
                if options.signoff:
                    levels.append(signoff_slack(options.signoff[0 if level == "top" else 1], check, options.mode, signoff_corner))
                elif own:
                    levels.append(float(read_figures(own[index])["worst"]))
                else:
                    raise ValueError("neither own runs nor sign-off runs given")
            except (OSError, ValueError, KeyError) as error:
                faults.append(f"{level} {check}: no level figure ({error})")
                levels.append(None)
        worst = float(flat["worst"])
        flat_worst[check] = worst
        known = [value for value in levels if value is not None]
        difference = f"{worst - min(known):+.1f}" if len(known) == 2 else "-"
        rows.append((check, corner, f"{worst:.1f}", f"{float(flat['total']):.1f}", flat["failing"],
                     *(f"{value:.1f}" if value is not None else "-" for value in levels), difference))
        for name, label in (("all", "worst"), ("into_blocks", "worst into a slice"), ("out_of_blocks", "worst out of a slice")):
            if f"{name}_path" in flat:
                paths.append(f"{check}, {label}: {flat[name + '_slack']} ps, {flat[name + '_path']}")
        if "clock_between" in flat:
            between = float(flat["clock_between"])
            paths.append(f"{check}, clock: the slices' registers take {flat['clock_name']} {abs(between):.1f} ps "
                         f"{'after' if between >= 0 else 'before'} the top's (means {flat['clock_block_mean']} "
                         f"and {flat['clock_top_mean']} ps)")
        if worst < 0:
            faults.append(f"flat {check} slack {worst:.1f} ps at the {corner} corner")

    header = ("check", "corner", "flat WNS", "flat TNS", "failing", "top alone", "slice alone", "flat - worse level")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Flat timing in {options.mode} mode, ps; level figures from {source}", ""]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    lines += [""] + paths + [f"FAULT {fault}" for fault in faults]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"flat_timing_table: {line}" for line in lines if line))

    differences = "; ".join(f"{row[0]} {row[2]} ps ({row[7]} against the worse level)" for row in rows)
    if faults:
        print(f"flat_timing {options.mode}: FAIL, {len(faults)} faults, first: {faults[0]}; {differences}")
        return 1
    print(f"flat_timing {options.mode}: PASS; {differences}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
